#!/usr/bin/env python3
"""Holds a placed DEF of atrium_pm and the flow settings to the floorplan and scan targets."""
import argparse
import collections
import math
import re
import sys

WEST = re.compile(r"^(adc_data\[\d+\]|core_clk)$")
EAST = re.compile(r"^pos_\w+\[\d+\]$")
NORTH = re.compile(r"^(ahb_\w+(\[\d+\])?|strobe|irq|fab_clk|core_rst_n|fab_rst_n)$")
SOUTH = re.compile(r"^(scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$")
CLOCK_PORTS = {"core_clk", "fab_clk"}
RESET_PORTS = {"core_rst_n", "fab_rst_n"}
COPY = re.compile(r"g_axis\[(\d+)\]\.u_axis\.u_unwrap\.acc_([ab])\[")
REGISTER_FILE = re.compile(r"^(u_regs|u_ahb)\.")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
PLAIN_FLOP = re.compile(r"^sg13g2_df\w+$")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
GATE = re.compile(r"^sg13g2_and2_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap)_\d+$")
SCAN_ENDS = re.compile(r"^scan_(in|out)\[(\d+)\]$")


class Lef:
    def __init__(self, paths):
        self.size = {}
        self.block = set()
        self.outputs = collections.defaultdict(set)
        self.layers = []
        for path in paths:
            macro = None
            pin = None
            in_layer = None
            for line in open(path):
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and macro is None and len(words) == 2:
                    in_layer = words[1]
                elif words[0] == "TYPE" and in_layer and words[1] == "ROUTING":
                    self.layers.append(in_layer)
                elif words[0] == "END" and len(words) == 2 and words[1] == in_layer:
                    in_layer = None
                elif words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    self.block.add(macro)
                elif macro and words[0] == "SIZE":
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    self.outputs[macro].add(pin)
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                    macro = None

    def rank(self, layer):
        return self.layers.index(layer) if layer in self.layers else -1


class Def:
    def __init__(self, path, lef):
        text = open(path).read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.dbu for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = die
        xs, ys = [], []
        for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0", text, re.M):
            xs += [float(x) / self.dbu, (float(x) + int(count) * float(step)) / self.dbu]
            ys += [float(y) / self.dbu]
        site_height = lef.size.get("CoreSite", (0.48, 3.78))[1]
        self.core = [min(xs), min(ys), max(xs), max(ys) + site_height]

        self.components = {}
        for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)((?:(?!;\s*$).)*?);\s*$", self.section(text, "COMPONENTS"), re.M | re.S):
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", rest)
            if place:
                x, y = float(place.group(2)) / self.dbu, float(place.group(3)) / self.dbu
                width, height = lef.size[master]
                if place.group(4) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                box = (x, y, x + width, y + height)
                self.components[unescape(name)] = (master, box, place.group(4), place.group(1))
            else:
                self.components[unescape(name)] = (master, None, None, "UNPLACED")

        self.pins = {}
        for entry in re.findall(r"^\s*- (.*?);\s*$", self.section(text, "PINS"), re.M | re.S):
            name = entry.split()[0]
            layers = re.findall(r"\+ LAYER (\S+)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", entry)
            use = re.search(r"\+ USE (\S+)", entry)
            location = (float(place.group(1)) / self.dbu, float(place.group(2)) / self.dbu) if place else None
            self.pins[name] = (layers, location, use.group(1) if use else "SIGNAL")

        self.blockages = []
        for entry in re.findall(r"^\s*- (PLACEMENT.*?);\s*$", self.section(text, "BLOCKAGES"), re.M | re.S):
            partial = re.search(r"\+ PARTIAL (\S+)", entry)
            for rect in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry):
                box = tuple(float(v) / self.dbu for v in rect)
                self.blockages.append((float(partial.group(1)) if partial else 100.0, box))

        self.nets = {}
        self.net_of = {}
        self.signal_layers = set()
        for entry in re.findall(r"^\s*- (.*?);\s*$", self.section(text, "NETS"), re.M | re.S):
            name = entry.split()[0]
            connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])]
            self.nets[name] = connections
            for connection in connections:
                self.net_of[connection] = name
            self.signal_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", entry))
        self.supply_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", self.section(text, "SPECIALNETS")))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""


