source flow/common/setup.tcl
read_def $::env(IMAGE_DEF)

# PICTURE
# Cells and the signal and clock wires on M4 to M6; the rails, the supply straps and the dense lower
# layers would cover the rest.
set shown {M4 M5 M6}
set options [list -display_option [list Misc/Instances/Pins false] \
  -display_option [list Nets/Power false] -display_option [list Nets/Ground false]]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT} || [$layer getName] in $shown} continue
  lappend options -display_option [list Layers/[$layer getName] false]
}
set resolution 0.1                        ;# um a pixel
save_image -resolution $resolution {*}$options $::env(IMAGE)
