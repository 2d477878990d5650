#!/usr/bin/env python3
"""Holds the static drop of a feed-point sign-off run to the block's share of the specification's 3%."""
import argparse
import collections
import csv
import json
import os
import re
import sys


def fail(message):
    print(f"FAIL feed drop: {message}")
    sys.exit(1)


def feed_currents(path, points):
    """Current into each feed point: the TopMetal1 segments of the strap that meet at the node nearest to it."""
    segments = collections.defaultdict(list)
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as table:
        for row in csv.DictReader(table):
            if row["Node0 Layer"] == row["Node1 Layer"] == "TopMetal1":
                x = round(float(row["Node0 X location"]), 3)
                low, high = float(row["Node0 Y location"]), float(row["Node1 Y location"])
                segments[x].append((low, high, abs(float(row["Current"]))))
    currents = []
    for x, y in points:
        strap = segments.get(round(x, 3))
        if not strap:
            fail(f"{path}: no TopMetal1 segment at x {x}")
        node = min({end for low, high, _ in strap for end in (low, high)}, key=lambda end: abs(end - y))
        currents.append((sum(amps for low, high, amps in strap if node in (low, high)), x, y))
    return max(currents)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the run")
    parser.add_argument("--points", required=True, help="the feed points that the run was given")
    parser.add_argument("--max-pct", type=float, required=True, help="the block's share of the supply, percent")
    parser.add_argument("--via-ohms", type=float, default=0.44, help="the chip's TopVia2 array at each crossing")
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
            expected[found.group(1)] = [(float(x), float(y)) for x, y in
                                        re.findall(r'\["\w+", ([\d.]+), ([\d.]+)\]', found.group(2))]
    if not expected:
        fail(f"{args.points} holds no sources")
    notes = " ".join(checks["ir"].get("notes", []))
    for net, points in expected.items():
        if not re.search(rf"\b{net} at the {len(points)} points of power\.sources\b", notes):
            fail(f"the run does not say that {net} was fed at its {len(points)} points: {notes!r}")

    figures = checks["ir"].get("figures", {})
    drop = figures.get("ir_drop_pct", {}).get("value")
    volts = figures.get("ir_drop_mv", {}).get("value")
    if not isinstance(drop, (int, float)) or not isinstance(volts, (int, float)):
        fail("the run gives no ir_drop_pct or ir_drop_mv")
    for item in checks["ir"].get("items", []):
        print(f"  {item.get('name')}: {item.get('text')}")
    if drop > args.max_pct:
        fail(f"{drop:.3f}% ({volts:.2f} mV) is over the block's share of {args.max_pct}%")

    # The chip's via arrays lie outside the run's model: give the busiest feed point's current and their drop
    for net, points in expected.items():
        path = os.path.join(os.path.dirname(args.report), "ir", f"{net}.current.csv")
        amps, x, y = feed_currents(path, points)
        print(f"  {net}: busiest feed point ({x:g}, {y:g}) takes {amps * 1e3:.2f} mA, "
              f"{amps * args.via_ohms * 1e3:.2f} mV across {args.via_ohms} ohm of TopVia2 (outside the run's model)")
    print(f"PASS feed drop: {drop:.3f}% ({volts:.2f} mV), within the block's share of {args.max_pct}%")


if __name__ == "__main__":
    main()
