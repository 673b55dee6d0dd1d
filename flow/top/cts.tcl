set_thread_count $::env(THREADS)
source flow/common/corners.tcl
source flow/top/settings.tcl
source flow/top/helpers.tcl
source flow/top/stages.tcl
read_macro_corner_libraries

read_db $::env(IN)
source flow/common/design.tcl
read_sdc constraints/essence_bf.flow.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# SRAM CLOCKS OFF THE TREE
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the
# registers, so their clock pins are cut off until the register tree stands.
set srams [lsort -command compare_names [instances_of $sram_master]]
foreach sram $srams {
  [$sram findITerm clk] disconnect
}

# CLOCK TREE
# Clock wires are estimated on M5, where the trunks run. The tiles' clock pins carry their own
# insertion delay in their views, so the tree reaches them that much earlier than the top's
# registers.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -max_skew $clock_max_skew
mend_gated_branches

# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own next to the nearest leaf buffer, fed from the net that feeds the
# nearest leaf buffer, so it is clocked about as late as the registers beside it.
foreach sram $srams {
  hang_on_leaf_level $sram clk $clock_buffer
}

# FORWARDED CLOCK
# axi_clk_out leaves through its port buffer, which is moved to the level of the leaf buffers of
# axi_clk, so that the pin switches about when the AXI4-Lite registers are clocked.
set port_buffer [port_driver axi_clk_out]
set divider_gate [$block findInst u_clock_divider.u_axi_clock_gate.u_cell]
hang_on_leaf_level $port_buffer A "" [[[$divider_gate findITerm GCLK] getNet] getName]
detailed_placement

# PORT BUDGETS FROM THE TREE
# With the tree built, the constraints count port delays from the registers' mean clock
# arrival, so the tree's wires are estimated before they are read again.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/essence_bf.flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_levels $::env(OUT)/clock_levels.rpt

# REPAIR
# The scan enable and test mode are held at 0 for setup and hold, as the functional mode holds
# them: free, their hold checks from a port with no delay would pad the whole enable tree, which
# no mode times. Scan inputs are timed either way, so shift paths get their hold cells too. Hold
# is repaired at both corners with 8 ps of margin for what flat timing and extraction may add,
# and a last setup pass wins back what the hold cells took.
set test_controls [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 $test_controls
optimization_effort high
repair_timing -setup -setup_margin 10
optimization_effort normal
repair_timing -hold -hold_margin 8
repair_timing -setup -setup_margin 10
unset_case_analysis $test_controls

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set report_dir $::env(OUT)
source flow/top/report.tcl
report_clock_levels $::env(OUT)/clock_levels.rpt

write_db $::env(OUT)/essence_bf.odb
write_def $::env(OUT)/essence_bf.def
