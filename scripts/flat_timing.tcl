source flow/common/setup.tcl
set_thread_count $::env(THREADS)
set out $::env(OUT)
set tiles $::env(TILE_INSTANCES)

# DESIGN
# Both levels linked flat: the tile's netlist fills every tile instance of the top.
read_lef $platform/lef/fakeram_256x128.lef
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier essence_bf

# CONSTRAINTS
# Port budgets follow the clock tree once it is built.
set propagated [expr {$::env(CLOCKS) eq "propagated"}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(MODE_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# One file per level; the tile's is read once for every instance.
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}
report_parasitic_annotation > $out/annotation.rpt

# ENDPOINTS
report_checks -path_delay max -format end -group_path_count 10000000 > $out/endpoints_max.rpt
report_checks -path_delay min -format end -group_path_count 10000000 > $out/endpoints_min.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins fanout} > $out/hold.rpt

# PATHS ACROSS A TILE EDGE
set tile_ports [get_pins -of_objects [get_cells $tiles]]
report_checks -path_delay max -through $tile_ports -group_path_count 10 -fields {input_pins} > $out/crossing_max.rpt
report_checks -path_delay min -through $tile_ports -group_path_count 10 -fields {input_pins} > $out/crossing_min.rpt

# CLOCK ARRIVALS
# Each register's clock pin, rise arrival from the clk port, early and late.
if {$propagated} {
  report_clock_skew -clock clk > $out/clock_skew.rpt
  report_clock_latency -clock clk > $out/clock_latency.rpt
  set arrivals [open $out/clock_arrivals.txt w]
  foreach pin [all_registers -clock clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $arrivals "[get_full_name $pin] $master $early $late"
  }
  foreach tile $tiles {
    set pin [get_pins $tile/clk]
    puts $arrivals "$tile/clk port [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
  }
  close $arrivals
}

# SUMMARY
set summary [open $out/summary.txt w]
puts $summary "corner $corner"
puts $summary "mode_sdc $::env(MODE_SDC)"
puts $summary "clocks $::env(CLOCKS)"
puts $summary "tile_instances [llength [get_cells $tiles]]"
puts $summary "tile_ports [llength $tile_ports]"
puts $summary [format "setup_wns_ps %.2f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps %.2f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps %.2f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "hold_tns_ps %.2f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $summary "complete yes"
close $summary
