#!/usr/bin/env python3
"""Cell counts by module of a netlist synthesized with its hierarchy kept."""
import argparse
import collections
import re

MODULE = re.compile(r"^module\s+(\S+?)\s*\(")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
BUFFER_OR_TIE = re.compile(r"^sg13g2_(buf_\d+|tiehi|tielo|dlygate\w+)$")
FLOP = re.compile(r"^sg13g2_s?df\w+$")
COLUMNS = ["total", "logic", "flops", "clock_gates", "buffers_ties", "macros"]


def read_modules(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                current = modules.setdefault(match.group(1), [])
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "reg"):
                current.append((match.group(1), match.group(2).lstrip("\\")))
    return modules


def leaf_counts(master):
    row = collections.Counter(total=1)
    if master.startswith("RM_"):
        row["macros"] += 1
    elif BUFFER_OR_TIE.match(master):
        row["buffers_ties"] += 1
    else:
        row["logic"] += 1
        if FLOP.match(master):
            row["flops"] += 1
        if master == "sg13g2_slgcp_1":
            row["clock_gates"] += 1
    return row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="atrium_pm")
    parser.add_argument("--depth", type=int, default=3)
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    totals = {}

    def count(module):
        if module not in totals:
            row = collections.Counter()
            for master, _ in modules[module]:
                row += count(master) if master in modules else leaf_counts(master)
            totals[module] = row
        return totals[module]

    lines = []

    def walk(module, path, depth):
        row = count(module)
        lines.append((path, module, row))
        if depth < args.depth:
            for master, name in modules[module]:
                if master in modules:
                    walk(master, f"{path}.{name}" if path != args.top else name, depth + 1)

    walk(args.top, args.top, 0)
    print(f"{'instance':44s} {'module':22s}" + "".join(f"{column:>13s}" for column in COLUMNS))
    for path, module, row in lines:
        print(f"{path:44s} {module.split('$')[0]:22s}" + "".join(f"{row[column]:13d}" for column in COLUMNS))


if __name__ == "__main__":
    main()
