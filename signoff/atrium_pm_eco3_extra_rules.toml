# The kit's extra DRC rules on the newest revision's GDS, a run of its own (make eco3-extra-rules) on a copy of the
# final layout, so that the hour-long run reads files that no other stage rewrites
include = [
    "signoff/atrium_pm.limits.toml",
    "signoff/atrium_pm.common.toml",
    "signoff/atrium_pm.kit_views.toml",
]
name = "atrium_pm_eco3_extra_rules"
design = "build/eco3/src/design.json"
patience = 3

[files]
synth = "build/eco3/synth/atrium_pm.v"
def = "build/eco3/extra_rules/atrium_pm.def"
gds = "build/eco3/extra_rules/atrium_pm.gds"

[decks]
extra_rules = true
