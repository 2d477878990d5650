#!/usr/bin/env python3
"""Picture of a global route's congestion report over the layout's macros: each gcell edge that the report lists is
drawn by its usage against the adjusted capacity, red above it, orange at it and yellow just below."""
import argparse
import re
import sys

import placement_picture as picture

ITEM = re.compile(r"violation type: (\w+) congestion\n\tsrcs: .*?\n\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
                  r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    text = open(args.report).read()
    items = ITEM.findall(text)
    if text.count("violation type") != len(items):
        sys.exit(f"{args.report}: read {len(items)} of {text.count('violation type')} entries")
    sizes = picture.read_lef_sizes(args.lef)
    die, cells, _ = picture.read_def(args.def_file)
    canvas = picture.Canvas(die, args.width, least=2)
    fill = canvas.fill

    for name, master, x, y, orient in cells:
        if master.startswith("RM_") and master in sizes:
            w, h = sizes[master]
            fill(x, y, x + w, y + h, picture.MACRO)
    over = 0
    for kind, capacity, usage, _, x0, y0, x1, y1 in sorted(items, key=lambda i: int(i[2]) - int(i[1])):
        capacity, usage = int(capacity), int(usage)
        if usage > capacity:
            colour = (220, 0, 0)
            over += usage - capacity
        elif usage == capacity:
            colour = (255, 140, 0)
        else:
            colour = (230, 200, 0)
        fill(float(x0) - 3, float(y0) - 3, float(x1) + 3, float(y1) + 3, colour)
    canvas.write(args.png)
    print(f"{args.png}: {len(items)} edges listed, {over} tracks over the adjusted capacity")


if __name__ == "__main__":
    main()
