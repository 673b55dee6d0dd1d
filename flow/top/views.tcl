source flow/common/setup.tcl
source flow/top/settings.tcl
source flow/top/helpers.tcl
source tools/view_hooks.tcl
read_macro_libraries

read_db $::env(IN)
source flow/common/design.tcl

# TIMING VIEW
# One corner is loaded, the tile's view of the same corner, and the constraints have no port
# drivers. Each input of a gate is timed on its own (tools/view_hooks.tcl). Wires are the final
# top's extraction, read before the constraints and again after their port loads.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
time_gate_inputs_apart
write_timing_model -library_name essence_bf_$corner -cell_name essence_bf $::env(OUT)/essence_bf.$corner.lib

# ABSTRACT
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/essence_bf.lef
}
