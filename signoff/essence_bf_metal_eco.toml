include = "signoff/essence_bf_metal_eco.limits.toml"
design = "designs/essence_bf_metal_eco.json"
# Eight tiles and six SRAMs around 28,000 own cells: every tool gets three times its time.
patience = 3

# files.synth is the synthesis of the RTL with the mask; the layout is release 1.5's with the
# metal-only change on it.
[files]
synth = "build/metal_eco/essence_bf/synth/essence_bf.v"
def = "build/metal_eco/essence_bf/final/essence_bf.def"
gds = "build/metal_eco/essence_bf/final/essence_bf.gds"

# Release 1.5's routed top is the start. The change is made in the metal and via layers alone: every
# cell, fill included, keeps its master and place, and the mask's register and gates are spare cells
# of group 01, the AXI4-Lite reset's gates spare cells of group 00. Only the nets that the change
# connects are routed again, which touches M1 to M7; the supply layers M8 and M9 and the vias V7 and
# V8 keep every shape. The mask gives three registers a new next state: the status bit (its set term
# is gated by the mask), the read-data register's bit 2 (it reads the mask back) and the feeder
# register after the mask register in its scan chain (its scan input). The AXI4-Lite slave now
# restarts from the reset synchronizer's output, which changes the next state of its registers and
# the readies, and its response valids at the pins are gated by that output. The netlist is left
# out, because the change rewires released pins.
[frozen]
start = "build/eco/essence_bf/final/essence_bf.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers", "logic"]
layers = ["M8", "M9", "V7", "V8"]
except = ["u_register_port.saturated*", "u_register_port.acknowledge_read_data[2]*", "u_feeder.lane_i[39]*", "spare_01_sdf_0",
  "u_axi_lite_slave.*", "s_axi_awready", "s_axi_wready", "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid"]
reason = "saturated: its set term is gated by the mask; acknowledge_read_data[2]: it reads the mask back at control bit 2; lane_i[39]: its scan input now comes from the mask register, which is stitched after lane_q[38] on the same clock leaf; spare_01_sdf_0: the mask register, a spare flop now clocked from the leaf of upstream_enable. The eight spare gates that build the mask's load and reset, the set gate and the read-back term keep their masters and places and are not registers, so the comparison counts no change at them; u_axi_lite_slave.*: every register of the slave restarts from the AXI4-Lite reset synchronizer's output, one edge before its reset register, and the readies and the request fields behind them follow; s_axi_awready, s_axi_wready, s_axi_arready: 0 from that output on; s_axi_bvalid, s_axi_rvalid: the response valid registers gated by that output, as the AXI4-Lite reset rule asks. The five spare gates of group 00 that build the restart and the gated valids are not registers either"

[power]
from_ns = 2243.631
to_ns = 3332.655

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
# The top's copy of the abstract, with the obstructions held to the tile's outline (flow/top.mk).
lef = "build/eco/essence_bf/views/bf_tile.lef"
lib = { slow = "build/eco/bf_tile/views/bf_tile.ss.lib", typical = "build/eco/bf_tile/views/bf_tile.tt.lib", fast = "build/eco/bf_tile/views/bf_tile.ff.lib" }
gds = "build/eco/bf_tile/final/bf_tile.gds"
report = "build/signoff/bf_tile_eco/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout through the top's flops and the tiles, where the RTL ties the scan outputs and the tiles' scan inputs low; with scan_en low a tile reads no scan input, as its own sign-off compares it"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "registers are 32-bit words on word addresses, so the byte address bits are not decoded, and every access is served whatever its protection type"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and enter through two-flop synchronizers"

# In scan shift the functional ports keep their functional budgets, as the shift constraints
# write them.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.285]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.710]
output_ns = [0.0, 0.710]

# The scan ports take the budgets of the sample input and the ring output in both modes, as the
# constraints give them.
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.285]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.320]
