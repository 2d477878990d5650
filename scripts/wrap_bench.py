#!/usr/bin/env python3
"""The testbench's position wrap run on one RTL: it must pass on a wrapped revision and fail on an unwrapped one."""

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CROSSINGS = 6


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description with the RTL file list")
    parser.add_argument("--bench", required=True, help="testbench folder with the wrap run")
    parser.add_argument("--models", nargs="+", required=True, help="SRAM models")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files}, {top}, {plusargs} and {work} in it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect", choices=["pass", "fail"], required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    bench = Path(args.bench)
    design = json.loads(Path(args.design).read_text())
    sources = [str(ROOT / source) for source in design["files"]]
    files = out / "files.f"
    files.write_text("\n".join([f"+incdir+{bench}", str(bench / "atrium_pm_tb.sv")] + sources
                               + [str(bench / "models" / "sg13g2_slgcp_1.v")] + args.models) + "\n")
    command = args.simulate.format(files=shlex.quote(str(files)), top="atrium_pm_tb", plusargs="+test=position_wrap",
                                   work=shlex.quote(str(out / "work")))
    log = out / "position_wrap.log"
    start = time.monotonic()
    with open(log, "w") as stream:
        result = subprocess.run(command, shell=True, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT)
    seconds = time.monotonic() - start

    # Results
    text = log.read_text()
    crossed = len(re.findall(r"^case \S+ axis \d: preset .* end crossed in the beat of cycle \d+$", text, re.M))
    misplaced = re.findall(r"^BENCH FAIL: case \S+ axis \d beat \d+ \(cycle \d+\): position \w+, expected \w+.*$",
                           text, re.M)
    verdicts = re.findall(r"^BENCH (PASS)$|^BENCH (FAIL): \d+ errors? in test position_wrap$", text, re.M)
    verdicts = [passed or failed for passed, failed in verdicts]
    if verdicts == ["PASS"] and crossed == CROSSINGS and not misplaced:
        outcome = "pass"
    elif verdicts == ["FAIL"] and misplaced:
        outcome = "fail"
    else:
        print(f"position wrap run: no clear outcome (verdicts {verdicts}, {crossed} crossings, "
              f"{len(misplaced)} misplaced beats, simulator exit {result.returncode}), see {log}")
        return 1

    print(f"position wrap run: {outcome.upper()} with {crossed} of {CROSSINGS} crossings reported and "
          f"{len(misplaced)} misplaced beats, {seconds:.1f} s, {log}")
    for line in misplaced[:3]:
        print(f"  {line}")
    if outcome != args.expect:
        print(f"position wrap run: expected to {args.expect}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
