# STAGE REPORTS
# Setup and hold at each loaded corner, first with the test controls held at 0 as the functional
# mode holds them, then free as the flow's constraints leave them; limits, cells and utilization.
set reports $report_dir
file mkdir $reports
set block [ord::get_db_block]
set test_controls [get_ports {scan_en test_mode}]

set summary [open $reports/summary.rpt w]
foreach {label held} {func 1 flow 0} {
  if {$held} {
    set_case_analysis 0 $test_controls
  }
  foreach scene [sta::scenes] {
    puts $summary [format "%-4s %-3s setup wns %8.1f ps  tns %10.1f ps   hold wns %8.1f ps  tns %9.1f ps" $label [$scene name] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/setup_$label.rpt
  report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/hold_$label.rpt
  if {$held} {
    unset_case_analysis $test_controls
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_clock_skew > $reports/clock.rpt
report_clock_skew -hold >> $reports/clock.rpt
check_setup -verbose > $reports/check_setup.rpt
set limits 0
foreach line [split [read [set file [open $reports/electrical.rpt]]] "\n"] {
  if {[string match *VIOLATED* $line]} { incr limits }
}
close $file
puts $summary [format "limit violations %6d" $limits]

# CELLS AND AREA
# Taps, fill, decaps and macros are left out of the cells, as in the placed-cell count of
# sign-off. Utilization is cells and taps over the core less the macros and their halos.
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 flops 0 clock_gates 0 clock_buffers 0 buffers 0 R 0 L 0 SL 0]
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  set cell_area [expr {$cell_area + $area}]
  dict incr counts cells
  if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
  if {[regexp {^ICG} $name]} { dict incr counts clock_gates }
  if {[regexp {^(BUF|INV)} $name]} {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
      dict incr counts clock_buffers
    } elseif {[string match BUF* $name]} {
      dict incr counts buffers
    }
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} { dict incr counts $flavour }
}
set free_area [expr {[free_core_area] / $dbu / $dbu}]
dict for {name value} $counts {
  puts $summary [format "%-16s %8d" $name $value]
}
puts $summary [format "cell area        %8.1f um2" $cell_area]
puts $summary [format "utilization      %8.1f %% (cells and taps over %.1f um2 free)" [expr {100.0 * ($cell_area + $tap_area) / $free_area}] $free_area]
close $summary
