#!/usr/bin/env python3
"""Writes a copy of a DEF without its SRAM macros, so that its utilization falls far below the target."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
text, removed = re.subn(r"^\s*- \S+ RM_IHPSG13_\S+ .*?;\s*$\n", "", text, flags=re.M | re.S)
if not removed:
    sys.exit("the DEF has no SRAM macros to remove")
open(target, "w").write(text)
