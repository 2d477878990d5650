#!/usr/bin/env python3
"""Writes copies of a feed-point run's report.json that the drop check must reject: the drop over the share, the
drop check missing, and the run fed over the block's pins instead of the feed points."""
import copy
import json
import re
import sys

source, stem, share = sys.argv[1], sys.argv[2], float(sys.argv[3])
report = json.load(open(source))

over = copy.deepcopy(report)
over["checks"]["ir"]["figures"]["ir_drop_pct"]["value"] = share + 0.01
json.dump(over, open(f"{stem}_over.json", "w"))

missing = copy.deepcopy(report)
del missing["checks"]["ir"]
json.dump(missing, open(f"{stem}_missing.json", "w"))

pins = copy.deepcopy(report)
pins["checks"]["ir"]["notes"] = [re.sub(r"at the (\d+) points of power\.sources", r"over its \1 pin shapes on TopMetal1", note)
                                 for note in pins["checks"]["ir"]["notes"]]
if pins["checks"]["ir"]["notes"] == report["checks"]["ir"]["notes"]:
    sys.exit(f"{source}: no note on the feed points to change")
json.dump(pins, open(f"{stem}_pins.json", "w"))
