# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 have no resistance in the platform's RC set, which stops the grid analysis.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# CORE GRID
# Rails on M1 and M2, M5 straps with one pair centred in the west column, M8 straps with one pair centred in the mid
# channel, and M9 on top as the pins. Offsets count from the core's lower left corner. Vias from M5 up to M9 need a
# wider cut pitch than pdngen picks, or the V6 to V8 spacing rules fail.
set core [$block getCoreArea]
set m5_pair [expr {2 * [dict get $m5_strap width] + [dict get $m5_strap spacing]}]
set m5_offset [expr {[micron $west_width] / 2 - $m5_pair / 2}]
set m8_pair [expr {2 * [dict get $m8_strap width] + [dict get $m8_strap spacing]}]
set m8_offset [expr {fmod([micron [expr {($channel_bottom + $channel_top) / 2 - [$core yMin]}]] - $m8_pair / 2, [dict get $m8_strap pitch])}]
# The lowest strap may not reach over the south strip, where its vias down to M5 would block the
# tiles' south pins: the mesh moves up until that strap clears the tile row by 0.2 um. Offsets are
# those of a strap's centre line.
set south_clearance [expr {[micron [expr {$south_y - [$core yMin]}]] + [dict get $m8_strap width] / 2 + 0.2}]
if {$m8_offset < $south_clearance} {
  set m8_offset $south_clearance
}
set m9_offset [expr {[dict get $m9_strap pitch] / 4}]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width_um -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width_um -followpins
add_pdn_stripe -grid top -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
  -pitch [dict get $m5_strap pitch] -offset $m5_offset
# The band's widening beside the tiles' east edge is 7 um wide, and the mesh's only M5 pair there stands at its
# east side, so the widening's cells drew their current up to 5 um along the M1 and M2 rails. One more pair near
# its west side takes that under 2 um.
set widening_offset [expr {[micron [expr {$tiles_end - [$core xMin]}]] + $widening_strap_gap_um}]
add_pdn_stripe -grid top -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
  -pitch [dict get $m5_strap pitch] -offset $widening_offset -number_of_straps 1
add_pdn_stripe -grid top -layer M8 -width [dict get $m8_strap width] -spacing [dict get $m8_strap spacing] \
  -pitch [dict get $m8_strap pitch] -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width [dict get $m9_strap width] -spacing [dict get $m9_strap spacing] \
  -pitch [dict get $m9_strap pitch] -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The M8 pair over the mid channel would take a full strap's height of M6 at every M5 strap with
# vias of twenty rows, and the channel's partial sums need those M6 tracks: four rows leave them free.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# BAND NORTH EDGE
# The band's top rows lie under the north SRAM row, 7 um of M5 strap above the mesh's last VSS strap in the
# band, as the next pair runs over the SRAMs. One more M8 pair runs half a pitch above that strap, over the
# band alone. An M8 obstruction over the rest of its span, held only while pdngen runs, keeps it there.
# Straps of 1.0 um and wider at this place were dropped by pdngen without a message.
set band_edge_index [expr {int(floor(([micron [expr {$sram_north_y - [$core yMin]}]] - $m8_offset) / [dict get $m8_strap pitch]))}]
set band_edge_offset [expr {$m8_offset + ($band_edge_index + 0.5) * [dict get $m8_strap pitch]}]
set band_edge_pair [expr {2 * [dict get $band_edge_strap width] + [dict get $band_edge_strap spacing]}]
set band_edge_bottom [expr {[$core yMin] + [um [expr {$band_edge_offset - [dict get $band_edge_strap width] / 2}]]}]
set band_edge_keepout [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M8] [[$block getDieArea] xMin] \
  $band_edge_bottom $band_x [expr {$band_edge_bottom + [um $band_edge_pair]}]]

define_pdn_grid -name band_edge -voltage_domains CORE
add_pdn_stripe -grid band_edge -layer M8 -width [dict get $band_edge_strap width] \
  -spacing [dict get $band_edge_strap spacing] -pitch [dict get $m8_strap pitch] -offset $band_edge_offset -number_of_straps 1
add_pdn_connect -grid band_edge -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid band_edge -layers {M8 M9} -cut_pitch 0.114

# SOUTH STRIP
# The mesh keeps off the south strip, and only a thin M8 strap of VDD fits there, so the strip's VSS
# rails were fed only where straps pass between the tiles, up to 56 um apart, under the top's clock
# buffers. Three M4 VSS straps of one track each run along the strip and join its VSS stubs of M5 to
# those straps. Wider M4 breaks the wide-metal spacing to the rails' via pads, and an M8 strap for VSS
# there, with a via stack at every stub, made the scan nets into the south tiles detour by some 170 um.
define_pdn_grid -name strip_feed -voltage_domains CORE
add_pdn_stripe -grid strip_feed -layer M4 -width [dict get $strip_feed_strap width] -nets VSS \
  -pitch [dict get $strip_feed_strap pitch] -offset [dict get $strip_feed_strap offset] -number_of_straps 3
add_pdn_connect -grid strip_feed -layers {M4 M5}

# TILES
# The tile's supply pins are M6 straps: M7 straps over the tile join them to the M8 mesh.
define_pdn_grid -name tiles -macro -cells $tile_master -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid tiles -layer M7 -width [dict get $m7_strap width] -spacing [dict get $m7_strap spacing] \
  -pitch [dict get $m7_strap pitch] -offset [expr {[dict get $m7_strap pitch] / 2}]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch 0.078

# SRAMS
# The SRAM's supply pins are M4 straps across its width: M5 straps over the SRAM join them to the M8 mesh.
# The first pair stands sram_m5_offset_um in from the SRAM's west edge: nearer, pdngen left out the first
# VSS strap of every SRAM with another SRAM's halo beside it.
define_pdn_grid -name srams -macro -cells $sram_master -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
  -pitch [dict get $m5_strap pitch] -offset $sram_m5_offset_um
add_pdn_connect -grid srams -layers {M4 M5}
# Four rows of cuts here too: a stack of twenty leaves an M6 pad 1.6 um high, over the deck's
# largest M6 width of 0.64 um.
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

pdngen
odb::dbObstruction_destroy $band_edge_keepout
check_power_grid -net VDD
check_power_grid -net VSS
