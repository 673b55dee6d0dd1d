# TIMING AND AREA REPORTS
set reports $::env(OUT)
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

set summary [open $reports/summary.rpt w]
puts $summary [format "setup wns  %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup tns  %8.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold wns   %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "hold tns   %8.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $summary
report_design_area >> $reports/summary.rpt

# CELL COUNTS
# Taps are left out, as in the placed-cell count of sign-off.
set counts [dict create cells 0 flops 0 clock_gates 0 buffers 0 R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [[$inst getMaster] isBlock]} continue
  dict incr counts cells
  if {[regexp {^(DFF|SDF)} $master]} { dict incr counts flops }
  if {[regexp {^ICG} $master]} { dict incr counts clock_gates }
  if {[regexp {^BUF} $master]} { dict incr counts buffers }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} { dict incr counts $flavour }
}
set summary [open $reports/summary.rpt a]
dict for {name value} $counts {
  puts $summary [format "%-11s %8d" $name $value]
}
puts $summary [format "slvt share %8.1f %%" [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts cells])}]]
close $summary

# CONSTRAINT CHECKS
check_setup -verbose > $reports/check_setup.rpt
