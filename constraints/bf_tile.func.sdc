# CLOCK
create_clock -name clk -period 709 [get_ports clk]

# MODE
# Functional operation: scan shift is off.
set_case_analysis 0 [get_ports scan_en]
# Functional operation: the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

source constraints/bf_tile.common.sdc
