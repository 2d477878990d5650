# The derivative's power and static drop with the chip's feed: sources where TopMetal2 straps cross the block's
# TopMetal1 straps, written by scripts/feed_points.py (make compact-feed)
include = [
    "signoff/atrium_pm_compact.limits.toml",
    "signoff/atrium_pm.common.toml",
    "signoff/atrium_pm.kit_views.toml",
    "signoff/atrium_pm.decks.toml",
    "$feed_points",
]
name = "atrium_pm_compact_feed"
design = "build/eco3/src/design.json"
patience = 3

[vars]
feed_points = "build/compact/feed/points_450.toml"

[files]
synth = "build/compact/synth/atrium_pm.v"
def = "build/compact/final/atrium_pm.def"
gds = "build/compact/final/atrium_pm.gds"
