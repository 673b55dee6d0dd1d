source flow/common/setup.tcl
source flow/top/settings.tcl
source flow/top/helpers.tcl
read_lef $platform/lef/$sram_master.lef
read_lef $::env(TILE_LEF)
read_def $::env(IMAGE_DEF)

# PICTURE
# Cells, macros and the signal and clock wires on M4 to M7; the rails, the supply mesh and the lower
# layers would cover the rest at this size.
set shown {M4 M5 M6 M7}
set options [list -display_option [list Misc/Instances/Pins false] \
  -display_option [list Nets/Power false] -display_option [list Nets/Ground false]]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT} || [$layer getName] in $shown} continue
  lappend options -display_option [list Layers/[$layer getName] false]
}
save_image -resolution $image_resolution {*}$options $::env(IMAGE)
