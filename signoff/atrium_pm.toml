# Sign-off configuration of atrium_pm, the implementation's part
include = [
    "signoff/atrium_pm.limits.toml",
    "signoff/atrium_pm.common.toml",
    "signoff/atrium_pm.kit_views.toml",
    "signoff/atrium_pm.decks.toml",
]
design = "design.json"
patience = 3

[files]
synth = "build/synth/atrium_pm.v"
def = "build/final/atrium_pm.def"
gds = "build/final/atrium_pm.gds"
