#!/usr/bin/env python3
"""Picture of a placed layout with its cells coloured by unit, written as a PNG.

Registers keep their RTL names and give their unit. A gate of the flat netlist has a made-up name, so it takes the
unit that most of the cells that it drives belong to, through as many levels of logic as that needs."""

import argparse
import fnmatch
import re
import struct
import sys
import zlib

# Units, first match wins: (label, instance pattern, colour)
UNITS = [
    ("position copy A", "g_axis[[]*[]].u_axis.u_unwrap.acc_a*", (230, 25, 75)),
    ("position copy B", "g_axis[[]*[]].u_axis.u_unwrap.acc_b*", (0, 130, 200)),
    ("loop", "*.u_channel.u_nco.*", (255, 225, 25)),
    ("loop", "*.u_channel.u_sincos.*", (255, 225, 25)),
    ("loop", "*.u_channel.u_phase_detect.*", (255, 225, 25)),
    ("arctangent", "*.u_channel.u_atan.*", (145, 30, 180)),
    ("channel front end", "g_axis[[]*[]].u_axis.u_channel.*", (60, 180, 75)),
    ("reference channel", "u_ref.*", (70, 240, 240)),
    ("back end", "g_axis[[]*[]].u_axis.*", (245, 130, 48)),
    ("register file", "u_regs.*", (240, 50, 230)),
    ("register file", "u_ahb.*", (240, 50, 230)),
    ("register file", "u_readback_select.*", (240, 50, 230)),
    ("crossings", "u_cfg_cdc.*", (90, 90, 170)),
    ("crossings", "u_readback_cdc.*", (90, 90, 170)),
    ("crossings", "u_core_config.*", (90, 90, 170)),
    ("strobe", "u_strobe*", (0, 0, 0)),
    ("strobe", "strobe*", (0, 0, 0)),
]
OTHER = (190, 190, 190)
MACRO = (90, 90, 90)
BACKGROUND = (255, 255, 255)
CORE = (235, 235, 235)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def read_def(path):
    units = 1000.0
    die = None
    cells = []
    nets = []
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(w) for w in re.findall(r"-?\d+(?:\.\d+)?", line)]
            die = [n / units for n in numbers[:4]]
        elif words[0] == "COMPONENTS":
            section = "components"
        elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            section = None
        elif section == "components":
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
                statement = ""
        elif words[0] == "NETS" and section is None:
            section = "nets"
        elif words[0] == "END" and len(words) > 1 and words[1] == "NETS":
            section = None
        elif section == "nets":
            if words[0] == "-":
                nets.append([])
            if nets:
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    if inst != "PIN":
                        nets[-1].append((inst.replace("\\", ""), pin))
    if die is None:
        sys.exit("no DIEAREA in " + path)
    return die, cells, nets


def propagate(labels, nets):
    """Labels the unnamed gates by the cells that they drive, the most common label first."""
    drives = {}
    for pins in nets:
        drivers = [inst for inst, pin in pins if pin in OUTPUT_PINS]
        loads = [inst for inst, pin in pins if pin not in OUTPUT_PINS]
        for driver in drivers:
            drives.setdefault(driver, []).extend(loads)
    for _ in range(40):
        found = {}
        for cell, loads in drives.items():
            if cell in labels:
                continue
            votes = {}
            for load in loads:
                if load in labels:
                    votes[labels[load]] = votes.get(labels[load], 0) + 1
            if votes:
                found[cell] = max(sorted(votes), key=lambda label: votes[label])
        if not found:
            break
        labels.update(found)
    return labels


def shade(colour, axis):
    """Axis 0 darker, axis 2 lighter, so that the bands' units can be told apart."""
    if axis == 0:
        return tuple(int(c * 0.6) for c in colour)
    if axis == 2:
        return tuple(int(c + (255 - c) * 0.45) for c in colour)
    return colour


