#!/usr/bin/env python3
"""Draws the static drop at every cell's supply pin from a sign-off run's ir/NET.voltage.csv, with its feed points."""
import argparse
import csv
import re
import struct
import sys
import zlib


def colour(fraction):
    # dark blue through green and yellow to red
    stops = [(0.0, (20, 30, 110)), (0.35, (30, 150, 90)), (0.7, (240, 210, 40)), (1.0, (210, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="ir/NET.voltage.csv of the run")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout, for its die")
    parser.add_argument("--points", help="the feed points that the run was given, drawn white")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--supply", type=float, default=1.2, help="volts")
    parser.add_argument("--full-scale-mv", type=float, default=6.0, help="drop drawn red")
    parser.add_argument("--um-per-pixel", type=float, default=2.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", open(args.def_path).read(), re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", open(args.def_path).read(), re.M)
    if not (die and units):
        sys.exit(f"{args.def_path}: no die area from the origin or no units")
    width_um, height_um = (int(value) / int(units.group(1)) for value in die.groups())
    width, height = int(width_um / args.um_per_pixel) + 1, int(height_um / args.um_per_pixel) + 1

    # Worst drop in each pixel
    worst = {}
    rows = 0
    with open(args.voltages) as table:
        for row in csv.DictReader(table):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                sys.exit(f"{args.voltages}: unreadable row {row}")
            drop = args.supply - volts if args.net != "VSS" else volts
            # Each pin paints the pixel above its own too, so that rows leave no gaps between them
            column, row_index = int(x / args.um_per_pixel), height - 1 - int(y / args.um_per_pixel)
            for pixel in ((column, row_index), (column, row_index - 1)):
                worst[pixel] = max(worst.get(pixel, 0.0), drop)
            rows += 1
    if not rows:
        sys.exit(f"{args.voltages}: no pins")

    pixels = bytearray([235, 235, 235] * width * height)
    for (column, row), drop in worst.items():
        if 0 <= column < width and 0 <= row < height:
            offset = (row * width + column) * 3
            pixels[offset:offset + 3] = bytes(colour(drop * 1e3 / args.full_scale_mv))

    if args.points:
        for x, y in re.findall(rf'\["TopMetal1", ([\d.]+), ([\d.]+)\]', "".join(
                line for line in open(args.points) if line.startswith(f"sources.{args.net} "))):
            column, row = int(float(x) / args.um_per_pixel), height - 1 - int(float(y) / args.um_per_pixel)
            for dx in range(-3, 4):
                for dy in range(-3, 4):
                    if 0 <= column + dx < width and 0 <= row + dy < height:
                        offset = ((row + dy) * width + column + dx) * 3
                        pixels[offset:offset + 3] = b"\xff\xff\xff"

    write_png(args.out, pixels, width, height)
    print(f"{args.out}: {rows} pins, worst {max(worst.values()) * 1e3:.2f} mV, red at {args.full_scale_mv} mV")


if __name__ == "__main__":
    main()
