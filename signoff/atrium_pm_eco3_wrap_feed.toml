# ECO 3's power and static drop with the position wrap and the chip's feed: sources where TopMetal2 straps cross
# the block's TopMetal1 straps, written by scripts/feed_points.py (make eco3-feed). ECO 3 draws the most power of the
# four revisions.
include = [
    "signoff/atrium_pm.limits.toml",
    "signoff/atrium_pm.common.toml",
    "signoff/atrium_pm.kit_views.toml",
    "signoff/atrium_pm.decks.toml",
    "$feed_points",
]
name = "atrium_pm_eco3_wrap_feed"
design = "build/wrap_eco3/src/design.json"
patience = 3

[vars]
feed_points = "build/wrap_eco3/feed/points_450.toml"

[files]
synth = "build/wrap_eco3/synth/atrium_pm.v"
def = "build/wrap_eco3/final/atrium_pm.def"
gds = "build/wrap_eco3/final/atrium_pm.gds"