def unit_of(name):
    for label, pattern, colour in UNITS:
        if fnmatch.fnmatchcase(name, pattern):
            axis = re.match(r"g_axis\[(\d+)\]", name)
            if axis:
                return f"{label}, axis {axis.group(1)}", shade(colour, int(axis.group(1)))
            return label, colour
    return None, OTHER


class Canvas:
    """Pixels over the die, north up; a rectangle in um is drawn at least the given number of pixels wide."""

    def __init__(self, die, width, least=1):
        self.die = die
        self.scale = width / (die[2] - die[0])
        self.width = width
        self.height = int(round((die[3] - die[1]) * self.scale))
        self.least = least
        self.pixels = bytearray(BACKGROUND * (self.width * self.height))

    def fill(self, x0, y0, x1, y1, colour):
        die, scale = self.die, self.scale
        px0 = max(0, int((x0 - die[0]) * scale))
        px1 = min(self.width, max(px0 + self.least, int((x1 - die[0]) * scale)))
        py0 = max(0, int((die[3] - y1) * scale))
        py1 = min(self.height, max(py0 + self.least, int((die[3] - y0) * scale)))
        line = bytes(colour) * (px1 - px0)
        for row in range(py0, py1):
            start = (row * self.width + px0) * 3
            self.pixels[start:start + len(line)] = line

    def write(self, path):
        write_png(path, self.width, self.height, self.pixels)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1500)
    parser.add_argument("--legend", help="write the colours and cell counts of each unit to this file")
    parser.add_argument("--mark", help="draw the cells whose names match this pattern in black, 4 um larger all round")
    parser.add_argument("--mark-added", help="mark so the cells that a layout patch's summary lists as added")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    die, cells, nets = read_def(args.def_file)
    if not cells:
        sys.exit("no placed components in " + args.def_file)
    canvas = Canvas(die, args.width)
    fill = canvas.fill

    labels = {}
    colour_of = {}
    for name, master, x, y, orient in cells:
        label, colour = unit_of(name)
        if label:
            labels[name] = label
            colour_of[label] = colour
    labels = propagate(labels, nets)

    counts = {}
    missing = set()
    drawn = []
    for name, master, x, y, orient in cells:
        if master not in sizes:
            missing.add(master)
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if master.startswith("RM_"):
            fill(x, y, x + w, y + h, MACRO)
            continue
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        label = labels.get(name)
        colour = colour_of.get(label, OTHER)
        counts[label or "other"] = counts.get(label or "other", 0) + 1
        drawn.append((label is not None, x, y, w, h, colour))
    if missing:
        sys.exit("no LEF size for " + ", ".join(sorted(missing)))

    # Unassigned cells first, so that the units stay visible on top
    for _, x, y, w, h, colour in sorted(drawn, key=lambda item: item[0]):
        fill(x, y, x + w, y + h, colour)
    added = set()
    if args.mark_added:
        with open(args.mark_added) as summary:
            added = {line.split()[1].replace("\\", "") for line in summary if line.startswith("added ")}
        if not added:
            sys.exit(f"{args.mark_added} lists no added cell")
    if args.mark or added:
        marked = [(x, y, sizes[master]) for name, master, x, y, orient in cells
                  if (name in added or (args.mark and fnmatch.fnmatchcase(name, args.mark))) and master in sizes]
        found = {name for name, master, x, y, orient in cells if name in added}
        if added - found:
            sys.exit(f"{len(added - found)} added cells are not in the layout, such as {sorted(added - found)[0]}")
        if not marked:
            sys.exit(f"no cell matches {args.mark}")
        for x, y, (w, h) in marked:
            fill(x - 4, y - 4, x + w + 4, y + h + 4, (0, 0, 0))
    canvas.write(args.png)

    if args.legend:
        with open(args.legend, "w") as out:
            colour_of["other"] = OTHER
            for label in sorted(counts):
                out.write(f"{label:28s} {counts[label]:7d} cells  rgb{colour_of[label]}\n")


if __name__ == "__main__":
    main()
