#!/usr/bin/env python3
"""Writes a copy of a routed DEF without the fill cells within 50 um of the reference loop's phase and integrator
registers, a layout that the spare site check must fail."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
registers = [(int(x), int(y)) for x, y in
             re.findall(r"^\s*- u_ref\.u_nco\.(?:phase|integ)\\\[\d+\\\]\S* \S+ .*?\( (\d+) (\d+) \)", text, re.M)]
if len(registers) != 64:
    sys.exit(f"found {len(registers)} of the reference loop's 64 phase and integrator registers in {source}")
reach = 50 * 1000
lx = min(x for x, y in registers) - reach
ly = min(y for x, y in registers) - reach
ux = max(x for x, y in registers) + reach
uy = max(y for x, y in registers) + reach

kept, dropped = [], 0
for line in text.split("\n"):
    fill = re.match(r"^\s*- \S+ sg13g2_fill_\d+ .*?\( (\d+) (\d+) \)", line)
    if fill and lx <= int(fill.group(1)) <= ux and ly <= int(fill.group(2)) <= uy:
        dropped += 1
        continue
    kept.append(line)
text = "\n".join(kept)
count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count - dropped} ;", text, count=1, flags=re.M)
open(target, "w").write(text)
print(f"{target}: {dropped} fill cells taken out near the reference loop")
