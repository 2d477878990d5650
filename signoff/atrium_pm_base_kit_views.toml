# The base timed with the kit's own cell views (make kit-views-timing)
include = ["signoff/atrium_pm.limits.toml", "signoff/atrium_pm.common.toml", "signoff/atrium_pm.decks.toml", "signoff/atrium_pm.kit_views.toml"]
name = "atrium_pm_kit_views"
design = "design.json"
patience = 3

[files]
synth = "build/synth/atrium_pm.v"
def = "build/final/atrium_pm.def"
gds = "build/final/atrium_pm.gds"
