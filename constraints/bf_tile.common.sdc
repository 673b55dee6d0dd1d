# CLOCK CLK
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# LANE AND READ REPLY
# A lane or read reply leaves its sending register (next tile, or the top's R1 and register
# port) on the pin straight. Of the 688 ps after setup uncertainty, the sender keeps 150 ps
# (clock-to-output, port buffer, wire to the edge and 20 ps of clock OCV between the two
# trees) and the 1 um gap takes 5 ps: inputs arrive at 155 ps, and an output leaves
# 688 - 150 = 538 ps to the far side (gap and receiving logic, 5 + 533).
set lane_inputs [get_ports {lane_in_* read_in_*}]
set lane_outputs [get_ports {lane_out_* read_out_*}]
set_input_delay {*}$outside -max 155 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max 538 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# PRODUCTS
# R5 drives prod_* from the north edge into the top's column adders (R6 to R9). The tile
# keeps the same 150 ps as a lane register, which leaves the top 538 ps for the channel
# wire, the three-input sum and setup.
set products [get_ports {prod_i* prod_q*}]
set_output_delay {*}$outside -max 538 $products
set_output_delay {*}$outside -min 0 $products

# RESET
# The top's row reset register drives rst_n of the four tiles of a row along the strip
# (up to 280 um of buffered wire, about 400 ps with its clock-to-output); the tile only
# registers it once at the south edge.
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# TEST CONTROLS
# scan_en and test_mode reach the tiles along the strip like rst_n. Each mode holds them
# constant; the budget only shapes their buffer trees in the layout flow, which leaves them free.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 400 $test_controls
set_input_delay {*}$outside -min 0 $test_controls

# SCAN
# A chain enters from the last scan flop of the previous segment and leaves to the next, like
# a lane register, so the scan ports take the lane budgets in both modes.
set_input_delay {*}$outside -max 155 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 538 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
