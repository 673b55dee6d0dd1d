source flow/common/setup.tcl
source flow/top/settings.tcl
source flow/top/helpers.tcl
read_lef $platform/lef/$sram_master.lef
read_lef $::env(TILE_LEF)
read_def $::env(IMAGE_DEF)

# PICTURE
# Cells and macros without wires or rails, at the released pictures' scale; the change's cells and
# the spare groups are marked on it afterwards.
set options [list -display_option [list Misc/Instances/Pins false] \
  -display_option [list Nets/Power false] -display_option [list Nets/Ground false] \
  -display_option [list Nets/Signal false] -display_option [list Nets/Clock false]]
save_image -resolution $image_resolution {*}$options $::env(IMAGE)
