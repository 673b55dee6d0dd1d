set_thread_count $::env(THREADS)
source flow/common/corners.tcl
source flow/top/settings.tcl
source flow/top/helpers.tcl
source flow/top/stages.tcl
read_macro_corner_libraries

read_db $::env(IN)
source flow/common/design.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The constraints take their reference register from the timed tree, so its wires come first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/essence_bf.flow.sdc
set_propagated_clock [all_clocks]
set test_controls [get_ports {scan_en test_mode}]

# GLOBAL ROUTE
# A tenth of each layer's tracks is held back for the detailed router, but on M6, which reaches no
# cell pin. Over the tiles only M7 is free, and it runs north to south. The route may end with
# overflow in a few crowded gcells, which the detailed router clears; the congestion report lists
# them, and the flow check fails on it.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
foreach layer $pin_free_layers {
  set_global_routing_layer_adjustment $layer 0.0
}
global_route -allow_congestion -congestion_report_file $::env(OUT)/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# Slew and load limits keep a fifth in hand, as the extracted wires of long nets came out slower
# than their global routes. As behind the clock tree, the test controls are held at 0 for timing.
# Only cells of failing paths change and no cell moves for timing: a repair that resizes the
# whole die leaves global routing too much to redo. Hold is padded only at ends that miss the
# margin: left to keep slack in hand at the others, the repair put 2,071 hold buffers on 105 ends
# that missed, most of them on column adder inputs that met it. Cells that kept their master are
# locked while the new and resized ones are legalized, and the whole die is routed again.
estimate_parasitics -global_routing
set report_dir $::env(OUT)/global_before
source flow/top/report.tcl
set masters [master_snapshot]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $test_controls
repair_timing_in_place -setup -setup_margin 20 -fewest_cells
repair_timing_in_place -hold -hold_margin 8 -missed_only
unset_case_analysis $test_controls
legalize_changed $masters
global_route -allow_congestion -congestion_report_file $::env(OUT)/congestion_repair.rpt -verbose
# A route without overflow may write no report: an empty one then says so to the flow check.
if {![file exists $::env(OUT)/congestion_repair.rpt]} {
  close [open $::env(OUT)/congestion_repair.rpt w]
}
estimate_parasitics -global_routing
set report_dir $::env(OUT)/global
source flow/top/report.tcl

# DETAILED ROUTE
detailed_route -output_drc $::env(OUT)/drc.rpt -verbose 1

# LAST ROUTER VIOLATIONS
reroute_violations $::env(OUT)/drc.rpt $::env(OUT)/drc_round

# The database is written before extraction, which drops the router's patches.
write_db $::env(OUT)/essence_bf.odb
write_def $::env(OUT)/essence_bf.def

# TIMING ON EXTRACTED WIRES
# Where extraction fails, the stage ends with its database, no parasitics and a summary that says
# so, so that the flow check reports the stage as failed, not as timed.
set report_dir $::env(OUT)
if {[catch {extract_from_def $::env(OUT)/essence_bf.def $::env(OUT)/essence_bf.spef [macro_lef_files]} message]} {
  set summary [open $::env(OUT)/summary.rpt w]
  puts $summary "extraction failed: $message"
  puts $summary "no timing on extracted wires"
  close $summary
} else {
  read_spef $::env(OUT)/essence_bf.spef
  source flow/top/report.tcl
}
