# LIBRARIES
# Slow and fast corners in one session, for the repairs behind the clock tree: setup is
# repaired at SS and hold at both. Views and sign-off time one corner a session.
set platform $::env(PLATFORM_DIR)
set corners {ss ff}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
define_corners {*}$corners
set lib_dates {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
foreach corner $corners {
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty -corner $corner \
        $::env(LIB_DIR)/asap7sc7p5t_${group}_${vt}_[string toupper $corner]_nldm_[dict get $lib_dates $group].lib
    }
  }
}

source flow/common/cells.tcl
source tools/layout_hooks.tcl

# PARASITICS
# Wires are extracted from the stage's DEF by OpenROAD, as sign-off extracts them. The router's own
# extractor spreads a wire's capacitance differently along its resistance: it read the top's long
# clock wires up to 7 ps a stage faster, and hold at the control pipe 12 ps above sign-off.
proc extract_from_def {def spef {macro_lefs {}}} {
  set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_LEFS) $macro_lefs
  exec $openroad -exit -no_init -no_splash -threads $::env(THREADS) flow/common/extract.tcl \
    > [file dirname $spef]/extract.log 2>@1
}
