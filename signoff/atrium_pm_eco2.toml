# Sign-off configuration of the ECO2 revision of atrium_pm (the loop clamp and the lost-fringe flag), on its patched copy
include = [
    "signoff/atrium_pm.limits.toml",
    "signoff/atrium_pm.common.toml",
    "signoff/atrium_pm.kit_views.toml",
    "signoff/atrium_pm.decks.toml",
]
name = "atrium_pm_eco2"
design = "build/eco2/src/design.json"
patience = 3

[files]
synth = "build/eco2/synth/atrium_pm.v"
def = "build/eco2/final/atrium_pm.def"
gds = "build/eco2/final/atrium_pm.gds"

# The lost-fringe flag is a patch of the routed loop clamp: the clock tree, the pins and the outline stay as built,
# but for the three new flops, which join the leaves of the mismatch flops as sinks.
[frozen]
start = "build/eco1/final/atrium_pm.def"
keep = ["clock_tree", "pins", "pin_order", "outline"]
except = ["g_axis[0].u_axis.u_unwrap.lost_fringe$_DFF_PP0_", "g_axis[1].u_axis.u_unwrap.lost_fringe$_DFF_PP0_", "g_axis[2].u_axis.u_unwrap.lost_fringe$_DFF_PP0_"]
reason = "the lost-fringe flag is a layout patch of the loop clamp's routed database; its three flops are new sinks of the mismatch flops' clock leaves, which keep room for them"

# A late change adds, moves and resizes 300 instances at most.
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved + cells_resized"
max = 300
