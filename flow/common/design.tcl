# DESIGN SETTINGS AFTER A NETLIST OR DATABASE IS LOADED
set_dont_use $dont_use_cells
source $platform/setRC.tcl
