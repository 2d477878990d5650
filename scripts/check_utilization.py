#!/usr/bin/env python3
"""Utilization of a routed DEF of atrium_pm: placed standard cells without fill and decap, plus macros, over the core.

The check passes when the measured figure rounds to the settings' target in whole percent: 48% for the base and its
late changes, 60% for the compact derivative.
"""
import argparse
import re
import sys

NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap)_\d+$")


def lef_sizes(paths):
    sizes, blocks = {}, set()
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(macro)
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and words == ["END", macro]:
                macro = None
    return sizes, blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("def_file")
    args = parser.parse_args()

    target = float(re.search(r"^set\s+utilization_target\s+(\S+)", open(args.settings).read(), re.M).group(1))
    sizes, blocks = lef_sizes(args.lef)
    text = open(args.def_file).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # Core: the rows, each a site high
    site_height = 3.78
    rows = re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0", text, re.M)
    if not rows:
        print("FAIL core: the DEF has no rows")
        return 1
    lx = min(float(x) for x, y, count, step in rows) / dbu
    ux = max(float(x) + int(count) * float(step) for x, y, count, step in rows) / dbu
    ly = min(float(y) for x, y, count, step in rows) / dbu
    uy = max(float(y) for x, y, count, step in rows) / dbu + site_height
    core_area = (ux - lx) * (uy - ly)

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    cell_area = macro_area = 0.0
    cells = macros = skipped = 0
    unknown = set()
    for master, status in re.findall(r"^\s*- \S+ (\S+)(?:.*?\+ (PLACED|FIXED|COVER|UNPLACED))?", section, re.M):
        if NOT_COUNTED.match(master):
            skipped += 1
        elif master not in sizes:
            unknown.add(master)
        elif status in ("", "UNPLACED"):
            unknown.add(f"{master} (unplaced)")
        elif master in blocks:
            macro_area += sizes[master]
            macros += 1
        else:
            cell_area += sizes[master]
            cells += 1
    if unknown:
        print(f"FAIL cells: no LEF size or no place for {', '.join(sorted(unknown)[:5])}")
        return 1

    utilization = (cell_area + macro_area) / core_area
    passed = round(utilization * 100) == round(target * 100)
    print(f"{'PASS' if passed else 'FAIL'} utilization: {100 * utilization:.2f}% against {100 * target:.0f}% "
          f"({cells} cells {cell_area:.0f} um2, {macros} macros {macro_area:.0f} um2, core {ux - lx:.2f} x {uy - ly:.2f} um "
          f"= {core_area:.0f} um2; {skipped} fill and decap cells not counted)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
