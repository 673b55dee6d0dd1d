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
# Slew and load limits first, on the routed wires. Then setup and hold, with no cell moved for
# timing and the test controls held at 0; setup aims 10 ps over, for what rerouting takes back,
# and hold eco_hold_margin over.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
foreach layer $pin_free_layers {
  set_global_routing_layer_adjustment $layer 0.0
}
# Drivers that the extraction puts near the slew limit are read before the global routes replace it.
set detoured [detoured_drivers $detour_slew]
global_route -start_incremental
set before [layout_snapshot]
buffer_drivers $detoured $slow_driver_buffer [file tail $::env(OUT)]_detour
repair_design
# The top keeps a third of its rows free, so the setup repair may spend area to close the last misses.
# It sizes but adds no buffers: where sizing left a few ends short, its buffering step put 2,000 buffers
# on the routed top, and rerouting their 7,900 nets cost over 100 ps. It also changes only a few cells at
# a time: a step that resized 3,226 cells for 4 ps in the second round rerouted 9,351 nets and left 12
# nets over the slew limit.
area_per_period 10
set_case_analysis 0 $test_controls
repair_timing_in_place -setup -unplaced -setup_margin 10 -skip_buffering -fewest_cells
# A small repeater with a slow edge on a late path takes the next size up of its kind, which the sizing
# repair above leaves alone: an INVx2 of the ring_in_valid tree took 41 ps at an 88 ps edge and left the ring
# input registers 1.3 ps short at sign-off.
set sized 0
foreach path [find_timing_paths -path_delay max -slack_max 10 -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) < $slow_repeater_slew} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(INV|BUF)x([123])(f?)_(.*)$} $master -> kind drive fast library]} continue
    set larger [[ord::get_db] findMaster ${kind}x4${fast}_$library]
    if {$larger eq "NULL" || [$inst isDoNotTouch]} continue
    $inst swapMaster $larger
    puts "slow repeater [$inst getName]: $master to [$larger getName]"
    incr sized
  }
}
puts "slow repeaters sized: $sized"
# A weak driver on a long wire gets a buffer beside it, where the repair prices one above its gain.
buffer_slow_drivers 10 $slow_driver_slew $slow_driver_buffer [file tail $::env(OUT)]_slow_driver
# The registers that the sample and ring input ports reach first get the larger margin as more hold
# uncertainty at their clock pins, for this repair only.
set port_clock_pins {}
set seen [dict create]
set nets [get_nets -quiet -of_objects [get_ports $eco_port_hold_ports]]
for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
  set next {}
  foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects $nets -filter "direction == input"]] {
    set name [get_full_name $cell]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    if {[get_property $cell is_sequential]} {
      lappend port_clock_pins {*}[get_pins -quiet $name/CLK]
    } else {
      lappend next {*}[get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction == output"]]
    }
  }
  set nets $next
}
puts "port-fed registers: [llength $port_clock_pins] clock pins"
set_clock_uncertainty -hold [expr {$hold_uncertainty + $eco_port_hold_margin - $eco_hold_margin}] $port_clock_pins
repair_timing_in_place -hold -unplaced -hold_margin $eco_hold_margin -missed_only
set_clock_uncertainty -hold $hold_uncertainty $port_clock_pins
unset_case_analysis $test_controls
# The last round gives a buffer beside it to each tile output that drives a port of the top over a
# long wire, after the repair, so that only those nets change.
if {[info exists ::env(FAR_TILE_OUTPUTS)] && $::env(FAR_TILE_OUTPUTS)} {
  buffer_tile_outputs [far_tile_port_drivers $far_tile_output_um] $far_tile_output_buffer [file tail $::env(OUT)]_tile_output
}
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
reroute_violations $::env(OUT)/drc_repair.rpt $::env(OUT)/drc_round

write_db $::env(OUT)/essence_bf.odb
write_def $::env(OUT)/essence_bf.def

# TIMING AFTER THE ECO
extract_from_def $::env(OUT)/essence_bf.def $::env(OUT)/essence_bf.spef [macro_lef_files]
read_spef $::env(OUT)/essence_bf.spef
set report_dir $::env(OUT)
source flow/top/report.tcl
