# CLOCK
create_clock -name clk -period 5000 [get_ports clk]

# MODE
# Scan shift: every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: test_mode forces every clock gate on, so all flops shift on clk.
set_case_analysis 1 [get_ports test_mode]

source constraints/bf_tile.common.sdc
