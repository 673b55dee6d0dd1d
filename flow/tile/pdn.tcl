# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# GRID
# Rails on M1 and M2, upright straps on M5, level straps on M6. The M6 straps are the tile's
# supply pins, where the top's grid comes down from M8 and M9 through M7.
define_pdn_grid -name tile -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
# The M5 pairs stop 1 um short of the east edge, as they start 1.2 um from the west one: the
# via stacks under a pair at the edge leave the router no room to reach the east M4 pins.
set die [[ord::get_db_block] getDieArea]
set die_width [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set strap_pairs [expr {int(floor(($die_width - 1.0 - 1.2 - 0.312) / 5.4)) + 1}]
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2 -number_of_straps $strap_pairs
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen
