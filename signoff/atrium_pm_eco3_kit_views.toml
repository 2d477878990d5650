# ECO 3 timed with the kit's own cell views (make kit-views-timing)
include = ["signoff/atrium_pm.limits.toml", "signoff/atrium_pm.common.toml", "signoff/atrium_pm.decks.toml", "signoff/atrium_pm.kit_views.toml"]
name = "atrium_pm_eco3_kit_views"
design = "build/eco3/src/design.json"
patience = 3

[files]
synth = "build/eco3/synth/atrium_pm.v"
def = "build/eco3/final/atrium_pm.def"
gds = "build/eco3/final/atrium_pm.gds"
