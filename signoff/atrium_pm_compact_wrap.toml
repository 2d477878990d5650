# Sign-off configuration of atrium_pm_compact, the derivative at 60% utilization with the position wrap, on its patched copy
include = [
    "signoff/atrium_pm_compact.limits.toml",
    "signoff/atrium_pm.common.toml",
    "signoff/atrium_pm.kit_views.toml",
    "signoff/atrium_pm.decks.toml",
]
name = "atrium_pm_compact_wrap"
design = "build/wrap_eco3/src/design.json"
patience = 3

[files]
synth = "build/wrap_compact_rtl/synth/atrium_pm.v"
def = "build/wrap_compact/final/atrium_pm.def"
gds = "build/wrap_compact/final/atrium_pm.gds"

# The position wrap is a patch of the derivative's routed database: the clock tree, the pins and the outline stay as
# built, and it adds no flop.
[frozen]
start = "build/compact/final/atrium_pm.def"
keep = ["clock_tree", "pins", "pin_order", "outline"]
reason = "the position wrap is a layout patch of the derivative's routed database"

# A late change adds, moves and resizes 300 instances at most.
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved + cells_resized"
max = 300
