include = "signoff/essence_bf_eco.limits.toml"
design = "designs/essence_bf_eco.json"
# Eight tiles and six SRAMs around 28,000 own cells: every tool gets three times its time.
patience = 3

# files.synth is the patched RTL's synthesis; the layout is release 1.4's with the ECO on it.
[files]
synth = "build/eco/essence_bf/synth/essence_bf.v"
def = "build/eco/essence_bf/final/essence_bf.def"
gds = "build/eco/essence_bf/final/essence_bf.gds"

# Release 1.4's routed top is the start. The change's cells are added in free sites and no released
# cell moves. The change's 14 registers join the clock leaves of the registers beside them, so the
# clock tree keeps its cells and places and gains only those sinks. logic and netlist are left out:
# the read-data register's bit 3 and each register after a new one in its scan chain get new inputs.
[frozen]
start = "build/essence_bf/final/essence_bf.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ring_output.overflow_flag*", "u_ring_output.saturation_event*", "u_control_pipe.saturated_stage*",
  "u_register_port.saturated*", "spare_*"]
reason = "the change's registers are new sinks of the clock tree; the spare flops are new cells whose clock pins are tied low, which the clock-tree comparison counts as sinks"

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
