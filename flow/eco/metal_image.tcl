source flow/common/setup.tcl
source flow/top/settings.tcl
source flow/top/helpers.tcl
read_lef $platform/lef/$sram_master.lef
read_lef $::env(TILE_LEF)
read_def $::env(IMAGE_DEF)

# PICTURE
# The west column around the change, cells only; the used spare cells and the change's wires are
# drawn on it afterwards.
set area $::env(IMAGE_AREA)
set options [list -display_option [list Misc/Instances/Pins false] \
  -display_option [list Nets/Power false] -display_option [list Nets/Ground false] \
  -display_option [list Nets/Signal false] -display_option [list Nets/Clock false]]
save_image -area $area -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE)
