# CELLS KEPT OUT OF SYNTHESIS AND REPAIR
# Thin cells crowd the pins. DFFHQx4, the falling-edge flops and the flops with set and reset
# have no SDFH scan twin. Latches and clock gates come only from the RTL's wrappers.
set dont_use_cells {
  *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*
  SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*
  DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_*
  DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
}
