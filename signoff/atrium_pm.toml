# Sign-off configuration of atrium_pm, the implementation's part
include = "signoff/atrium_pm.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/atrium_pm.v"
def = "build/place/place.def"

[[mode]]
name = "func"
sdc = ["constraints/atrium_pm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atrium_pm.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"
