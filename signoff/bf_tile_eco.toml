include = "signoff/bf_tile_eco.limits.toml"
design = "designs/bf_tile_eco.json"

# The tile's RTL is unchanged by the ECO, so its released synthesis is the one to prove against.
[files]
synth = "build/bf_tile/synth/bf_tile.v"
def = "build/eco/bf_tile/final/bf_tile.def"
gds = "build/eco/bf_tile/final/bf_tile.gds"

# Release 1.4's routed tile is the start. Only spare-cell groups are added in free sites.
[frozen]
start = "build/bf_tile/final/bf_tile.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the spare cells are new, unclocked and unconnected at their outputs"

# Power is taken over the workload's stream of channels, from the edge that loads the first valid
# ring output to the end of the last: 1,536 cycles, 99.3% of them with a valid sample. make
# power-window derives it from the bench's run and checks it.
[power]
from_ns = 2243.631
to_ns = 3332.655

[[mode]]
name = "func"
sdc = ["constraints/bf_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bf_tile.shift.sdc"]

# Port budgets of the tile, from its constraints: a lane, read reply or scan input arrives
# 155 ps after the mean clock arrival, the row reset 400 ps, and every output leaves the
# receiver 538 ps.
[[timing.port]]
name = "lane_in_*"
input_ns = [0.0, 0.155]

[[timing.port]]
name = "read_in_*"
input_ns = [0.0, 0.155]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.155]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.400]

[[timing.port]]
name = "lane_out_*"
output_ns = [0.0, 0.538]

[[timing.port]]
name = "read_out_*"
output_ns = [0.0, 0.538]

[[timing.port]]
name = "prod_*"
output_ns = [0.0, 0.538]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.538]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The top leaves the last column's lane and reply outputs open, so they are checked at the tile's
# own pins.
[[extra_bench]]
top = "bf_tile_lane_tb"
files = ["build/eco/src/tb/bf_tile_lane_tb.sv"]
plusargs = ["+seed=1"]

# The bench is the top's, which holds the ring buffer's memories.
[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties the scan outputs low"
