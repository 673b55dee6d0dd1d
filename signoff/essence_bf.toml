include = "signoff/essence_bf.limits.toml"
design = "designs/essence_bf.json"

[files]
synth = "build/essence_bf/synth/essence_bf.v"
def = "build/essence_bf/place/essence_bf.def"

[[mode]]
name = "func"
sdc = ["constraints/essence_bf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/essence_bf.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "bf_tile"
lef = "build/bf_tile/views/bf_tile.lef"
lib = { slow = "build/bf_tile/views/bf_tile_SS.lib", typical = "build/bf_tile/views/bf_tile_TT.lib", fast = "build/bf_tile/views/bf_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties the scan outputs low"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and enter through two-flop synchronizers"
