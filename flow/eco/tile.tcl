source flow/common/corners.tcl
read_db $::env(IN)
source flow/common/design.tcl
source flow/tile/layers.tcl
source flow/eco/spares.tcl

# TIMING OF THE RELEASED TILE
# The router weighs slack when it moves wires to make way, so the released extraction and the
# constraints are loaded as at the release's ECO stage.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/bf_tile.flow.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# SPARE GROUPS
# Fifteen groups, one for each bin of 18 x 19 um, keep every cell within 25 um of a whole group.
# The released global route's tightest place, at (6.8, 85.5) to (9.1, 87.8) um, is kept free of
# them with a margin of 2 um.
remove_fillers
global_route -start_incremental
add_spare_groups -pitch {18 19} -bound 25 -avoid {{4.8 83.5 11.1 89.8}} -report $::env(OUT)/spares.rpt
check_placement
global_route -end_incremental -congestion_report_file $::env(OUT)/congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $::env(OUT)/drc.rpt -verbose 1

write_db $::env(OUT)/bf_tile.odb
write_def $::env(OUT)/bf_tile.def
