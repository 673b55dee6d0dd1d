source flow/common/setup.tcl
source flow/top/settings.tcl
source flow/top/helpers.tcl
read_lef $platform/lef/$sram_master.lef
read_lef $::env(TILE_LEF)
read_def $::env(IMAGE_DEF)

# PICTURE
# Cells, macros and fences only: the supply mesh and the pins would cover the placement at this size.
set options [list -display_option [list Misc/Instances/Pins false]]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  lappend options -display_option [list Layers/[$layer getName] false]
}
save_image -resolution $image_resolution {*}$options $::env(IMAGE)
