# CLOCKS
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The ring buffer's SRAM has a typical view only, so its cells take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
# The ring buffer's SRAM has a typical view only, so its cells take 10% either way.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Core port budgets count from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# SAMPLES
set samples [get_ports smp_*]
set_input_delay {*}$core -max 285 $samples
set_input_delay {*}$core -min 0 $samples

# RING INPUT
set ring_inputs [get_ports ring_in_*]
set_input_delay {*}$core -max 355 $ring_inputs
set_input_delay {*}$core -min 0 $ring_inputs

# RING OUTPUT
set ring_outputs [get_ports ring_out_*]
set_output_delay {*}$core -max 320 $ring_outputs
set_output_delay {*}$core -min 0 $ring_outputs

# AXI4-LITE
# The master runs on axi_clk_out, so these budgets count from that pin.
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awprot* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arprot* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay -clock axi_clk_out -max 710 $axi_inputs
set_input_delay -clock axi_clk_out -min 0 $axi_inputs
set_output_delay -clock axi_clk_out -max 710 $axi_outputs
set_output_delay -clock axi_clk_out -min 0 $axi_outputs

# RESETS
# rst_n is asynchronous at its pin and enters a two-flop synchronizer on clk; the bound keeps
# its wire within one clk period.
set_max_delay 709 -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]
# s_axi_aresetn is asynchronous at its pin and enters a two-flop synchronizer on axi_clk; the
# bound keeps its wire within one clk period.
set_max_delay 709 -ignore_clock_latency -from [get_ports s_axi_aresetn]
# s_axi_aresetn is asynchronous, so it has no hold check.
set_false_path -hold -from [get_ports s_axi_aresetn]

# TEST CONTROLS
# Each mode holds scan_en and test_mode constant; the budget only shapes their buffer trees in
# the layout flow, which leaves them free.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 285 $test_controls
set_input_delay {*}$core -min 0 $test_controls

# SCAN
# The chains take the sample and ring budgets, so they meet them at the functional clock too.
set_input_delay {*}$core -max 285 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 320 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
