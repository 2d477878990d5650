# The derivative timed with the kit's own cell views (make kit-views-timing)
include = ["signoff/atrium_pm_compact.limits.toml", "signoff/atrium_pm.common.toml", "signoff/atrium_pm.decks.toml", "signoff/atrium_pm.kit_views.toml"]
name = "atrium_pm_compact_kit_views"
design = "build/eco3/src/design.json"
patience = 3

[files]
synth = "build/compact/synth/atrium_pm.v"
def = "build/compact/final/atrium_pm.def"
gds = "build/compact/final/atrium_pm.gds"
