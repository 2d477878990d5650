#!/usr/bin/env python3
"""Holds the static drop of a feed-point sign-off run to the block's share of the specification's 3%."""
import argparse
import json
import re
import sys


def fail(message):
    print(f"FAIL feed drop: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the run")
    parser.add_argument("--points", required=True, help="the feed points that the run was given")
    parser.add_argument("--max-pct", type=float, required=True, help="the block's share of the supply, percent")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        checks = report["checks"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{args.report} can't be read: {error}")

    # The run must have judged power and drop, and passed both
    for name in ("power", "ir"):
        check = checks.get(name)
        if not isinstance(check, dict) or check.get("status") != "pass":
            fail(f"the sign-off check {name} did not pass ({check.get('status') if isinstance(check, dict) else 'absent'})")

    # The drop must have been solved from the given feed points, not from the block's pins
    expected = {}
    for line in open(args.points):
        found = re.match(r"sources\.(\w+) = \[(.*)\]$", line.strip())
        if found:
            expected[found.group(1)] = found.group(2).count("[")
    if not expected:
        fail(f"{args.points} holds no sources")
    notes = " ".join(checks["ir"].get("notes", []))
    for net, count in expected.items():
        if not re.search(rf"\b{net} at the {count} points of power\.sources\b", notes):
            fail(f"the run does not say that {net} was fed at its {count} points: {notes!r}")

    figures = checks["ir"].get("figures", {})
    drop = figures.get("ir_drop_pct", {}).get("value")
    volts = figures.get("ir_drop_mv", {}).get("value")
    if not isinstance(drop, (int, float)) or not isinstance(volts, (int, float)):
        fail("the run gives no ir_drop_pct or ir_drop_mv")
    for item in checks["ir"].get("items", []):
        print(f"  {item.get('name')}: {item.get('text')}")
    if drop > args.max_pct:
        fail(f"{drop:.3f}% ({volts:.2f} mV) is over the block's share of {args.max_pct}%")
    print(f"PASS feed drop: {drop:.3f}% ({volts:.2f} mV), within the block's share of {args.max_pct}%")


if __name__ == "__main__":
    main()
