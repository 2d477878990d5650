#!/usr/bin/env python3
"""Sizes the 3:2 outline from the synthesized netlist and writes it as Tcl for the floorplan."""
import argparse
import collections
import math
import re

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(")
SCAN_TWIN = re.compile(r"^sg13g2_dfrbp(q?)_(\d)$")
ROW = 3.78
SITE = 0.48
GRID = 0.005


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
                    name = None
    return sizes


def settings(path):
    values = {}
    with open(path) as tcl:
        for line in tcl:
            match = re.match(r"^set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def snap(value, step):
    return round(round(value / step) * step, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    area = lef_sizes(args.lef)
    flow = settings(args.settings)
    utilization = float(flow["utilization_target"])
    aspect = float(flow["outline_aspect"])
    margin = float(flow["core_margin"])
    growth = float(flow["growth_allowance"])

    masters = collections.Counter()
    with open(args.netlist) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match:
                masters[match.group(1)] += 1

    macro_area = sum(area[m] * n for m, n in masters.items() if m.startswith("RM_"))
    cell_area = sum(area[m] * n for m, n in masters.items() if not m.startswith("RM_"))
    flops = 0
    scan_extra = 0.0
    for master, count in masters.items():
        match = SCAN_TWIN.match(master)
        if match:
            flops += count
            scan_extra += count * (area[f"sg13g2_sdfrbp{match.group(1)}_{match.group(2)}"] - area[master])
    placed_area = (cell_area + scan_extra) * growth
    core_area = (placed_area + macro_area) / utilization

    # Rows first, then a die of exactly 3:2 around them, and the widest core of whole sites inside it. Once the
    # outline is frozen, the settings give the rows and the netlist only sets the planned utilization.
    sized_rows = math.ceil(math.sqrt(core_area / aspect) / ROW)
    rows = int(flow.get("outline_rows", sized_rows))
    core_height = rows * ROW
    die_height = core_height + 2 * margin
    die_width = snap(aspect * die_height, GRID)
    sites = math.floor((die_width - 2 * margin) / SITE)
    core_width = sites * SITE
    core_left = round(math.floor((die_width - core_width) / 2 / SITE) * SITE, 3)

    with open(args.tcl, "w") as tcl:
        tcl.write(f"set die_area {{0 0 {die_width:.3f} {die_height:.3f}}}\n")
        tcl.write(f"set core_area {{{core_left:.3f} {margin:.3f} {core_left + core_width:.3f} {margin + core_height:.3f}}}\n")

    lines = [
        f"standard cells in the netlist    {sum(n for m, n in masters.items() if not m.startswith('RM_')):10d}",
        f"  their area                     {cell_area:10.0f} um2",
        f"flops to become scan flops       {flops:10d}",
        f"  added area                     {scan_extra:10.0f} um2",
        f"allowance for tree and repair    {growth:10.2f}",
        f"cell area to plan for            {placed_area:10.0f} um2",
        f"macros                           {sum(n for m, n in masters.items() if m.startswith('RM_')):10d}",
        f"  their area                     {macro_area:10.0f} um2",
        f"core area at {utilization:.0%}                {core_area:10.0f} um2",
        f"rows for that area               {sized_rows:10d}",
        f"rows of the outline              {rows:10d}" + ("  (frozen)" if "outline_rows" in flow else ""),
        f"core                             {core_width:.2f} x {core_height:.2f} um ({rows} rows of {sites} sites)",
        f"die                              {die_width:.2f} x {die_height:.2f} um",
        f"utilization planned              {(placed_area + macro_area) / (core_width * core_height):10.3f}",
    ]
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
