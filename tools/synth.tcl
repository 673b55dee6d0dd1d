set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(LIB_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# Slow corner of the three threshold flavours; the first file sets ps and fF.
set lib_dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_[dict get $lib_dates $group].lib
  }
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# CELLS
source flow/common/cells.tcl
set_dont_use $dont_use_cells
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# DESIGN
# Registers pair by name with the RTL, so the sign-off's RTL check and the equivalence
# proof see every register of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
foreach module $::env(SYNTH_BLACKBOX) {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
file mkdir $out/stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_netlist $out/$top.v

# REPORTS
report_results > $out/results.rpt
report_checks -path_count 20 > $out/checks.rpt
report_cell_usage > $out/cell_usage.rpt
report_self_check > $out/self_check.rpt

set counts [dict create total 0 flops 0 clock_gates 0 macros 0 L 0 R 0 SL 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    dict incr counts total
    dict incr counts $vt
  } else {
    dict incr counts macros
  }
  if {[regexp {^(DFF|SDF)} $master]} { dict incr counts flops }
  if {[regexp {^ICG} $master]} { dict incr counts clock_gates }
}
set report [open $out/counts.rpt w]
dict for {name value} $counts {
  puts $report [format "%-12s %8d" $name $value]
}
puts $report [format "%-12s %8.1f" slvt_pct [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts total])}]]
close $report
