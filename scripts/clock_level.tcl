source flow/common/setup.tcl
set_thread_count $::env(THREADS)
set out $::env(OUT)

# DESIGN
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(LEVEL_NETLIST)
link_design $::env(LEVEL_TOP)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LEVEL_SPEF)

# CLOCK ARRIVALS
# Each register's clock pin, rise arrival from the level's clk port, early and late.
report_clock_skew -clock clk > $out/clock_skew.rpt
report_clock_latency -clock clk > $out/clock_latency.rpt
set arrivals [open $out/clock_arrivals.txt w]
foreach pin [all_registers -clock clk -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts $arrivals "[get_full_name $pin] $master $early $late"
}
close $arrivals

set summary [open $out/summary.txt w]
puts $summary "corner $corner"
puts $summary "netlist $::env(LEVEL_NETLIST)"
puts $summary "spef $::env(LEVEL_SPEF)"
puts $summary "complete yes"
close $summary
