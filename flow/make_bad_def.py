#!/usr/bin/env python3
"""Writes a copy of a placed DEF that breaks the floorplan: one SRAM mirrored and moved off the east edge, one ADC pin on
the east edge, one register file flop moved to the middle of the die."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
die_right = int(re.search(r"DIEAREA \( \S+ \S+ \) \( (\S+) \S+ \)", text).group(1))


def macro(match):
    x, y = int(match.group(2)), int(match.group(3))
    return f"{match.group(1)}( {x - 100000} {y} ) FN"


text, macros = re.subn(r"(- \S+u_capture_ram\S* RM_IHPSG13_1P\S+ \+ (?:FIXED|PLACED) )\( (\S+) (\S+) \) N", macro, text, count=1)
text, pins = re.subn(r"(- adc_data\[0\] .*?\+ (?:PLACED|FIXED) )\( \S+ (\S+) \)", lambda m: f"{m.group(1)}( {die_right} {m.group(2)} )",
                     text, count=1, flags=re.S)
text, registers = re.subn(r"(- \\?u_regs\.\S+ \S+ .*?\+ (?:PLACED|FIXED) )\( \S+ \S+ \)",
                         lambda m: f"{m.group(1)}( {die_right // 2} {die_right // 3} )", text, count=1, flags=re.S)
if macros != 1 or pins != 1 or registers != 1:
    sys.exit("the placed DEF has no capture SRAM, adc_data[0] pin or register file flop to break")
open(target, "w").write(text)
