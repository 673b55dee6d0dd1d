# CLOCK
create_clock -name clk -period 709 [get_ports clk]

# MODE
# The layout flow times the functional clock with scan_en and test_mode left free, so that
# their trees are built and shift paths get hold repair; each sign-off mode holds them.

source constraints/bf_tile.common.sdc
