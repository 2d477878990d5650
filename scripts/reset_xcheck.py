#!/usr/bin/env python3
"""Four-state reset check: no control output is unknown once the resets have acted, on the RTL and a gate netlist."""

import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "xcheck" / "reset_xcheck_tb.sv"
BENCH_TOP = "reset_xcheck_tb"
SCENARIOS = ["together", "core_first", "fabric_first"]
OUTPUTS = ["pos_tvalid", "pos_tuser", "ahb_hreadyout", "ahb_hresp", "irq"]


# Bad input
# The first assignment of the signal in its file must be its reset value, a constant, and is removed.
def drop_reset(sources, spec, target):
    file_name, signal = spec.split(":")
    target.mkdir(parents=True, exist_ok=True)
    copies = []
    found = False
    for source in sources:
        copy = target / Path(source).name
        shutil.copyfile(ROOT / source, copy)
        copies.append(str(copy))
        if Path(source) != Path(file_name):
            continue
        lines = copy.read_text().splitlines(keepends=True)
        for number, line in enumerate(lines):
            match = re.match(r"\s*" + re.escape(signal) + r"\s*<=\s*([^;]+);", line)
            if match:
                if not re.fullmatch(r"'[01]|\d*'[bdh][0-9a-fA-F_]+|\d+", match.group(1).strip()):
                    sys.exit(f"{file_name}:{number + 1}: first assignment of {signal} is not a reset value")
                print(f"bad copy: {file_name}:{number + 1} removed ({line.strip()})")
                del lines[number]
                found = True
                break
        copy.write_text("".join(lines))
    if not found:
        sys.exit(f"no reset assignment of {signal} in {file_name}")
    return copies


def run(name, sources, models, simulate, out, scenario):
    run_dir = out / name
    run_dir.mkdir(parents=True, exist_ok=True)
    files = run_dir / "files.f"
    files.write_text("\n".join([str(BENCH)] + sources + models) + "\n")
    command = simulate.format(files=shlex.quote(str(files)), top=BENCH_TOP, plusargs=f"+scenario={scenario}",
                              work=shlex.quote(str(out / "work")))
    log = run_dir / f"{scenario}.log"
    start = time.monotonic()
    with open(log, "w") as stream:
        result = subprocess.run(command, shell=True, stdout=stream, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start

    # Results
    counts = {}
    verdict = None
    for line in log.read_text().splitlines():
        match = re.match(r"^output (\w+) samples (\d+) unknown (\d+)( first at .*)?$", line)
        if match:
            counts[match.group(1)] = (int(match.group(2)), int(match.group(3)), (match.group(4) or "").strip())
        match = re.match(r"^reset xcheck (\w+) (PASS|FAIL) at ", line)
        if match and match.group(1) == scenario:
            verdict = match.group(2)

    failed = result.returncode != 0 or verdict != "PASS"
    rows = []
    for output in OUTPUTS:
        if output not in counts:
            rows.append(f"{name:8} {scenario:13} {output:14} no result  FAIL")
            failed = True
            continue
        samples, unknown, first = counts[output]
        good = samples > 0 and unknown == 0
        failed |= not good
        rows.append(f"{name:8} {scenario:13} {output:14} samples {samples:5}  unknown {unknown:5}  "
                    f"{'PASS' if good else 'FAIL'} {first}".rstrip())
    rows.append(f"{name:8} {scenario:13} {'FAIL' if failed else 'PASS'}, simulator exit {result.returncode}, "
                f"{seconds:.1f} s, {log}")
    return failed, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description with the RTL file list")
    parser.add_argument("--netlist", help="gate netlist, checked beside the RTL")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files}, {top}, {plusargs} and {work} in it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--drop-reset", metavar="FILE:SIGNAL", help="check a copy of the RTL without this reset")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "reset_xcheck.txt").unlink(missing_ok=True)
    design = json.loads(Path(args.design).read_text())
    sources = [str(ROOT / source) for source in design["files"]]
    if design["top"] != "atrium_pm":
        sys.exit(f"the bench instantiates atrium_pm, not {design['top']}")
    if args.drop_reset:
        sources = drop_reset(design["files"], args.drop_reset, out / "rtl")

    designs = [("rtl", sources)]
    if args.netlist:
        if not Path(args.netlist).is_file():
            sys.exit(f"no netlist {args.netlist}")
        designs.append(("netlist", [args.netlist]))

    failed = False
    summary = []
    for name, files in designs:
        for scenario in SCENARIOS:
            run_failed, rows = run(name, files, args.models, args.simulate, out, scenario)
            failed |= run_failed
            summary += rows
    summary.append(f"{'FAIL' if failed else 'PASS'}: reset check of {', '.join(name for name, _ in designs)}")
    (out / "reset_xcheck.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
