#!/usr/bin/env python3
"""Shift two patterns through every scan chain of a gate netlist and compare them at scan_out."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

BENCH = Path(__file__).resolve().parent.parent / "tests" / "scan" / "scan_shift_tb.sv"
BENCH_TOP = "scan_shift_tb"
CHAIN_DOMAINS = ["core_clk"] * 7 + ["fab_clk"]


def read_chains(path):
    if not Path(path).is_file():
        sys.exit(f"no chain list {path}")
    chains = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("chain "):
            words = line.split()
            if len(words) != 4:
                sys.exit(f"unparsed line in {path}: {line}")
            chains.append({"index": int(words[1]), "domain": words[2], "length": int(words[3]), "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
        elif line.strip():
            sys.exit(f"unparsed line in {path}: {line}")

    # The bench drives eight chains, the last one on fab_clk.
    if [chain["index"] for chain in chains] != list(range(len(CHAIN_DOMAINS))):
        sys.exit(f"{path}: expected chains 0 to {len(CHAIN_DOMAINS) - 1}")
    for chain, domain in zip(chains, CHAIN_DOMAINS):
        if chain["domain"] != domain:
            sys.exit(f"{path}: chain {chain['index']} is on {chain['domain']}, expected {domain}")
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops, not {chain['length']}")
    return chains


def instance_pattern(name):
    escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else name
    return re.compile(r"^\s*\w+\s+" + re.escape(escaped) + r"\s*\((.*?)\);", re.M | re.S)


def pin_net(text, name, pin):
    match = instance_pattern(name).search(text)
    if not match:
        sys.exit(f"instance {name} not found in the netlist")
    # An escaped name keeps the space that ends it.
    pin_match = re.search(r"\." + pin + r"\(\s*(\\\S+ |[^()\s]+)\s*\)", match.group(1))
    if not pin_match:
        sys.exit(f"instance {name} has no {pin} connection")
    return match, pin_match


# Hold buffers may sit between two scan flops after the tree and repair.
def source_of(text, net):
    pattern = re.compile(r"^\s*(sg13g2_(?:buf|dlygate)\w*)\s+(\\\S+ |\w+)\s*\(([^;]*?\.X\(\s*"
                         + re.escape(net) + r"\s*\)[^;]*?)\);", re.M)
    match = pattern.search(text)
    if not match:
        return None
    input_match = re.search(r"\.A\(\s*(\\\S+ |[^()\s]+)\s*\)", match.group(3))
    return input_match.group(1).strip() if input_match else None


def source_through_buffers(text, net):
    for _ in range(16):
        source = source_of(text, net if not net.startswith("\\") else net + " ")
        if source is None:
            return net
        net = source
    return net


# Broken copy
# The middle flop of a chain takes the scan input of the flop before it, which drops that flop from the chain.
def break_chain(netlist, chains, index, target):
    text = Path(netlist).read_text()
    flops = chains[index]["flops"]
    middle = len(flops) // 2
    before, victim = flops[middle - 1], flops[middle]

    _, before_scd = pin_net(text, before, "SCD")
    _, before_q = pin_net(text, before, "Q")
    match, victim_scd = pin_net(text, victim, "SCD")
    if source_through_buffers(text, victim_scd.group(1).strip()) != before_q.group(1).strip():
        sys.exit(f"{victim} is not fed from {before} in the netlist, so the chain list does not fit it")

    body = match.group(1)
    new_body = body[:victim_scd.start(1)] + before_scd.group(1) + body[victim_scd.end(1):]
    text = text[:match.start(1)] + new_body + text[match.end(1):]
    Path(target).write_text(text)
    print(f"broken copy {target}: {victim} takes {before_scd.group(1)}, so chain {index} skips {before}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="chain list written by the scan stitching")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files}, {top}, {plusargs} and {work} in it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--break-chain", type=int, help="simulate a copy in which this chain is cut")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "scan_shift.txt").unlink(missing_ok=True)
    chains = read_chains(args.chains)
    netlist = Path(args.netlist)
    if not netlist.is_file():
        sys.exit(f"no netlist {netlist}")
    if args.break_chain is not None:
        broken = out / "broken.v"
        break_chain(netlist, chains, args.break_chain, broken)
        netlist = broken

    files = out / "files.f"
    files.write_text("\n".join([str(BENCH), str(netlist)] + args.models) + "\n")
    plusargs = [f"+seed={args.seed}"] + [f"+length{chain['index']}={chain['length']}" for chain in chains]
    command = args.simulate.format(files=shlex.quote(str(files)), top=BENCH_TOP,
                                   plusargs=" ".join(plusargs), work=shlex.quote(str(out / "work")))

    # Simulation
    log = out / "scan_shift.log"
    start = time.monotonic()
    with open(log, "w") as stream:
        result = subprocess.run(command, shell=True, stdout=stream, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start

    # Results
    line_format = re.compile(r"^chain (\d+) (\w+) length (\d+) measured (-?\d+) compared (\d+) mismatches (\d+) "
                             r"unknown (\d+) first (-?\d+): (PASS|FAIL)$")
    seen = {}
    verdict = None
    for line in log.read_text().splitlines():
        match = line_format.match(line)
        if match:
            seen[int(match.group(1))] = match
        elif re.match(r"^scan shift (PASS|FAIL) at ", line):
            verdict = line.split()[2]

    failed = result.returncode != 0 or verdict != "PASS"
    rows = []
    for chain in chains:
        match = seen.get(chain["index"])
        if match is None:
            rows.append(f"chain {chain['index']}  {chain['domain']:8}  {chain['length']:6}  no result  FAIL")
            failed = True
            continue
        good = (match.group(9) == "PASS" and int(match.group(3)) == chain["length"]
                and int(match.group(4)) == chain["length"] and int(match.group(5)) == 2 * chain["length"])
        failed |= not good
        rows.append(f"chain {chain['index']}  {chain['domain']:8}  {chain['length']:6}  measured {match.group(4):>6}  "
                    f"bits {match.group(5):>5}  mismatches {match.group(6):>5}  unknown {match.group(7):>4}  "
                    f"{'PASS' if good else 'FAIL'}")

    summary = rows + [f"{'FAIL' if failed else 'PASS'}: scan shift of {netlist}, simulator exit {result.returncode}, "
                      f"{seconds:.1f} s"]
    (out / "scan_shift.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
