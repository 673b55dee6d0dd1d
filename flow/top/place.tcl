set_thread_count $::env(THREADS)
source flow/common/setup.tcl
source flow/top/settings.tcl
source flow/top/helpers.tcl
read_macro_libraries

read_db $::env(IN)
source flow/common/design.tcl
read_sdc constraints/essence_bf.flow.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
# Timing weights the nets, but the netlist is left alone until the repair below: buffers added while cells still
# move crowded the band and strung long chains on the port paths.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
adopt_into_fences
write_db $::env(OUT)/essence_bf_global.odb

# PORT BUFFERS AND REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
adopt_into_fences

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING AND UTILIZATION
# Clocks are ideal until the tree is built.
estimate_parasitics -placement
source flow/common/reports.tcl

set block [ord::get_db_block]
set free_area [free_core_area]
set summary [open $::env(OUT)/summary.rpt a]
puts $summary [format "top utilization %6.1f %% of %.1f um2 free" \
  [expr {100.0 * [standard_cell_area] / $free_area}] [expr {$free_area / pow([$block getDbUnitsPerMicron], 2)}]]

# The flow's constraints leave scan_en and test_mode free, so their fan-out is timed at the functional clock.
# Holding them as the functional mode does shows the slack of the functional paths alone.
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts $summary [format "func setup wns %8.1f ps (scan_en and test_mode held at 0)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "func setup tns %8.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $::env(OUT)/setup_func.rpt
close $summary

write_db $::env(OUT)/essence_bf.odb
write_def $::env(OUT)/essence_bf.def
