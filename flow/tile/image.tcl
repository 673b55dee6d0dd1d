source flow/common/setup.tcl
read_def $::env(IMAGE_DEF)

# PICTURE
# Cells only: the supply straps and the pins would cover the placement.
set options [list -display_option [list Misc/Instances/Pins false]]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  lappend options -display_option [list Layers/[$layer getName] false]
}
set resolution 0.1                        ;# um a pixel
save_image -resolution $resolution {*}$options $::env(IMAGE)
