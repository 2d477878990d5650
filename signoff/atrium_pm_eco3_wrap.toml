# Sign-off configuration of the ECO3 revision of atrium_pm (the step path checks) with the position wrap, on its patched copy
include = [
    "signoff/atrium_pm.limits.toml",
    "signoff/atrium_pm.common.toml",
    "signoff/atrium_pm.kit_views.toml",
    "signoff/atrium_pm.decks.toml",
]
name = "atrium_pm_eco3_wrap"
design = "build/wrap_eco3/src/design.json"
patience = 3

[files]
synth = "build/wrap_eco3/synth/atrium_pm.v"
def = "build/wrap_eco3/final/atrium_pm.def"
gds = "build/wrap_eco3/final/atrium_pm.gds"

# The position wrap is a patch of the step path revision's routed database: the clock tree, the pins and the outline stay as
# built, and it adds no flop.
[frozen]
start = "build/eco3/final/atrium_pm.def"
keep = ["clock_tree", "pins", "pin_order", "outline"]
reason = "the position wrap is a layout patch of the step path revision's routed database"

# A late change adds, moves and resizes 300 instances at most.
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved + cells_resized"
max = 300
