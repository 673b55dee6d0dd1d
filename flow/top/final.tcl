set_thread_count $::env(THREADS)
source flow/common/corners.tcl
source flow/top/settings.tcl
source flow/top/helpers.tcl
source flow/top/stages.tcl
read_macro_corner_libraries

read_db $::env(IN)
source flow/common/design.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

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

# ROUTING AND GRID CHECKS
drt::check_drc -output_file $::env(OUT)/drc.rpt
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT)/essence_bf.odb
write_def $::env(OUT)/essence_bf.def

# NETLIST
# Taps and fill carry no logic and are left out.
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $::env(OUT)/essence_bf.v

# TIMING
# The wires are read before the constraints, which take their reference register from the
# timed tree, and again after their port loads.
extract_from_def $::env(OUT)/essence_bf.def $::env(OUT)/essence_bf.spef [macro_lef_files]
read_spef $::env(OUT)/essence_bf.spef
set ::clock_tree_built 1
read_sdc constraints/essence_bf.flow.sdc
set_propagated_clock [all_clocks]
read_spef $::env(OUT)/essence_bf.spef
set report_dir $::env(OUT)
source flow/top/report.tcl
report_clock_levels $::env(OUT)/clock_levels.rpt
report_scan_enable $::env(OUT)/scan_enable.rpt
