# Sign-off configuration of atrium_pm_compact, the derivative on a 3:2 outline at 60% utilization, built by the whole
# flow from the RTL of the third late change's copy
include = [
    "signoff/atrium_pm_compact.limits.toml",
    "signoff/atrium_pm.common.toml",
    "signoff/atrium_pm.kit_views.toml",
    "signoff/atrium_pm.decks.toml",
]
design = "build/eco3/src/design.json"
patience = 3

[files]
synth = "build/compact/synth/atrium_pm.v"
def = "build/compact/final/atrium_pm.def"
gds = "build/compact/final/atrium_pm.gds"
