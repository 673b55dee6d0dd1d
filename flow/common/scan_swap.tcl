# SCAN SWAP
# Every DFFHQNxN becomes SDFHxN of the same flavour. SE goes to scan_en. Until the chains are
# stitched, SI reads the flop's own QN, which loads QN about as the chain will.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: the design has no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} continue
  set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_${flavour}]
  if {$twin eq "NULL"} {
    error "scan swap: no scan twin for $master"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    [$flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^(DFF|DHL|DLL)}]]
if {$plain > 0} {
  error "scan swap: $plain flops or latches have no scan twin"
}
puts "scan swap: $swapped flops replaced by SDFH"
