source flow/common/setup.tcl
set_thread_count $::env(THREADS)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(LEVEL_DEF)
source flow/common/design.tcl

# NETLIST AND PARASITICS
# Placement estimates stand in for extraction until the level is routed.
write_verilog $::env(OUT_NETLIST)
estimate_parasitics -placement -spef_file $::env(OUT_SPEF)
