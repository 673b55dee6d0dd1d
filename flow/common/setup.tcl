# LIBRARIES
# One corner per session (CORNER: ss, ff or tt), all three threshold flavours.
set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set corner_tag [string toupper $corner]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# Release dates of the kit's files, as its own flow reads them.
set lib_dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty $::env(LIB_DIR)/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_[dict get $lib_dates $group].lib
  }
}

source flow/common/cells.tcl
source tools/layout_hooks.tcl
