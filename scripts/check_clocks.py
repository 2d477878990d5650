#!/usr/bin/env python3
"""Holds the clock trees of atrium_pm to their leaf limits, and reports skew and insertion delay by clock and corner."""
import argparse
import collections
import re
import statistics
import sys

# The kit's Liberty sets a fanout limit of 8, and the sign-off holds clock nets to it too.
FANOUT_LIMIT = 8
CORNERS = ("slow", "typ", "fast")


def settings(path):
    values = {}
    with open(path) as tcl:
        text = tcl.read()
    for name, value in re.findall(r"^set\s+(\w+)\s+(\S+)\s*$", text, re.M):
        values[name] = value
    for name, body in re.findall(r"^set\s+(\w+)\s+\{(.*?)\}", text, re.M | re.S):
        values[name] = body.split()
    return values


class Report:
    def __init__(self, path):
        self.corner = None
        self.nets = []
        self.registers = collections.defaultdict(list)
        self.macros = collections.defaultdict(list)
        self.others = []
        self.diodes = []
        self.faults = []
        with open(path) as report:
            for number, line in enumerate(report, 1):
                fields = line.rstrip("\n").split("\t")
                try:
                    self.take(fields)
                except (IndexError, ValueError):
                    self.faults.append(f"{path}:{number}: cannot read '{line.strip()}'")

    def take(self, fields):
        kind = fields[0]
        if kind == "corner":
            self.corner = fields[1]
        elif kind == "net":
            clock, net, driver, sinks, registers, reserved, slew = fields[1:8]
            self.nets.append(dict(clock=clock, net=net, driver=driver, sinks=int(sinks), registers=int(registers),
                                  reserved=int(reserved), slew=float(slew)))
        elif kind == "register":
            clock, pin, early, late, slew = fields[1:6]
            self.registers[clock].append((pin, (float(early) + float(late)) / 2, float(slew)))
        elif kind == "macro":
            clock, pin, early, late, slew = fields[1:6]
            self.macros[clock].append((pin, (float(early) + float(late)) / 2, float(slew)))
        elif kind == "diode":
            self.diodes.append(fields[2])
        elif kind == "other":
            self.others.append(f"{fields[1]} reaches {fields[2]} ({fields[3]})")
        else:
            raise ValueError(kind)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--added-sinks", type=int, default=0,
                        help="flops that a late change may have added to each reserved leaf")
    parser.add_argument("reports", nargs="+", help="one clock report for each corner: slow, typ and fast")
    args = parser.parse_args()
    flow = settings(args.settings)
    reserved_sinks = int(flow["reserved_leaf_sinks"]) + args.added_sinks
    if reserved_sinks > FANOUT_LIMIT:
        sys.exit(f"{reserved_sinks} sinks on a reserved leaf exceed the fanout limit of {FANOUT_LIMIT}")
    reserved_slew = float(flow["reserved_leaf_slew"])

    failures = []

    def check(name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            failures.append(name)

    reports = {}
    for path in args.reports:
        report = Report(path)
        for fault in report.faults:
            check("report", False, fault)
        if report.corner in reports:
            check("report", False, f"{path} repeats the corner {report.corner}")
        reports[report.corner] = report
    missing = [corner for corner in CORNERS if corner not in reports]
    check("corners", not missing, "reports at " + ", ".join(sorted(c for c in reports if c))
          + (f"; none at {', '.join(missing)}" if missing else ""))
    if missing:
        return 1

    # Skew and insertion delay: the midpoint of early and late arrival at every register clock pin
    print(f"{'clock':10} {'corner':6} {'registers':>9} {'first ns':>9} {'mean ns':>9} {'last ns':>9} {'skew ns':>8} "
          f"{'slew ns':>8}  SRAM clock pins from the mean, ns")
    for corner in CORNERS:
        report = reports[corner]
        for clock in ("core_clk", "fab_clk"):
            pins = report.registers.get(clock, [])
            check(f"{clock} at {corner}", bool(pins), f"{len(pins)} registers")
            if not pins:
                continue
            times = [time for _, time, _ in pins]
            mean = statistics.fmean(times)
            macro_offsets = [time - mean for _, time, _ in report.macros.get(clock, [])]
            offsets = (f"{min(macro_offsets):+.3f} to {max(macro_offsets):+.3f}" if macro_offsets else "none")
            print(f"{clock:10} {corner:6} {len(pins):9d} {min(times):9.3f} {mean:9.3f} {max(times):9.3f} "
                  f"{max(times) - min(times):8.3f} {max(slew for _, _, slew in pins):8.3f}  {offsets}")

    # Sinks of every clock net, and the leaves that must keep room for two more flops
    report = reports["typ"]
    check("clock nets", bool(report.nets), f"{len(report.nets)} clock nets")
    crowded = [n for n in report.nets if n["sinks"] > FANOUT_LIMIT]
    check("fanout", not crowded, f"largest clock net drives {max((n['sinks'] for n in report.nets), default=0)} pins, "
          f"limit {FANOUT_LIMIT}" + "".join(f"; {n['net']} drives {n['sinks']}" for n in crowded[:5]))
    leaves = [n for n in report.nets if n["registers"]]
    reserved = [n for n in leaves if n["reserved"]]
    check("reserved leaves", bool(reserved), f"{len(reserved)} leaves drive {sum(n['reserved'] for n in reserved)} loop and "
          f"status registers, of {len(leaves)} leaves")
    full = [n for n in reserved if n["sinks"] > reserved_sinks]
    check("reserved leaf sinks", not full, f"largest {max((n['sinks'] for n in reserved), default=0)}, limit {reserved_sinks}"
          + "".join(f"; {n['net']} has {n['sinks']}" for n in full[:5]))
    slow_edges = [n for n in reserved if n["slew"] > reserved_slew]
    check("reserved leaf slew", not slow_edges, f"worst {max((n['slew'] for n in reserved), default=0):.3f} ns at typical, "
          f"limit {reserved_slew:.3f}" + "".join(f"; {n['net']} {n['slew']:.3f}" for n in slow_edges[:5]))
    spread = collections.Counter(n["sinks"] for n in leaves)
    print("leaf sinks: " + ", ".join(f"{sinks}: {count}" for sinks, count in sorted(spread.items()))
          + f"; antenna diodes on clock nets: {len(report.diodes)}")
    check("clock loads", not report.others, f"{len(report.others)} pins that are no register, gate, buffer or SRAM"
          + "".join(f"; {other}" for other in report.others[:5]))

    print(f"clock check: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
