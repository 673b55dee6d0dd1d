source flow/common/corners.tcl
read_db $::env(IN)
source flow/common/design.tcl
source flow/tile/layers.tcl

# TIMING OF THE ROUTED TILE
# The routed wires are timed from the route stage's extraction; extracting in this session
# would drop the router's patches from the database. The constraints take their reference
# register from the timed tree, so the wires come first, and again after the port loads.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/bf_tile.flow.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set report_dir $::env(OUT)/before
source flow/tile/report.tcl

# REPAIR
# Only cells of failing paths change, and no cell moves for timing. Cells that kept their
# master are locked while the new and resized ones are legalized, so the router redoes the
# touched nets alone.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing_in_place -fewest_cells -unplaced -setup_margin 0 -hold_margin 8 -missed_only

set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental -congestion_report_file $::env(OUT)/congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $::env(OUT)/drc.rpt -verbose 1

write_db $::env(OUT)/bf_tile.odb
write_def $::env(OUT)/bf_tile.def

# TIMING AFTER THE ECO
extract_from_def $::env(OUT)/bf_tile.def $::env(OUT)/bf_tile.spef
read_spef $::env(OUT)/bf_tile.spef
set report_dir $::env(OUT)
source flow/tile/report.tcl
