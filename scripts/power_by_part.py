#!/usr/bin/env python3
"""Splits a sign-off run's per-instance power on the workload by part of the layout."""
import argparse
import collections
import hashlib
import json
import os
import re
import statistics
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PARTS = (
    ("flops", "flops"),
    ("logic", "logic from synthesis"),
    ("rebuilt", "logic rebuilt by repair (remap)"),
    ("scan", "scan-in and scan-out gates"),
    ("clock", "clock tree: buffers, inverters, clock gates"),
    ("rebuffer", "repair buffers named rebuffer"),
    ("repair", "other repair buffers: hold, fanout, slew, capacitance, ports"),
    ("macros", "SRAM macros"),
    ("physical", "fill, antenna and tie cells"),
)
# The utilization check rounds to whole percent, so 59.5% still passes a target of 60%.
LEAST_UTILIZATION = 59.5


def fail(message):
    sys.exit(f"power_by_part: FAIL {message}")


def lef_cells(paths):
    area, kind = {}, {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["CLASS"] and macro not in kind:
                kind[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[:1] == ["SIZE"]:
                area[macro] = float(words[1]) * float(words[3])
    return area, kind


def clock_report(path):
    drivers, registers, leaves, ports = {}, {}, [], set()
    waiting = []
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            if fields[0] == "register":
                waiting.append((fields[1], fields[2].rsplit("/", 1)[0].replace("\\", "")))
            elif fields[0] == "net":
                net, driver, flops = fields[2], fields[3].split(), int(fields[5])
                if driver[0] == "port":
                    ports.add(driver[1])
                else:
                    drivers[driver[0].replace("\\", "")] = driver[1]
                if flops:
                    leaves.append(flops)
                # The report lists a net's registers just ahead of the net itself.
                for register_clock, instance in waiting:
                    registers[instance] = (register_clock, net)
                waiting = []
            elif fields[0] not in ("corner", "macro", "diode", "other"):
                raise ValueError(fields[0])
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
    if waiting or not registers or not ports:
        fail(f"{path}: registers without their net, or no clock ports")
    return drivers, registers, leaves, ports


def synthesized(path):
    names = set(re.findall(r"^\s+[A-Za-z]\w*\s+\\?(\S+)\s*\($", open(path).read(), re.M))
    if not names:
        fail(f"{path}: no instances")
    return names


def part_of(name, cell, kind, registers, drivers, synthesis):
    if kind.get(cell) == "BLOCK":
        return "macros"
    if kind.get(cell) in ("CORE SPACER", "CORE ANTENNACELL") or re.match(r"^sg13g2_tie(hi|lo)$", cell):
        return "physical"
    if name in registers:
        return "flops"
    if name in drivers:
        return "clock"
    if re.match(r"^rebuffer\d+$", name):
        return "rebuffer"
    if re.match(r"^(hold|fanout|load_slew|max_cap|input|output)\d+$", name):
        return "repair"
    if re.match(r"^remap\d+$", name):
        return "rebuilt"
    if re.match(r"^scan_(in|out)_gate_\d+$", name):
        return "scan"
    if name in synthesis:
        return "logic"
    fail(f"instance {name} ({cell}) fits no part")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder with power/instances.tsv and report.json")
    parser.add_argument("--netlist", required=True, help="synthesized netlist that the run names among its inputs")
    parser.add_argument("--clocks", required=True, help="clock report of the final layout at the typical corner")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    report = json.load(open(os.path.join(args.run, "report.json")))
    figures = report["figures"]
    digest = hashlib.sha256(open(args.netlist, "rb").read()).hexdigest()
    named = [value for key, value in report["inputs"].items() if args.netlist.endswith(key)]
    if named != [digest]:
        fail(f"{args.netlist} is not the netlist that the run read")
    area, kind = lef_cells(args.lef)
    drivers, registers, leaves, ports = clock_report(args.clocks)
    synthesis = synthesized(args.netlist)

    # Instances by part
    table = os.path.join(args.run, "power", "instances.tsv")
    rows = {}
    with open(table) as lines:
        header = next(lines).rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{table}: no column {', '.join(missing)}")
        at = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, cell = fields[at[0]], fields[at[1]]
                internal, switching, leakage, total = (float(fields[index]) for index in at[2:])
            except (IndexError, ValueError):
                fail(f"{table}:{number}: cannot read '{line.strip()}'")
            if len(fields) != len(header) or abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                fail(f"{table}:{number}: cannot read '{line.strip()}'")
            if name in rows:
                fail(f"{table}:{number}: {name} is listed twice")
            if cell not in area:
                fail(f"{table}:{number}: {cell} is in no LEF")
            rows[name] = (cell, part_of(name, cell, kind, registers, drivers, synthesis), internal, switching, leakage)
    for name in list(registers) + list(drivers):
        if name not in rows:
            fail(f"{name} of the clock report has no power in {table}")

    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for cell, part, internal, switching, leakage in rows.values():
        entry = sums[part]
        entry[0] += 1
        entry[1] += internal + switching + leakage
        entry[2] += switching
        entry[3] += internal + leakage
        entry[4] += area[cell]
    total = sum(entry[1] for entry in sums.values()) * 1e3
    if abs(total - figures["power_mw"]) > 0.005:
        fail(f"parts sum to {total:.3f} mW, the run's report to {figures['power_mw']:.3f} mW")

    print(f"{'part':62} {'instances':>9} {'mW':>7}")
    for part, label in PARTS:
        print(f"{label:62} {sums[part][0]:9,d} {sums[part][1] * 1e3:7.2f}")
    print(f"{'total':62} {len(rows):9,d} {total:7.2f}   (run: {figures['power_mw']:.2f})")

    # Rebuffer cells and utilization
    rebuffer = sums["rebuffer"]
    used = sum(area[cell] for cell, *_ in rows.values() if kind.get(cell) != "CORE SPACER")
    core = figures["core_area_um2"]
    print(f"\nrebuffer: {rebuffer[2] * 1e3:.2f} mW switching, {rebuffer[3] * 1e3:.2f} mW own (internal and leakage), "
          f"{rebuffer[4]:,.0f} um2")
    print(f"cells and macros {used:,.0f} of {core:,.0f} um2 core, {100 * used / core:.2f}%; "
          f"{used - core * LEAST_UTILIZATION / 100:,.0f} um2 above {LEAST_UTILIZATION}%; "
          f"without rebuffer cells {100 * (used - rebuffer[4]) / core:.2f}%")

    # Clock tree by cell
    print(f"\n{'clock tree cell':22} {'count':>6} {'um2':>9} {'own uW each':>12} {'mW':>7}")
    masters = collections.defaultdict(list)
    for name, (cell, part, internal, switching, leakage) in rows.items():
        if part == "clock":
            masters[cell].append((internal + leakage, internal + switching + leakage))
    for cell, values in sorted(masters.items(), key=lambda item: area[item[0]]):
        print(f"{cell:22} {len(values):6d} {area[cell] * len(values):9,.0f} "
              f"{statistics.mean(own for own, _ in values) * 1e6:12.2f} {sum(power for _, power in values) * 1e3:7.3f}")
    own = {cell: statistics.mean(value for value, _ in values) for cell, values in masters.items()}
    buffers = sorted((cell for cell in masters if re.match(r"^sg13g2_buf_\d+$", cell)), key=lambda cell: area[cell])
    large, next_size = buffers[-1], buffers[-2]
    saving, freed = (own[large] - own[next_size]) * 1e6, area[large] - area[next_size]
    print(f"{large} made {next_size}, by the means above: {saving:.2f} uW on {freed:.1f} um2 each, "
          f"{len(masters[large]) * saving / 1e3:.2f} mW on {len(masters[large]) * freed:,.0f} um2 for all {len(masters[large])}")
    trunks = [name for name in drivers if re.match(r"^clkbuf_band_\d+_", name)]
    gated = [name for name in trunks if not any(name.endswith("_" + port) for port in ports)]
    print(f"band buffers: {len(trunks)}, of them {len(gated)} after clock gates drawing "
          f"{sum(sum(rows[name][2:]) for name in gated) * 1e6:.1f} uW")
    print(f"leaves: {len(leaves)} clock nets drive {sum(leaves)} registers, {sum(leaves) / len(leaves):.2f} on average")

    # Flops on clocks without a gate
    # The tree builder names each net after the one that it buffers, so a leaf below no gate ends with its port's name.
    for port in sorted(ports):
        free = [name for name, (clock, net) in registers.items() if clock == port and net.endswith(port)]
        quiet = sorted(rows[name][2] * 1e6 for name in free if rows[name][3] == 0.0)
        line = f"{port}: {len(free)} flops on ungated leaves, {sum(sum(rows[name][2:]) for name in free) * 1e3:.2f} mW"
        if quiet:
            line += (f"; {len(quiet)} never switch their output and draw {quiet[0]:.2f} to {quiet[-1]:.2f} uW "
                     f"internal, median {statistics.median(quiet):.2f}")
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
