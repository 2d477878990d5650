# The kit's extra DRC rules on the derivative's GDS, a run of its own (make compact-extra-rules) on a copy of the
# final layout, so that the hours-long run reads files that no other stage rewrites
include = [
    "signoff/atrium_pm_compact.limits.toml",
    "signoff/atrium_pm.common.toml",
    "signoff/atrium_pm.kit_views.toml",
]
name = "atrium_pm_compact_extra_rules"
design = "build/eco3/src/design.json"
patience = 3

[files]
synth = "build/compact/synth/atrium_pm.v"
def = "build/compact/extra_rules/atrium_pm.def"
gds = "build/compact/extra_rules/atrium_pm.gds"

[decks]
extra_rules = true
