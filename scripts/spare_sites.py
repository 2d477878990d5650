#!/usr/bin/env python3
"""Spare sites beside every loop and unwrap of a routed DEF: the area of fill cells within a margin of the bounding
box of each unit's registers. A late change places its cells on these sites, so that no placed cell moves. The check
fails where a unit has less than the given area beside it."""
import argparse
import collections
import re
import sys

from placement_picture import read_def, read_lef_sizes

FILL = re.compile(r"^sg13g2_fill_\d+$")
UNITS = [
    ("loop", re.compile(r"^(u_ref|g_axis\[\d+\]\.u_axis\.u_channel)\.u_nco\.(phase|integ)\[")),
    ("unwrap", re.compile(r"^(g_axis\[\d+\]\.u_axis)\.u_unwrap\.(rel|rel_prev|step)\[")),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--margin", type=float, default=40.0, help="um around the registers' bounding box")
    parser.add_argument("--least", type=float, required=True, help="um2 of fill that each unit must have beside it")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    _, cells, _ = read_def(args.def_file)
    boxes = collections.OrderedDict()
    fill = []
    for name, master, x, y, _ in cells:
        if FILL.match(master):
            width, height = sizes[master]
            fill.append((x + width / 2, y + height / 2, width * height))
            continue
        for kind, pattern in UNITS:
            match = pattern.match(name)
            if match:
                key = f"{kind} {match.group(1)}"
                lx, ly, ux, uy = boxes.get(key, (x, y, x, y))
                boxes[key] = (min(lx, x), min(ly, y), max(ux, x), max(uy, y))
    if not fill:
        print(f"FAIL {args.def_file}: no fill cells, so no routed layout to judge")
        return 1
    if len(boxes) != 7:
        print(f"FAIL {args.def_file}: found {len(boxes)} loops and unwraps, not 7, the four loops and three unwraps")
        return 1

    failed = 0
    for key, (lx, ly, ux, uy) in boxes.items():
        lx, ly, ux, uy = lx - args.margin, ly - args.margin, ux + args.margin, uy + args.margin
        area = sum(a for x, y, a in fill if lx <= x <= ux and ly <= y <= uy)
        window = (ux - lx) * (uy - ly)
        passed = area >= args.least
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} {key:36s} {area:8.0f} um2 of fill in {ux - lx:6.0f} x {uy - ly:6.0f} um "
              f"({100 * area / window:4.1f}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
