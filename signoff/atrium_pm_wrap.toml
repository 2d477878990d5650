# Sign-off configuration of the base of atrium_pm with the position wrap, on its patched copy
include = [
    "signoff/atrium_pm.limits.toml",
    "signoff/atrium_pm.common.toml",
    "signoff/atrium_pm.kit_views.toml",
    "signoff/atrium_pm.decks.toml",
]
name = "atrium_pm_wrap"
design = "build/wrap_base/src/design.json"
patience = 3

[files]
synth = "build/wrap_base/synth/atrium_pm.v"
def = "build/wrap_base/final/atrium_pm.def"
gds = "build/wrap_base/final/atrium_pm.gds"

# The position wrap is a patch of the frozen base's routed database: the clock tree, the pins and the outline stay as
# built, and it adds no flop.
[frozen]
start = "build/final/atrium_pm.def"
keep = ["clock_tree", "pins", "pin_order", "outline"]
reason = "the position wrap is a layout patch of the frozen base's routed database"

# A late change adds, moves and resizes 300 instances at most.
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved + cells_resized"
max = 300
