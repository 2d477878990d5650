# Sign-off configuration of the ECO3 revision of atrium_pm (the step path joins the duplicate-and-compare), on its
# patched copy
include = [
    "signoff/atrium_pm.limits.toml",
    "signoff/atrium_pm.common.toml",
    "signoff/atrium_pm.kit_views.toml",
    "signoff/atrium_pm.decks.toml",
]
name = "atrium_pm_eco3"
design = "build/eco3/src/design.json"
patience = 3

[files]
synth = "build/eco3/synth/atrium_pm.v"
def = "build/eco3/final/atrium_pm.def"
gds = "build/eco3/final/atrium_pm.gds"

# The step path checks are a patch of the routed lost-fringe revision: the clock tree, the pins and the outline stay
# as built, but for the 21 new flops, which join existing leaves of the ungated core clock beside the registers
# that they check.
[frozen]
start = "build/eco2/final/atrium_pm.def"
keep = ["clock_tree", "pins", "pin_order", "outline"]
except = [
  "g_axis[0].u_axis.u_unwrap.rel_prev_parity$_DFF_PP0_",
  "g_axis[0].u_axis.u_unwrap.step_parity$_DFF_PP0_",
  "g_axis[0].u_axis.u_unwrap.rel_top_twin$_DFF_PP0_",
  "g_axis[0].u_axis.pm_top_twin$_DFF_PP0_",
  "g_axis[0].u_axis.pr_top_twin$_DFF_PP0_",
  "g_axis[0].u_axis.u_unwrap.check_history[0]$_DFF_PP0_",
  "g_axis[0].u_axis.u_unwrap.check_history[1]$_DFF_PP0_",
  "g_axis[1].u_axis.u_unwrap.rel_prev_parity$_DFF_PP0_",
  "g_axis[1].u_axis.u_unwrap.step_parity$_DFF_PP0_",
  "g_axis[1].u_axis.u_unwrap.rel_top_twin$_DFF_PP0_",
  "g_axis[1].u_axis.pm_top_twin$_DFF_PP0_",
  "g_axis[1].u_axis.pr_top_twin$_DFF_PP0_",
  "g_axis[1].u_axis.u_unwrap.check_history[0]$_DFF_PP0_",
  "g_axis[1].u_axis.u_unwrap.check_history[1]$_DFF_PP0_",
  "g_axis[2].u_axis.u_unwrap.rel_prev_parity$_DFF_PP0_",
  "g_axis[2].u_axis.u_unwrap.step_parity$_DFF_PP0_",
  "g_axis[2].u_axis.u_unwrap.rel_top_twin$_DFF_PP0_",
  "g_axis[2].u_axis.pm_top_twin$_DFF_PP0_",
  "g_axis[2].u_axis.pr_top_twin$_DFF_PP0_",
  "g_axis[2].u_axis.u_unwrap.check_history[0]$_DFF_PP0_",
  "g_axis[2].u_axis.u_unwrap.check_history[1]$_DFF_PP0_"
]
reason = "the step path checks are a layout patch of the lost-fringe revision's routed database; their 21 flops are new sinks of existing leaves of the ungated core clock, beside the flops that they check"

# A late change adds, moves and resizes 300 instances at most.
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved + cells_resized"
max = 300
