source flow/common/setup.tcl
source flow/top/settings.tcl
source flow/top/helpers.tcl
read_lef $platform/lef/$sram_master.lef
read_lef $::env(TILE_LEF)
read_def $::env(IMAGE_DEF)

# PICTURE
# Cells and macros without wires or rails. The change's cells (its registers, its gates and the
# copies of the clamp gates) are highlighted in one colour and the spare cells in another.
set options [list -display_option [list Misc/Instances/Pins false] \
  -display_option [list Nets/Power false] -display_option [list Nets/Ground false] \
  -display_option [list Nets/Signal false] -display_option [list Nets/Clock false]]
foreach pattern {eco_saturation_* u_ring_output.overflow_flag* u_ring_output.saturation_event* \
    u_control_pipe.saturated_stage* u_register_port.saturated*} {
  select -type Inst -name $pattern -highlight 2
}
select -type Inst -name spare_* -highlight 4
save_image -resolution $image_resolution {*}$options $::env(IMAGE)
