source flow/common/corners.tcl
read_db $::env(IN)
source flow/common/design.tcl
source flow/tile/layers.tcl

# The constraints take their reference register from the timed tree, so its wires come first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/bf_tile.flow.sdc
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# A quarter of each layer's tracks is held back for the detailed router, as the platform's
# own setting does. The route must end without overflow.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $::env(OUT)/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# Hold as at the clock tree, at the ends that miss the margin only.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_hold_missed 8
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(OUT)/congestion_repair.rpt
estimate_parasitics -global_routing
set report_dir $::env(OUT)/global
source flow/tile/report.tcl

# DETAILED ROUTE
detailed_route -output_drc $::env(OUT)/drc.rpt -verbose 1

# The database is written before extraction, which drops the router's patches.
write_db $::env(OUT)/bf_tile.odb
write_def $::env(OUT)/bf_tile.def

# TIMING ON EXTRACTED WIRES
extract_from_def $::env(OUT)/bf_tile.def $::env(OUT)/bf_tile.spef
read_spef $::env(OUT)/bf_tile.spef
set report_dir $::env(OUT)
source flow/tile/report.tcl
