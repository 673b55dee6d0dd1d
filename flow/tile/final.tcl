source flow/common/corners.tcl
read_db $::env(IN)
source flow/common/design.tcl
source flow/tile/layers.tcl

# FILL
# Every gap in the rows takes a decap or filler cell, as the kit's DRC deck expects. Each
# threshold flavour has its own, so that a gap takes the implant of its neighbours.
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement

# ROUTING CHECK
drt::check_drc -output_file $::env(OUT)/drc.rpt

write_db $::env(OUT)/bf_tile.odb
write_def $::env(OUT)/bf_tile.def

# NETLIST
# Taps and fill carry no logic and are left out.
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_R {*}$fill_cells] $::env(OUT)/bf_tile.v

# TIMING
# The wires are read before the constraints, which take their reference register from the
# timed tree, and again after their port loads.
extract_from_def $::env(OUT)/bf_tile.def $::env(OUT)/bf_tile.spef
read_spef $::env(OUT)/bf_tile.spef
set ::clock_tree_built 1
read_sdc constraints/bf_tile.flow.sdc
set_propagated_clock [all_clocks]
read_spef $::env(OUT)/bf_tile.spef
set report_dir $::env(OUT)
source flow/tile/report.tcl

# LOADS OF THE SAMPLE REGISTERS
source flow/common/register_loads.tcl
report_register_loads {sample_i_weight* sample_q_weight*} $::env(OUT)/loads.rpt
