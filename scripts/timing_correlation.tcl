set_thread_count $::env(THREADS)
set out $::env(OUT)
set level $::env(LEVEL_TOP)

# SESSION OF THE FINAL STAGE
# Both corners in one session, the top's macros each with its corner's view, as the layout flow's
# final stage times the level.
source flow/common/corners.tcl
if {$level eq "essence_bf"} {
  source flow/top/settings.tcl
  source flow/top/helpers.tcl
  source flow/top/stages.tcl
  read_macro_corner_libraries
}
read_db $::env(LEVEL_ODB)
source flow/common/design.tcl

# CONSTRAINTS AND PARASITICS
# The flow's own extraction, read before the constraints, which take their reference register
# from the timed tree, and again after their port loads.
read_spef $::env(LEVEL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LEVEL_SPEF)

set summary [open $out/summary.txt w]
puts $summary "level $level"
puts $summary "mode $::env(MODE)"
puts $summary "mode_sdc $::env(MODE_SDC)"
puts $summary "database $::env(LEVEL_ODB)"
puts $summary "parasitics $::env(LEVEL_SPEF)"

# WORST SLACK AS THE STAGE REPORTS IT
# With the flow's constraints and the test controls free, as in the stage summary's rows.
proc worst_slacks {file prefix} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts $file [format "${prefix}${name}_setup_ps %.2f" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $file [format "${prefix}${name}_hold_ps %.2f" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}
if {$::env(MODE) eq "func"} {
  worst_slacks $summary flow_
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
worst_slacks $summary ""

# ENDS
report_checks -path_delay max -scenes ss -format end -group_path_count 100000000 -digits 3 > $out/setup_ss.rpt
report_checks -path_delay min -scenes ff -format end -group_path_count 100000000 -digits 3 > $out/hold_ff.rpt

puts $summary "complete yes"
close $summary
