source flow/common/setup.tcl
read_db $::env(IN)
source flow/common/design.tcl
source flow/tile/layers.tcl

# TIMING VIEW
# One corner is loaded, and the constraints have no port drivers: the model would otherwise
# count the clock port's driver into every arc. Wires are the routed tile's extraction, read
# before the constraints and again after their port loads.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
write_timing_model -library_name bf_tile_$corner -cell_name bf_tile $::env(OUT)/bf_tile.$corner.lib

# ABSTRACT
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/bf_tile.lef
}
