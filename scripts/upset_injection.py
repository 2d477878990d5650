#!/usr/bin/env python3
"""Upsets of every flop of axis 0's step path, at rest and at both top speeds, against runs without one."""

import argparse
import concurrent.futures
import hashlib
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "upset" / "upset_tb.sv"
BENCH_TOP = "upset_tb"
CLOCK_GATE_MODEL = "tb/models/sg13g2_slgcp_1.v"

# Registers from the band entry to the accumulators, with their widths
REGISTERS = [("pm", 32), ("pr", 32), ("rel", 16), ("rel_prev", 16), ("step", 16), ("acc_a", 40), ("acc_b", 40)]
# Checker flops of the step path and the RTL file that declares each
CHECKERS = [("rel_prev_parity", "pm_unwrap.sv", 1), ("step_parity", "pm_unwrap.sv", 1), ("rel_top_twin", "pm_unwrap.sv", 1),
            ("pm_top_twin", "pm_axis.sv", 1), ("pr_top_twin", "pm_axis.sv", 1), ("check_history", "pm_unwrap.sv", 2)]

# Cases and the velocity of axis 0 at the upset, in LSB of the stream (2.2 m/s reads 1,749,308)
TOP_SPEED = 1749308
CASES = [("speed_zero", "0", 0), ("speed_neg", "-2.2 m/s", -TOP_SPEED), ("speed_pos", "+2.2 m/s", TOP_SPEED)]
SPEED_TOLERANCE = TOP_SPEED // 50

# Axis 0 reaches full speed in cycle 3800 of the speed cases. The upsets fall in the four cycles of one frame, one
# at each phase of the beat, and the record starts well before the first.
UPSET_CYCLES = [4800, 4801, 4802, 4803]
RECORD_CYCLE = 4640
END_CYCLE = 8000
SETTLED_BEATS = 100
FRINGE_LSB = 1 << 16
FRINGE_NM = 158.248
RUN_SECONDS = 300

# Second preset: its command is written from a fixed cycle, and each upset comes a few cycles before the cycle
# in which the copies load it. The accumulators are left out, since the preset overwrites them.
PRESET_WRITE_CYCLE = 4780
PRESET_REGISTERS = ["pm", "pr", "rel", "rel_prev", "step"]
BEFORE_PRESET = [0, 1, 2, 3, 4]
LATE_CYCLES = 600
RETRACKED_BEATS = 50
QUARTER_FRINGE = FRINGE_LSB // 4


# Copy of the revision's RTL, the clock gate model and the three cases, since the source folder can be remade
# by another make run at any time
def copy_sources(source, target):
    shutil.rmtree(target, ignore_errors=True)
    design = json.loads((source / "design.json").read_text())
    rtl = []
    copied = []
    for name in design["files"]:
        path = source / "rtl" / Path(name).name
        rtl.append(target / "rtl" / path.name)
        copied.append((path, rtl[-1]))
    copied.append((source / CLOCK_GATE_MODEL, target / CLOCK_GATE_MODEL))
    for case, _, _ in CASES:
        for kind in ("stim", "beats", "info"):
            name = f"tests/cases/{case}.{kind}.hex"
            copied.append((source / name, target / name))
    sums = []
    for origin, copy in copied:
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(origin, copy)
        sums.append(f"{hashlib.sha256(copy.read_bytes()).hexdigest()}  {copy.relative_to(target)}")
    (target.parent / "src.sha256").write_text("\n".join(sums) + "\n")
    return rtl + [target / CLOCK_GATE_MODEL]


def parse_record(path):
    beats = []
    for number, line in enumerate(path.read_text().splitlines()):
        match = re.fullmatch(r"(\d+) ([0-9a-f]{10}) ([01]{2})", line)
        if not match:
            raise ValueError(f"{path}:{number + 1}: unparsed line {line!r}")
        beats.append((int(match.group(1)), int(match.group(2), 16)))
    return beats


def signed40(value):
    value &= (1 << 40) - 1
    return value - (1 << 40) if value >= 1 << 39 else value


