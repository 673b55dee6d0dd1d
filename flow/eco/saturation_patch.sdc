# CLOCK CLK
create_clock -name clk -period 709 [get_ports clock]

# RELEASED NETS
# The clamp taps and the live condition come late, from the saturators beside the output
# registers, and so does the released read data. The register port's registers come straight
# from their flops.
set_input_delay 600 -clock clk [get_ports {live_beam_* tap_*}]
set_input_delay 150 -clock clk [get_ports {*_reset_net state_* command_*}]
set_input_delay 560 -clock clk [get_ports read_data_released]
set_output_delay 80 -clock clk [get_ports read_data_next]
