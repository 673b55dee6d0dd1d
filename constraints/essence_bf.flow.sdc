# CLOCK CLK
create_clock -name clk -period 709 [get_ports clk]

# CLOCK AXI_CLK
set divider_gate [get_pins u_clock_divider.u_axi_clock_gate.u_cell/GCLK]
# axi_clk is made on the divider's clock gate, which passes every second rising edge of clk:
# it rises with clk edge 1, falls with edge 2 and rises again with edge 5.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $divider_gate

# CLOCK AXI_CLK_OUT
# axi_clk forwarded on its port; the AXI4-Lite budgets count from this pin.
create_generated_clock -name axi_clk_out -source $divider_gate -master_clock axi_clk -divide_by 1 [get_ports axi_clk_out]

# MODE
# The layout flow times the functional clocks with scan_en and test_mode left free, so that
# their trees are built and shift paths get hold repair; each sign-off mode holds them.

source constraints/essence_bf.common.sdc
