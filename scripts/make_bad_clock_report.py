#!/usr/bin/env python3
"""Writes a copy of a clock report whose trees break the leaf limits: a reserved leaf with seven sinks, a net with nine."""
import sys

source, target = sys.argv[1:3]
lines = open(source).read().splitlines()
reserved = crowded = False
for index, line in enumerate(lines):
    fields = line.split("\t")
    if fields[0] != "net":
        continue
    if not reserved and int(fields[6]) > 0:
        fields[4] = "7"
        reserved = True
    elif not crowded and int(fields[6]) == 0:
        fields[4] = "9"
        crowded = True
    lines[index] = "\t".join(fields)
if not reserved or not crowded:
    sys.exit("the clock report has no reserved leaf or no other clock net to break")
open(target, "w").write("\n".join(lines) + "\n")
