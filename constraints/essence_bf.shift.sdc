# CLOCK CLK
create_clock -name clk -period 5000 [get_ports clk]

# CLOCK AXI_CLK
set divider_gate [get_pins u_clock_divider.u_axi_clock_gate.u_cell/GCLK]
# test_mode holds the divider's clock gate open in shift mode, so axi_clk is clk passed
# through the gate.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 $divider_gate

# CLOCK AXI_CLK_OUT
# axi_clk forwarded on its port; the AXI4-Lite budgets count from this pin.
create_generated_clock -name axi_clk_out -source $divider_gate -master_clock axi_clk -divide_by 1 [get_ports axi_clk_out]

# MODE
# Scan shift: every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: test_mode forces every clock gate on, so all flops shift on clk.
set_case_analysis 1 [get_ports test_mode]

source constraints/essence_bf.common.sdc