def unescape(name):
    return name.replace("\\", "")


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"^set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def gap(a, b):
    dx = max(0.0, max(a[0], b[0]) - min(a[2], b[2]))
    dy = max(0.0, max(a[1], b[1]) - min(a[3], b[3]))
    return math.hypot(dx, dy)


def close(a, b, tolerance=0.02):
    return abs(a - b) <= tolerance


class Checker:
    def __init__(self, design, lef, flow):
        self.design = design
        self.lef = lef
        self.flow = flow
        self.failures = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1

    # Connectivity helpers
    def driver(self, net):
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN":
                if self.design.pins.get(pin, ([], None, ""))[0] is not None and pin in self.input_ports:
                    return ("PIN", pin)
                continue
            master = self.design.components[inst][0]
            if pin in self.lef.outputs[master]:
                return (inst, pin)
        return None

    def source(self, net):
        for _ in range(100):
            found = self.driver(net)
            if found is None or found[0] == "PIN":
                return found
            master = self.design.components[found[0]][0]
            if not BUFFER.match(master):
                return found
            net = self.design.net_of.get((found[0], "A"))
            if net is None:
                return None
        return None

    def clock_port(self, net, depth=0):
        found = self.driver(net)
        if found is None or depth > 50:
            return None
        if found[0] == "PIN":
            return found[1]
        master = self.design.components[found[0]][0]
        if master.startswith("sg13g2_slgcp"):
            upstream = self.design.net_of.get((found[0], "CLK"))
        elif re.match(r"^sg13g2_(buf|inv)_\d+$", master):
            upstream = self.design.net_of.get((found[0], "A"))
        else:
            return None
        return self.clock_port(upstream, depth + 1) if upstream else None

    def gated_by_scan_enable(self, inst):
        """True when pin B is scan_en itself, through buffers and an even number of inverters (repair builds both)."""
        net = self.design.net_of.get((inst, "B"))
        inverted = False
        for _ in range(100):
            found = self.driver(net) if net is not None else None
            if found is None:
                return False
            if found[0] == "PIN":
                return found == ("PIN", "scan_en") and not inverted
            master = self.design.components[found[0]][0]
            if INVERTER.match(master):
                inverted = not inverted
            elif not BUFFER.match(master):
                return False
            net = self.design.net_of.get((found[0], "A"))
        return False

    def scan_successors(self, net, seen=None, inverted=False):
        """Scan inputs and scan outputs that a net reaches through buffers, inverter pairs and the scan_en gates."""
        seen = seen or set()
        if (net, inverted) in seen:
            return []
        seen.add((net, inverted))
        found = []
        for inst, pin in self.design.nets.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("PIN", pin, inverted))
                continue
            master = self.design.components[inst][0]
            if pin == "SCD" and SCAN_FLOP.match(master):
                found.append((inst, pin, inverted))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)
                                 or (GATE.match(master) and self.gated_by_scan_enable(inst))):
                output = "Y" if INVERTER.match(master) else "X"
                downstream = self.design.net_of.get((inst, output))
                if downstream:
                    found += self.scan_successors(downstream, seen, inverted ^ bool(INVERTER.match(master)))
        return found

    def run(self):
        design, lef, flow = self.design, self.lef, self.flow
        self.input_ports = {name for name, (layers, location, use) in design.pins.items()}
        dlx, dly, dux, duy = design.die
        clx, cly, cux, cuy = design.core

        # Outline
        aspect = (dux - dlx) / (duy - dly)
        self.report("outline", close(aspect, float(flow["outline_aspect"]), 0.002),
                    f"die {dux - dlx:.2f} x {duy - dly:.2f} um, aspect {aspect:.4f}")

        # Utilization
        macros = {n: c for n, c in design.components.items() if c[0] in lef.block}
        cells = [c for n, c in design.components.items() if c[0] not in lef.block and not NOT_COUNTED.match(c[0])]
        macro_area = sum(lef.size[c[0]][0] * lef.size[c[0]][1] for c in macros.values())
        cell_area = sum(lef.size[c[0]][0] * lef.size[c[0]][1] for c in cells)
        core_area = (cux - clx) * (cuy - cly)
        utilization = (cell_area + macro_area) / core_area
        target = float(flow["utilization_target"])
        self.report("utilization", target - 0.10 <= utilization <= target + 0.01,
                    f"{utilization:.3f} (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2, "
                    f"target {target:.2f} after the tree and routing)")
        unplaced = [n for n, c in design.components.items() if c[1] is None]
        self.report("placed", not unplaced, f"{len(unplaced)} instances unplaced" + (f", such as {unplaced[0]}" if unplaced else ""))

        # Macros: R0, strips flush east and at their band's north side, axis 0 to the south
        halo = float(flow["macro_halo"])
        strips = collections.defaultdict(dict)
        for name, (master, box, orient, status) in macros.items():
            self.report(f"macro {name}", orient == "N" and status in ("FIXED", "COVER"), f"{master} {orient} {status}")
            axis = int(re.search(r"g_axis\[(\d+)\]", name).group(1))
            strips[axis]["1P" if "_1P_" in master else "2P"] = box
        tops = []
        for axis in sorted(strips):
            one_port, two_port = strips[axis].get("1P"), strips[axis].get("2P")
            if not one_port or not two_port:
                self.report(f"strip {axis}", False, "needs one 2P and one 1P macro")
                continue
            flush = close(one_port[2], cux)
            order = two_port[2] <= one_port[0]
            same_top = close(one_port[3], two_port[3])
            tops.append(one_port[3])
            self.report(f"strip {axis}", flush and order and same_top,
                        f"1P east edge {one_port[2]:.2f} (core {cux:.2f}), 2P east edge {two_port[2]:.2f} west of 1P at "
                        f"{one_port[0]:.2f}, tops {two_port[3]:.2f} and {one_port[3]:.2f}")
        self.report("band order", tops == sorted(tops) and tops and close(tops[-1], cuy),
                    f"strip tops {', '.join(f'{t:.2f}' for t in tops)} from axis 0 up, core top {cuy:.2f}")
        column = min(box[0] for _, box, _, _ in macros.values()) - clx if macros else 0
        self.report("west column", column >= 700.0, f"{column:.1f} um of the core's west side free of macros")

        # Keep-outs: halo free of cells, a partial blockage along each pin edge, sparse channels beside the strips
        intruders = []
        for name, (master, box, orient, status) in design.components.items():
            if master in lef.block or box is None:
                continue
            for macro_box in (c[1] for c in macros.values()):
                if gap(box, macro_box) < halo - 0.01:
                    intruders.append(name)
                    break
        self.report("halos", not intruders, f"{len(intruders)} cells within {halo:.0f} um of a macro"
                    + (f", such as {intruders[0]}" if intruders else ""))
        depth = float(flow["pin_edge_depth"])
        density = float(flow["pin_edge_density"])
        for name, (master, box, orient, status) in macros.items():
            wanted = (max(clx, box[0] - halo), box[1] - halo - depth, min(cux, box[2] + halo), box[1] - halo)
            found = any(close(d, density, 0.5) and all(close(a, b, 0.01) for a, b in zip(rect, wanted))
                        for d, rect in design.blockages)
            self.report(f"pin edge {name}", found, f"partial blockage of {density:.0f}% over "
                        f"({wanted[0]:.1f} {wanted[1]:.1f}) ({wanted[2]:.1f} {wanted[3]:.1f})")
        beside = [rect for d, rect in design.blockages if close(d, float(flow["channel_density"]), 0.5)]
        for axis in sorted(strips):
            two_port = strips[axis].get("2P")
            found = two_port and any(close(rect[2], two_port[0] - halo, 0.01) and rect[1] <= two_port[1] <= rect[3]
                                     for rect in beside)
            self.report(f"channel beside strip {axis}", bool(found), f"partial blockage of {flow['channel_density']}% west of the strip")

        # Pins by edge, and the ADC and stream pins of each axis in its band
        band_height = (cuy - cly) / max(1, len(strips))
        misplaced = []
        for name, (layers, location, use) in design.pins.items():
            if use in ("POWER", "GROUND"):
                continue
            if location is None:
                misplaced.append(f"{name} unplaced")
                continue
            x, y = location
            edge = min((x - dlx, "west"), (dux - x, "east"), (y - dly, "south"), (duy - y, "north"))[1]
            wanted = ("west" if WEST.match(name) else "east" if EAST.match(name) else "north" if NORTH.match(name)
                      else "south" if SOUTH.match(name) else "unknown")
            if edge != wanted:
                misplaced.append(f"{name} on the {edge} edge, wanted {wanted}")
                continue
            bit = re.match(r"^(adc_data|pos_tdata|pos_tuser|pos_tvalid)\[(\d+)\]$", name)
            if bit:
                width = {"adc_data": 12, "pos_tdata": 64, "pos_tuser": 2, "pos_tvalid": 1}[bit.group(1)]
                index = int(bit.group(2)) // width - (1 if bit.group(1) == "adc_data" else 0)
                if index >= 0 and not (cly + index * band_height <= y <= cly + (index + 1) * band_height):
                    misplaced.append(f"{name} outside the band of axis {index}")
        self.report("pin sides", not misplaced, f"{len(misplaced)} pins misplaced" + (f": {'; '.join(misplaced[:5])}" if misplaced else ""))

        # Layers: signals up to the settings' top layer and Metal5, nothing on TopMetal2
        top = flow["signal_layers"].split("-")[-1]
        limit = lef.rank("Metal5")
        pin_layers = {layer for layers, location, use in design.pins.values() if use not in ("POWER", "GROUND") for layer in layers}
        high = sorted(layer for layer in design.signal_layers | pin_layers if lef.rank(layer) > limit)
        top_metal2 = "TopMetal2" in design.signal_layers | design.supply_layers | {l for p in design.pins.values() for l in p[0]}
        self.report("layers", lef.rank(top) <= limit and not high and not top_metal2,
                    f"signal layers up to {top} in the settings, pins on {', '.join(sorted(pin_layers))}"
                    + (f", signal shapes above Metal5 on {', '.join(high)}" if high else "")
                    + (", shapes on TopMetal2" if top_metal2 else ", nothing on TopMetal2"))

        # Every flop a scan flop
        plain = [n for n, c in design.components.items() if PLAIN_FLOP.match(c[0])]
        self.report("scan flops", not plain, f"{len(plain)} flops without scan" + (f", such as {plain[0]}" if plain else ""))

        # Chains: eight, each in one domain, none ending on a synchronizer's first stage, every scan flop in one
        domain = {}
        for name, component in design.components.items():
            if SCAN_FLOP.match(component[0]):
                net = design.net_of.get((name, "CLK"))
                domain[name] = self.clock_port(net) if net else None
        first_stages = set()
        for name in domain:
            d_net = design.net_of.get((name, "D"))
            origin = self.source(d_net) if d_net else None
            if origin is None:
                continue
            if origin[0] == "PIN":
                if origin[1] not in CLOCK_PORTS and origin[1] in RESET_PORTS:
                    first_stages.add(name)
                continue
            master = design.components[origin[0]][0]
            if origin[0] in domain and domain[origin[0]] != domain[name]:
                first_stages.add(name)
            if master.startswith("sg13g2_tie"):
                reset_net = design.net_of.get((name, "RESET_B"))
                reset = self.source(reset_net) if reset_net else None
                if reset and reset[0] == "PIN" and reset[1] in RESET_PORTS:
                    first_stages.add(name)
        chains = sorted(int(m.group(2)) for m in map(SCAN_ENDS.match, design.pins) if m and m.group(1) == "in")
        self.report("chain count", len(chains) == 8, f"{len(chains)} scan inputs")
        covered = set()
        for index in chains:
            start = design.net_of.get(("PIN", f"scan_in[{index}]"))
            order = []
            problem = None
            successors = self.scan_successors(start) if start else []
            while True:
                if len(successors) != 1:
                    problem = f"{len(successors)} scan successors after {order[-1] if order else f'scan_in[{index}]'}"
                    break
                inst, pin, inverted = successors[0]
                if inverted:
                    problem = f"the scan path into {pin if inst == 'PIN' else inst} is inverted"
                    break
                if inst == "PIN":
                    if pin != f"scan_out[{index}]":
                        problem = f"ends on {pin}"
                    break
                if inst in covered or inst in order:
                    problem = f"{inst} is in a chain twice"
                    break
                order.append(inst)
                q_net = design.net_of.get((inst, "Q"))
                successors = self.scan_successors(q_net) if q_net else []
            covered.update(order)
            domains = {domain.get(inst) for inst in order}
            wanted = "fab_clk" if index == 7 else "core_clk"
            if problem is None and domains != {wanted}:
                problem = f"domains {sorted(str(d) for d in domains)}, wanted {wanted}"
            if problem is None and order and order[-1] in first_stages:
                problem = f"ends on the synchronizer first stage {order[-1]}"
            self.report(f"chain {index}", problem is None and bool(order),
                        f"{len(order)} flops on {wanted}" + (f", {problem}" if problem else ""))
        missing = set(domain) - covered
        self.report("chain coverage", not missing, f"{len(covered)} of {len(domain)} scan flops in chains, "
                    f"{len(first_stages)} synchronizer first stages found")

        # Register file and AHB-Lite slave in the north-west corner of the west column
        width, height = float(flow["register_file_width"]), float(flow["register_file_height"])
        corner = (clx, cuy - height, clx + width, cuy)
        registers = [box for name, (master, box, orient, status) in design.components.items()
                     if REGISTER_FILE.match(name) and box]
        outside = [box for box in registers if not (corner[0] - 0.01 <= box[0] and box[2] <= corner[2] + 0.01
                                                     and corner[1] - 0.01 <= box[1] and box[3] <= corner[3] + 0.01)]
        self.report("register file", registers and not outside,
                    f"{len(registers) - len(outside)} of {len(registers)} register file cells in the north-west corner "
                    f"({corner[0]:.1f} {corner[1]:.1f}) ({corner[2]:.1f} {corner[3]:.1f})")

        # Position copies: every flop of copy A at least the given distance from every flop of copy B
        distance = float(flow["copy_distance"])
        copies = collections.defaultdict(list)
        for name, (master, box, orient, status) in design.components.items():
            match = COPY.search(name)
            if match and box:
                copies[(int(match.group(1)), match.group(2))].append(box)
        for axis in sorted({axis for axis, _ in copies}):
            a, b = copies[(axis, "a")], copies[(axis, "b")]
            nearest = min((gap(x, y) for x in a for y in b), default=0.0)
            self.report(f"copies of axis {axis}", a and b and nearest >= distance,
                        f"{len(a)} and {len(b)} flops, nearest pair {nearest:.1f} um apart (at least {distance:.0f})")
        if not copies:
            self.report("copies", False, "no position copy flops found")
        return self.failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()
    lef = Lef(args.lef)
    design = Def(args.def_file, lef)
    failures = Checker(design, lef, settings(args.settings)).run()
    print(f"check_floorplan: {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
