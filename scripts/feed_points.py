#!/usr/bin/env python3
"""Writes the sign-off's supply sources where the chip's TopMetal2 straps cross the block's TopMetal1 straps."""
import argparse
import re
import sys


def read_straps(def_path, layer):
    """The vertical stripes on LAYER of every supply net, as {net: [(x, y_low, y_high, width)]} in um."""
    text = open(def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not (units and section and die):
        sys.exit(f"{def_path}: no units, die area or special nets")
    scale = float(units.group(1))

    straps = {}
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or not re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            continue
        net = head.group(1)

        # Each wire: layer, width, optional shape and mask, then its points
        pattern = rf"(?:ROUTED|NEW)\s+{layer}\s+(\d+)((?:\s+\+\s+\w+\s+\w+)*)((?:\s+\([^)]*\))+)"
        for width, _, points in re.findall(pattern, statement):
            coords = [p.split() for p in re.findall(r"\(([^)]*)\)", points)]
            if len(coords) != 2:
                sys.exit(f"{def_path}: a {layer} wire of {net} with {len(coords)} points")
            (x0, y0, *_), (x1, y1, *_) = coords
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                sys.exit(f"{def_path}: a {layer} wire of {net} is not vertical ({x0} to {x1})")
            low, high = sorted((int(y0), int(y1)))
            straps.setdefault(net, []).append((int(x0) / scale, low / scale, high / scale, int(width) / scale))
    die_height = (int(die.group(4)) - int(die.group(2))) / scale
    return straps, die_height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="the block's final DEF")
    parser.add_argument("--pitch", type=float, required=True, help="TopMetal2 pitch of each net, um")
    parser.add_argument("--first", type=float,
                        help="height of the lowest TopMetal2 strap above the die's south edge, um; default 1 um short "
                             "of a pitch, so that the straps' south ends hang unfed for a whole pitch")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--layer", default="TopMetal1")
    parser.add_argument("--out", required=True, help="the TOML file to write")
    args = parser.parse_args()
    if args.first is None:
        args.first = args.pitch - 1.0
    if not 0 <= args.first < args.pitch:
        sys.exit("the lowest strap must lie within one pitch of the south edge")

    straps, die_height = read_straps(args.def_path, args.layer)
    rows = []
    y = args.first
    while y <= die_height:
        rows.append(round(y, 3))
        y += args.pitch

    lines = [f"# Supply sources at the crossings of TopMetal2 straps every {args.pitch:g} um, the lowest at "
             f"{args.first:g} um, with the {args.layer} straps of {args.def_path}; written by scripts/feed_points.py",
             "[power]"]
    summary = []
    for net in args.nets:
        points = [(x, y) for x, low, high, _ in sorted(straps.get(net, [])) for y in rows if low <= y <= high]
        if not points:
            sys.exit(f"{args.def_path}: no {args.layer} strap of {net} crosses a TopMetal2 row")
        cells = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [{cells}]")
        summary.append(f"{net} {len(straps[net])} straps, {len(points)} feed points")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{args.out}: rows at {', '.join(f'{y:g}' for y in rows)} um; {'; '.join(summary)}")


if __name__ == "__main__":
    main()
