# KIT
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance_um 25

# MACROS
set tile_master bf_tile
set sram_master fakeram_256x128
set column_adder_match *u_column_*
set west_column_logic {
  u_feeder.* u_axi_lite_slave.* u_register_port.* u_clock_divider.*
  u_reset.u_sync_* u_reset.core_reset* u_reset.axi_reset* u_reset.feeder_reset*
}
set west_column_ports {s_axi_* axi_clk_out}
# The row copies of the reset stay free to sit near the tiles' reset pins in the strips.
set band_logic {u_ring_input.* u_ring_buffer.* u_ring_output.* u_reset.band_reset*}
set band_ports {ring_out_*}
set control_logic {u_control_pipe.*}

# FLOORPLAN
set utilization_target 0.66
set core_margin_um 1.0
set strip_rows 4            ;# the row along the tiles is kept out; row cutting drops stacks of two rows or fewer
set mid_channel_rows 36     ;# puts the north row's M4 pins on tracks; the partial sums overflowed at 32 rows
set max_channel_um 10.0
set west_column_um 3.0      ;# its vertical wires (register bus, read replies of both tile rows, AXI4-Lite); 2 um overflowed routing
set tile_gap_um 1.0         ;# least gap; the pitch rounds up to put the tile pins on tracks
set sram_pin_gap_um 1.5
set row_min_width_um 1.5    ;# drops the pieces between tiles, keeps those of the west column
set macro_row_halo_um 0.108
set fence_density 0.65      ;# at 0.75 the band beside the north SRAMs left 12,800 router violations
set lane_min_rows 2
set cell_growth 1.12

# PINS
set west_pin_layers {M4}
set north_pin_layers {M5 M7}
set east_pin_layers {M6 M4}
set south_pin_layers {M5}
set pin_spacing_tracks 4

# POWER
set rail_width_um 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4}
set m7_strap {width 0.544 spacing 0.3 pitch 10.8}
set m8_strap {width 1.6 spacing 1.0 pitch 10.8}   ;# three pairs over the band between the SRAM rows, for its drop
set m9_strap {width 1.6 spacing 1.0 pitch 21.6}
set band_edge_strap {width 0.8 spacing 1.0}   ;# one pair along the band's north edge
set widening_strap_gap_um 1.2                  ;# one more M5 pair this far east of the tiles' east edge
set sram_m5_offset_um 0.12                     ;# four pairs over every SRAM
set strip_feed_strap {width 0.024 offset 0.132 pitch 0.288}  ;# three VSS tracks of M4 along the south strip
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# PLACEMENT
set place_density 0.72

# REGISTER CLONING
# The band's read_granted (2,077 loads past its repeaters, the pair register's load enable) is cloned once
# placement's repairs are done. Cloned at global placement, with band_reset (267) and write_tag (258) or alone,
# it changed those repairs across the band, and the first ECO then added 2,000 to 2,500 buffers.
set clone_patterns {u_ring_buffer.read_granted*}
set load_patterns {u_ring_buffer.read_granted* u_reset.band_reset* u_ring_input.write_tag*}
set clone_min_loads 64
set clone_loads_per_copy 256
set clone_max_copies 8
set clone_flop_drive 3
set clone_loads_per_driver 24     ;# the synthesized trees average 30 loads per repeater
set clone_buffer_master BUFx4_ASAP7_75t_R
set clone_inverter_master INVx3_ASAP7_75t_R

# ECO
# Flat timing of both levels counts the tiles' registers into the mean clock arrival that the port budgets
# start from, which puts it 11 ps earlier at FF than the top's own registers do; with 8 ps of hold in hand
# the ring inputs missed hold by up to 2.5 ps there. The registers that the sample and ring input ports feed
# therefore keep twice the flow's 8 ps, and every other end the flow's own margin.
set eco_hold_margin 8                     ;# ps
set eco_port_hold_margin 16               ;# ps
set eco_port_hold_ports {smp_* ring_in_*}
set hold_uncertainty 8                    ;# ps, as the constraints give it
set slow_driver_slew 120                  ;# ps; a driver on a late path with an edge this slow gets a buffer beside it
set slow_driver_buffer BUFx4f_ASAP7_75t_SL
set slow_repeater_slew 60                 ;# ps at SS; a repeater of drive 3 or less on a late path with a slower edge is sized up
set detour_slew 280                       ;# ps at SS, extracted; detoured nets reached 351 ps against the 320 ps limit
# The tile's view gives an output arc for one lumped load. Five tile outputs drive scan ports of the
# top through buffers only, with their nearest load 61 to 141 um away on the routed top of 938d517,
# and the top's view read scan_out[1] (141 um) 3.5 ps apart from flat timing. A tile output whose
# nearest load is further than this on such a path gets a buffer beside its pin in the ECO's last round.
set far_tile_output_um 40
set far_tile_output_buffer BUFx4f_ASAP7_75t_SL

# PICTURE
set image_resolution 0.1
