set_thread_count $::env(THREADS)
source flow/common/corners.tcl
source flow/top/settings.tcl
source flow/top/helpers.tcl
source flow/top/stages.tcl
read_macro_corner_libraries

read_db $::env(IN)
source flow/common/design.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set test_controls [get_ports {scan_en test_mode}]

# Signal nets named at the markers of a router report.
proc violation_nets {path} {
  set block [ord::get_db_block]
  set nets [dict create]
  if {![file exists $path]} {
    return {}
  }
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $name $net
      }
    }
  }
  close $file
  return [dict values $nets]
}

# TIMING OF THE ROUTED TOP
# The routed wires are timed from the route stage's extraction; extracting in this session would
# drop the router's patches from the database. The constraints take their reference register
# from the timed tree, so the wires come first, and again after the port loads.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/essence_bf.flow.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set report_dir $::env(OUT)/before
source flow/top/report.tcl

# REPAIR
# Slew and load limits first, on the routed wires. Then only cells of failing paths change, and
# no cell moves for timing, with the test controls held at 0.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental
set before [layout_snapshot]
repair_design
set_case_analysis 0 $test_controls
repair_timing_in_place -setup -fewest_cells -unplaced -setup_margin 0
repair_timing_in_place -hold -unplaced -hold_margin 8 -missed_only
unset_case_analysis $test_controls
legalize_changed [snapshot_masters $before]

# ROUTE THE CHANGES
# Only nets of new, resized or moved cells lose their wires. Routing the whole die again from new
# global routes gave one adder net a detour and cost 183 ps.
set touched [touched_nets $before]
puts "eco: [llength $touched] nets to route again"
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(OUT)/congestion.rpt
detailed_route -output_drc $::env(OUT)/drc_repair.rpt -verbose 1

# LAST ROUTER VIOLATIONS
# The nets named at each marker that is left lose their wires and are routed again, a few rounds
# at most.
for {set round 1} {$round <= 3} {incr round} {
  set nets [violation_nets $::env(OUT)/drc_[expr {$round == 1 ? "repair" : "round[expr {$round - 1}]"}].rpt]
  if {[llength $nets] == 0} break
  puts "eco: round $round reroutes [llength $nets] nets"
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(OUT)/drc_round$round.rpt -verbose 1
}

write_db $::env(OUT)/essence_bf.odb
write_def $::env(OUT)/essence_bf.def

# TIMING AFTER THE ECO
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)/essence_bf.spef
read_spef $::env(OUT)/essence_bf.spef
set report_dir $::env(OUT)
source flow/top/report.tcl
