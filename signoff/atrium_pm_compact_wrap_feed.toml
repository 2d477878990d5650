# The derivative's power and static drop with the position wrap and the chip's feed: sources where TopMetal2 straps
# cross the block's TopMetal1 straps, written by scripts/feed_points.py (make compact-feed)
include = [
    "signoff/atrium_pm_compact.limits.toml",
    "signoff/atrium_pm.common.toml",
    "signoff/atrium_pm.kit_views.toml",
    "signoff/atrium_pm.decks.toml",
    "$feed_points",
]
name = "atrium_pm_compact_wrap_feed"
design = "build/wrap_eco3/src/design.json"
patience = 3

[vars]
feed_points = "build/wrap_compact/feed/points_450.toml"

[files]
synth = "build/wrap_compact_rtl/synth/atrium_pm.v"
def = "build/wrap_compact/final/atrium_pm.def"
gds = "build/wrap_compact/final/atrium_pm.gds"
