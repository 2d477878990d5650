#!/usr/bin/env python3
"""Lists the worst setup and hold endpoints of a sign-off run's timing, with start, end and path group.

The sign-off's sta.tsv of each mode and corner has a line for each endpoint's worst path. Its group is asynchronous
for recovery and removal, path delay where start and end lie in different clock domains (the crossings' maximum
delays), and else the clock of the endpoint. A flop's clock comes from the scan chains file."""
import argparse
import os
import re
import sys

FAB_PORTS = re.compile(r"^(ahb_|irq|fab_)")


def domains(chains_path):
    clock = {}
    current = None
    for line in open(chains_path):
        header = re.match(r"^chain \d+ (\S+) \d+$", line)
        if header:
            current = header.group(1)
        elif line.strip():
            clock[line.strip().replace("\\", "")] = current
    if not clock:
        sys.exit(f"no flops in {chains_path}")
    return clock


def domain_of(pin, clock):
    if "/" not in pin:
        return "fab_clk" if FAB_PORTS.match(pin) else "core_clk"
    instance, name = pin.rsplit("/", 1)
    if instance in clock:
        return clock[instance]
    if "u_corr_ram" in instance:
        return "fab_clk" if name.startswith("A_") else "core_clk"
    if "u_capture_ram" in instance:
        return "core_clk"
    return "unknown"


def rows(path, side):
    found = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        if len(fields) < 7:
            sys.exit(f"{path}: unread line {line.strip()}")
        found.append((float(fields[4]), fields[2], fields[6], fields[5]))
    if not found:
        sys.exit(f"{path}: no {side} slack lines")
    return sorted(found)


def group_of(check, start, end, clock):
    if check in ("recovery", "removal"):
        return "asynchronous"
    start_domain, end_domain = domain_of(start, clock), domain_of(end, clock)
    if start_domain != end_domain and "unknown" not in (start_domain, end_domain):
        return "path delay"
    return end_domain


def table(title, entries, clock, count):
    print(title)
    print()
    print("======== ============ " + "=" * 60 + " " + "=" * 60)
    print(f"{'slack':>8s} {'group':12s} {'start':60s} {'end':60s}")
    print("======== ============ " + "=" * 60 + " " + "=" * 60)
    for slack, check, start, end in entries[:count]:
        print(f"{slack:8.3f} {group_of(check, start, end, clock):12s} {start[:60]:60s} {end[:60]:60s}")
    print("======== ============ " + "=" * 60 + " " + "=" * 60)
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", help="the timing folder of a sign-off run")
    parser.add_argument("--chains", required=True, help="scan chains file of the same layout")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()
    clock = domains(args.chains)
    for mode, corner, side, title in (("func", "slow_1p08V_125C", "max", "Setup, func, slow corner"),
                                      ("func", "fast_1p32V_m40C", "min", "Hold, func, fast corner"),
                                      ("shift", "slow_1p08V_125C", "max", "Setup, shift, slow corner"),
                                      ("shift", "fast_1p32V_m40C", "min", "Hold, shift, fast corner")):
        path = os.path.join(args.timing, mode, corner, "sta.tsv")
        if not os.path.exists(path):
            path = os.path.join(args.timing, mode, "sta.tsv") if corner.startswith("slow") else path
        if not os.path.exists(path):
            sys.exit(f"no {path}")
        count = args.count if mode == "func" else 1
        table(title, rows(path, side), clock, count)


if __name__ == "__main__":
    main()