def simulate(command, log, record, preset=False):
    start = time.monotonic()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, shell=True, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
    seconds = time.monotonic() - start

    problems = []
    text = log.read_text() if log.is_file() else ""
    if code is None:
        problems.append(f"timed out after {RUN_SECONDS} s")
    elif code != 0:
        problems.append(f"simulator exit {code}")
    problems += [line for line in text.splitlines() if line.startswith("UPSET FAIL")]
    if "UPSET RUN DONE" not in text.splitlines():
        problems.append("no UPSET RUN DONE line")
    flags = re.search(r"^upset \S+ bit \d+ case \S+ cycle \d+: mismatch ([01]) irq ([01]) invalid ([01]) "
                      r"lost_fringe ([01])( \(set before the upset\))?$", text, re.M)
    tracking = re.search(r"^tracking: INVALID cleared in cycle (\d+), (\d+) beats at model offset ([0-9a-f]+), "
                         r"velocity (-?\d+) at the upset$", text, re.M)
    if not flags or not tracking:
        problems.append("result lines missing or unparsed")
    second = None
    if preset:
        second = re.search(r"^second preset: written from cycle (\d+), loaded in cycle (-?\d+), INVALID ([01]) "
                           rf"{LATE_CYCLES} cycles later and ([01]) at the end$", text, re.M)
        if not second:
            problems.append("second preset line missing or unparsed")
    beats = []
    try:
        beats = parse_record(record)
    except (OSError, ValueError) as error:
        problems.append(str(error))
    return {
        "problems": problems,
        "seconds": seconds,
        "mismatch": bool(flags and flags.group(1) == "1"),
        "irq": bool(flags and flags.group(2) == "1"),
        "invalid": bool(flags and flags.group(3) == "1"),
        "lost_fringe": ("before" if flags and flags.group(5) else "yes" if flags and flags.group(4) == "1" else "no"),
        "tracking": tracking.groups() if tracking else None,
        "beats": beats,
        "preset_cycle": int(second.group(2)) if second else None,
        "invalid_late": bool(second and second.group(3) == "1"),
        "invalid_end": bool(second and second.group(4) == "1"),
        "retracking": re.search(r"^retracking: (\d+) beats at model offset ([0-9a-f]+) after the second preset$",
                                text, re.M),
    }


# Offsets against the run without an upset, beat by beat, or None for a failed run
def compare(run, reference, cycle):
    run["offset"] = None
    run["peak"] = None
    if run["problems"]:
        run["verdict"] = "FAILED RUN"
        return None
    # The reference run tracks the model to the end, the others up to the upset, so the beat counts differ.
    mine = (run["tracking"][0], run["tracking"][2])
    theirs = (reference["tracking"][0], reference["tracking"][2])
    if mine != theirs:
        run["problems"].append(f"INVALID clear and model offset {mine}, in the reference run {theirs}")
    if [cycle for cycle, _ in run["beats"]] != [cycle for cycle, _ in reference["beats"]]:
        run["problems"].append("beat cycles differ from the reference run's")
    if run["preset_cycle"] != reference["preset_cycle"]:
        run["problems"].append(f"second preset loaded in cycle {run['preset_cycle']}, in the reference run in cycle "
                               f"{reference['preset_cycle']}")
    if run["problems"]:
        run["verdict"] = "FAILED RUN"
        return None
    offsets = [signed40(mine - theirs) for (_, mine), (_, theirs) in zip(run["beats"], reference["beats"])]
    before = [offset for (beat, _), offset in zip(run["beats"], offsets) if beat <= cycle]
    if any(before):
        run["problems"].append("position differs from the reference run before the upset")
        run["verdict"] = "FAILED RUN"
        return None
    run["peak"] = max(offsets, key=abs)
    last = offsets[-SETTLED_BEATS:]
    if len(last) < SETTLED_BEATS or len(set(last)) != 1:
        run["verdict"] = "NOT SETTLED"
        return None
    run["offset"] = last[0]
    return offsets


def judge(run, reference, cycle):
    if compare(run, reference, cycle) is None:
        return
    if run["mismatch"] or run["invalid"]:
        run["verdict"] = "detected"
    elif run["offset"] == 0:
        run["verdict"] = "harmless"
    else:
        run["verdict"] = "LASTING UNDETECTED"


# Detected means reported to software: MISMATCH, which is sticky and raises the interrupt, or INVALID still set
# long after the preset. A lasting offset also needs INVALID, because once INVALID has cleared the position reads
# valid and a MISMATCH cannot tell software whether the error came before its preset or after it.
def judge_preset(run, reference, cycle, gap):
    if compare(run, reference, cycle) is None:
        return
    if run["invalid_late"] != run["invalid_end"]:
        run["problems"].append(f"INVALID changes between {LATE_CYCLES} cycles after the preset and the end")
        run["verdict"] = "FAILED RUN"
        return
    if run["offset"] == 0:
        run["verdict"] = "detected" if run["mismatch"] or run["invalid_late"] else "harmless"
    elif run["invalid_late"]:
        run["verdict"] = "detected"
    elif run["mismatch"]:
        run["verdict"] = "DETECTED, MARKED VALID"
    elif gap and abs(run["offset"]) <= QUARTER_FRINGE:
        run["verdict"] = "expected gap"
    else:
        run["verdict"] = "LASTING UNDETECTED"


