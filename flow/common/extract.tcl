# PARASITICS FROM A STAGE'S DEF
# Run by OpenROAD, which reads the DEF that the stage has written.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance. Each takes the kit's own value from its
# parasitics settings, which are in kilohms.
set file [open $platform/setRC.tcl]
set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $file]]
close $file
if {[llength $vias] == 0} {
  error "no via resistance in $platform/setRC.tcl"
}
foreach {- layer resistance} $vias {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000}]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
