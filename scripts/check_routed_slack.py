#!/usr/bin/env python3
"""Holds the flow's routed timing reports to no negative setup or hold slack in any scene."""
import re
import sys

SCENES = ("func_slow", "func_fast", "shift_slow", "shift_fast")

failed = False
if len(sys.argv) < 2:
    sys.exit("usage: check_routed_slack.py TIMING_RPT ...")
for path in sys.argv[1:]:
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"FAIL {path}: {error}")
        failed = True
        continue
    if not lines or lines[0].split()[:3] != ["scene", "setup", "WNS"]:
        print(f"FAIL {path}: no table of slack by scene")
        failed = True
        continue

    found = {}
    for line in lines[1:]:
        if not line.strip():
            break
        fields = line.split()
        if len(fields) != 5 or fields[0] not in SCENES or not all(re.fullmatch(r"-?\d+\.\d+", f) for f in fields[1:]):
            print(f"FAIL {path}: unread line {line!r}")
            failed = True
            break
        found[fields[0]] = (float(fields[1]), float(fields[3]))
    missing = [scene for scene in SCENES if scene not in found]
    if missing:
        print(f"FAIL {path}: no {', '.join(missing)}")
        failed = True
        continue

    setup = min(found.values(), key=lambda pair: pair[0])[0]
    hold = min(found.values(), key=lambda pair: pair[1])[1]
    verdict = "PASS" if setup >= 0 and hold >= 0 else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} {path}: worst setup {setup:+.3f} ns, worst hold {hold:+.3f} ns")
sys.exit(1 if failed else 0)