def bit_list(text):
    register, _, bits = text.partition(":")
    first, _, last = bits.partition("-")
    if not register or not first.isdigit() or not (last or first).isdigit() or int(first) > int(last or first):
        raise argparse.ArgumentTypeError(f"{text!r} is not REGISTER:BIT or REGISTER:FIRST-LAST")
    return register, range(int(first), int(last or first) + 1)


def bit_ranges(bits):
    ranges = []
    for bit in sorted(bits):
        if ranges and ranges[-1][1] == bit - 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return ", ".join(str(first) if first == last else f"{first}-{last}" for first, last in ranges)


def fringes(lsb):
    return f"{lsb / FRINGE_LSB:+.4f} fringe, {lsb / FRINGE_LSB * FRINGE_NM:+.2f} nm"


def write_table(path, rows, preset=False):
    header = ["Register", "Bit", "Speed", "Cycle", "MISMATCH", "irq", "INVALID", "Lost fringe", "Offset (LSB)",
              "Peak (LSB)", "Verdict"]
    if preset:
        header[6] = f"INVALID at +{LATE_CYCLES}"
        header[3:4] = ["Before preset", "Cycle"]
    cells = [header]
    for register, bit, speed, cycle, run in rows:
        cells.append([register, str(bit), speed, str(cycle), "yes" if run["mismatch"] else "no", "yes" if run["irq"] else "no",
                      "yes" if (run["invalid_late"] if preset else run["invalid"]) else "no", run["lost_fringe"],
                      "-" if run["offset"] is None else str(run["offset"]),
                      "-" if run["peak"] is None else str(run["peak"]), run["verdict"]])
        if preset:
            cells[-1][3:4] = [str(run["before"]), str(cycle)]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="patched source folder of the revision (rtl/, tests/cases/)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="SRAM models behind the RTL's wrappers")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files}, {top}, {plusargs} and {work} in it")
    parser.add_argument("--checkers", action="store_true", help="the revision has the step path's checker flops")
    parser.add_argument("--at", default=",".join(str(cycle) for cycle in UPSET_CYCLES),
                        help="cycles of the upsets, separated by commas")
    parser.add_argument("--preset", action="store_true",
                        help="upsets shortly before the copies load a second preset, instead of at fixed cycles")
    parser.add_argument("--before", default=",".join(str(lead) for lead in BEFORE_PRESET),
                        help="with --preset, cycles from the upset to the preset's load cycle, separated by commas")
    parser.add_argument("--expected-gap", nargs="*", type=bit_list, default=[], metavar="REGISTER:FIRST-LAST",
                        help="with --preset, unchecked bits whose lasting offsets of up to a quarter fringe are known")
    parser.add_argument("-j", "--jobs", type=int, default=3)
    args = parser.parse_args()

    start = time.monotonic()
    if args.preset:
        leads = [int(lead) for lead in args.before.split(",")]
        if min(leads) < 0:
            sys.exit(f"upset injection: an upset after the preset's load cycle in {leads}")
        cycles = [PRESET_WRITE_CYCLE]
    else:
        if args.expected_gap:
            sys.exit("upset injection: --expected-gap needs --preset")
        cycles = [int(cycle) for cycle in args.at.split(",")]
        if min(cycles) <= RECORD_CYCLE or max(cycles) >= END_CYCLE - 1000:
            sys.exit(f"upset injection: upset cycles {cycles} outside {RECORD_CYCLE + 1} to {END_CYCLE - 1001}")
    gap = {}
    for register, bits in args.expected_gap:
        if register not in PRESET_REGISTERS:
            sys.exit(f"upset injection: expected gap in {register}, which is not upset here")
        gap.setdefault(register, set()).update(bits)
    out = Path(args.out).absolute()
    out.mkdir(parents=True, exist_ok=True)
    shutil.rmtree(out / "runs", ignore_errors=True)
    for old in ("summary.txt", "upset_table.rst", "files.f"):
        (out / old).unlink(missing_ok=True)
    try:
        sources = copy_sources(Path(args.source).absolute(), out / "src")
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"upset injection: cannot copy the revision from {args.source}: {error}")

    # Registers of this revision
    registers = [(name, width) for name, width in REGISTERS if not args.preset or name in PRESET_REGISTERS]
    for name, file_name, width in CHECKERS:
        vector = rf"\[{width - 1}:0\]\s+" if width > 1 else ""
        declared = re.search(rf"\blogic\s+{vector}{name}\s*;", (out / "src" / "rtl" / file_name).read_text())
        if args.checkers and not declared:
            sys.exit(f"upset injection: checker flop {name} is not declared in {file_name}")
        if declared and not args.checkers:
            sys.exit(f"upset injection: {file_name} declares checker flop {name}; run with --checkers")
        if args.checkers:
            registers.append((name, width))
    widths = dict(registers)
    for register, bits in gap.items():
        if max(bits) >= widths[register]:
            sys.exit(f"upset injection: expected gap in {register}[{max(bits)}], which has {widths[register]} bits")

    files = out / "files.f"
    lines = ["+define+STEP_CHECKS"] if args.checkers else []
    lines += [str(path) for path in [BENCH] + sources + [Path(model) for model in args.models]]
    files.write_text("\n".join(lines) + "\n")
    cases_dir = out / "src" / "tests" / "cases"

    def command(case, register, bit, cycle, preset_cycle=None):
        log_dir = out / "runs" / case
        log_dir.mkdir(parents=True, exist_ok=True)
        stem = f"{register}_{bit}_{cycle}"
        record = log_dir / f"{stem}.txt"
        plusargs = (f"+cases={shlex.quote(str(cases_dir))} +case={case} +register={register} +bit={bit} "
                    f"+at={cycle} +record_from={RECORD_CYCLE} +end={END_CYCLE} +record={shlex.quote(str(record))}")
        if args.preset:
            plusargs += f" +preset_write={PRESET_WRITE_CYCLE}"
        if preset_cycle is not None:
            plusargs += f" +preset_at={preset_cycle}"
        text = args.simulate.format(files=shlex.quote(str(files)), top=BENCH_TOP, plusargs=plusargs,
                                    work=shlex.quote(str(out / "work")))
        return text, log_dir / f"{stem}.log", record, args.preset

    # Runs without an upset, one after the other, so that the first alone builds the simulator's image
    failed = []
    references = {}
    for case, speed, velocity in CASES:
        reference = simulate(*command(case, "none", 0, cycles[0]))
        if not reference["problems"]:
            measured = int(reference["tracking"][3])
            if abs(measured - velocity) > SPEED_TOLERANCE:
                reference["problems"].append(f"velocity {measured} at the upset, expected {velocity}")
            if reference["mismatch"] or reference["irq"] or (reference["invalid"] and not args.preset):
                reference["problems"].append("a flag rises in the run without an upset")
        if not reference["problems"] and args.preset:
            if reference["invalid_late"] or reference["invalid_end"]:
                reference["problems"].append(f"INVALID still set {LATE_CYCLES} cycles after the second preset")
            retracked = int(reference["retracking"].group(1)) if reference["retracking"] else 0
            if retracked < RETRACKED_BEATS:
                reference["problems"].append(f"{retracked} beats tracked after the second preset")
            if reference["preset_cycle"] - max(leads) <= RECORD_CYCLE:
                reference["problems"].append(f"second preset loaded in cycle {reference['preset_cycle']}, too soon "
                                             f"for upsets {args.before} cycles before it")
        if reference["problems"]:
            failed.append(f"{case} reference: {'; '.join(reference['problems'])} "
                          f"({out / 'runs' / case / f'none_0_{cycles[0]}.log'})")
        references[case] = reference
        print(f"{case}: reference run {'FAILED' if reference['problems'] else 'done'} in {reference['seconds']:.1f} s"
              + ("" if reference["problems"] else f", velocity of axis 0 at the upset {reference['tracking'][3]} "
                 f"({int(reference['tracking'][3]) * 1.2576e-6:+.4f} m/s)")
              + (f", second preset loaded in cycle {reference['preset_cycle']}"
                 if args.preset and not reference["problems"] else ""), flush=True)
    if failed:
        print("\n".join(failed))
        print("FAIL: upset injection: a run without an upset failed, so no upset was judged")
        sys.exit(1)

    # Upsets
    jobs = []
    for register, width in registers:
        for bit in range(width):
            for case, speed, _ in CASES:
                if args.preset:
                    landing = references[case]["preset_cycle"]
                    for lead in leads:
                        jobs.append((register, bit, case, speed, landing - lead, lead))
                else:
                    for cycle in cycles:
                        jobs.append((register, bit, case, speed, cycle, None))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(simulate, *command(case, register, bit, cycle,
                                                  references[case]["preset_cycle"] if args.preset else None))
                   for register, bit, case, _, cycle, _ in jobs]
        results = [future.result() for future in futures]

    rows = []
    counts = {}
    largest = None
    largest_gap = None
    for (register, bit, case, speed, cycle, lead), run in zip(jobs, results):
        where = f"{register}[{bit}] at {speed} in cycle {cycle}"
        if args.preset:
            judge_preset(run, references[case], cycle, bit in gap.get(register, ()))
            run["before"] = lead
            where += f", {lead} before the preset"
        else:
            judge(run, references[case], cycle)
        rows.append((register, bit, speed, cycle, run))
        counts[run["verdict"]] = counts.get(run["verdict"], 0) + 1
        if run["problems"]:
            failed.append(f"{where}: {'; '.join(run['problems'])} "
                          f"({out / 'runs' / case / f'{register}_{bit}_{cycle}.log'})")
        elif run["verdict"] == "NOT SETTLED":
            failed.append(f"{where}: offset not constant over the last {SETTLED_BEATS} beats")
        if run["verdict"] in ("LASTING UNDETECTED", "DETECTED, MARKED VALID") \
                and (largest is None or abs(run["offset"]) > abs(largest[0])):
            largest = (run["offset"], where)
        if run["verdict"] == "expected gap" and (largest_gap is None or abs(run["offset"]) > abs(largest_gap[0])):
            largest_gap = (run["offset"], where)
    write_table(out / "upset_table.rst", rows, args.preset)

    undetected = [f"{register}[{bit}] at {speed} in cycle {cycle}"
                  + (f", {run['before']} before the preset" if args.preset else "")
                  + f": {run['offset']} LSB ({fringes(run['offset'])}), lost fringe {run['lost_fringe']}"
                  + (", MISMATCH set but INVALID cleared" if run["verdict"] == "DETECTED, MARKED VALID" else "")
                  for register, bit, speed, cycle, run in rows
                  if run["verdict"] in ("LASTING UNDETECTED", "DETECTED, MARKED VALID")]
    if args.preset:
        order = ["detected", "harmless", "expected gap", "DETECTED, MARKED VALID", "LASTING UNDETECTED",
                 "NOT SETTLED", "FAILED RUN"]
        summary = [f"{len(rows)} upsets of {len(registers)} registers at {len(CASES)} speeds, {args.before} cycles "
                   f"before the load of a preset written from cycle {PRESET_WRITE_CYCLE}, INVALID {LATE_CYCLES} "
                   f"cycles after the load, offset over the last {SETTLED_BEATS} beats to cycle {END_CYCLE}: "
                   + ", ".join(f"{verdict} {counts.get(verdict, 0)}" for verdict in order)]
        groups = {}
        for register, bit, speed, cycle, run in rows:
            if run["verdict"] == "expected gap":
                groups.setdefault((register, run["before"], speed), []).append(bit)
        for (register, lead, speed), bits in groups.items():
            summary.append(f"expected gap: {register}[{bit_ranges(bits)}] at {speed}, {lead} before the preset")
        if largest_gap:
            summary.append(f"largest expected-gap offset {largest_gap[0]} LSB ({fringes(largest_gap[0])}), "
                           f"{largest_gap[1]}")
        else:
            summary.append("largest expected-gap offset: none")
    else:
        order = ["detected", "harmless", "LASTING UNDETECTED", "NOT SETTLED", "FAILED RUN"]
        summary = [f"{len(rows)} upsets of {len(registers)} registers at {len(CASES)} speeds in cycles "
                   f"{args.at}, offset over the last {SETTLED_BEATS} beats to cycle {END_CYCLE}: "
                   + ", ".join(f"{verdict} {counts.get(verdict, 0)}" for verdict in order)]
    label = "largest failing offset" if args.preset else "largest undetected offset"
    if largest:
        summary.append(f"{label} {largest[0]} LSB ({fringes(largest[0])}), {largest[1]}")
    else:
        summary.append(f"{label}: none")
    bad = bool(failed or undetected)
    summary.append(f"{'FAIL' if bad else 'PASS'}: upset injection of {args.source}, "
                   f"{time.monotonic() - start:.0f} s, table {out / 'upset_table.rst'}")
    report = failed + undetected + summary
    (out / "summary.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
