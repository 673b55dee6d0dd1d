include = "signoff/bf_tile.limits.toml"
design = "designs/bf_tile.json"

[files]
synth = "build/bf_tile/synth/bf_tile.v"
def = "build/bf_tile/place/bf_tile.def"

[[mode]]
name = "func"
sdc = ["constraints/bf_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bf_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties the scan outputs low"
