# SCAN STITCH
# One chain per scan_in/scan_out pair, run after a first global placement. The flops are cut
# into vertical stripes of equal count, west to east, one stripe per chain. A chain climbs the
# west half of its stripe and comes down the east half, in bands of four rows crossed back and
# forth, so it starts and ends near the south edge where its ports are. SDFH has only QN, so
# every flop inverts the chain; scan patterns must account for it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {4 * 0.270}]

proc scan_port_bits {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${pattern}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> bit]} {
      lappend found [list $bit $bterm]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Removes the buffers and ties that drove only a net that nothing reads any more.
proc remove_dead_drivers {net} {
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} return
  set inputs {}
  if {$driver ne "NULL"} {
    if {![regexp {^(BUF|TIELO|TIEHI)} [[$driver getMaster] getName]]} return
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_drivers $input
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order over bands of the given height, upward or downward.
proc serpentine {flops band upward} {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list [expr {$upward ? $row : -$row}] $x $y $flop]
  }
  set ordered {}
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set rows [lsort -unique -integer [lmap entry $keyed {lindex $entry 0}]]
  set turn 0
  foreach row $rows {
    set members [lsearch -all -inline -integer -index 0 $keyed $row]
    if {$turn % 2} {
      set members [lreverse $members]
    }
    lappend ordered {*}[lmap entry $members {lindex $entry 3}]
    incr turn
  }
  return $ordered
}

# FLOPS AND PORTS
set scan_inputs [scan_port_bits scan_in]
set scan_outputs [scan_port_bits scan_out]
set chains [llength $scan_inputs]
if {$chains == 0 || $chains != [llength $scan_outputs]} {
  error "scan stitch: [llength $scan_inputs] scan inputs against [llength $scan_outputs] scan outputs"
}
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {![$inst isPlaced]} {
      error "scan stitch: [$inst getName] is not placed"
    }
    lappend flops [list [lindex [centre $inst] 0] [$inst getName] $inst]
  }
}
set flops [lmap entry [lsort -integer -index 0 [lsort -index 1 $flops]] {lindex $entry 2}]
set total [llength $flops]

# CHAIN ORDER
set band [expr {int($band_height * $dbu)}]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set stripe [lrange $flops $first $last]
  set middle [expr {[llength $stripe] / 2}]
  set west [serpentine [lrange $stripe 0 [expr {$middle - 1}]] $band 1]
  set east [serpentine [lrange $stripe $middle end] $band 0]
  lappend orders [concat $west $east]
}

# CHAIN ENDS
# The scan output keeps a lane register's budget in functional mode too, counted from the mean
# clock arrival. A flop behind a clock gate is clocked later than the mean, so each chain ends
# on the ungated flop nearest its scan output.
set clock_net [[$block findBTerm clk] getNet]
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set port [[lindex $scan_outputs $chain] getBBox]
  set best -1
  set best_distance 0
  set index 0
  foreach flop $order {
    if {[[$flop findITerm CLK] getNet] eq $clock_net} {
      lassign [centre $flop] x y
      set distance [expr {abs($x - ([$port xMin] + [$port xMax]) / 2) + abs($y - ([$port yMin] + [$port yMax]) / 2)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best < 0} {
    error "scan stitch: chain $chain has no ungated flop to end on"
  }
  lset orders $chain [concat [lreplace $order $best $best] [list [lindex $order $best]]]
}

# STITCH
set report [open $::env(OUT)/scan_chains.rpt w]
puts $report [format "%-6s %6s %10s  %-14s %s" chain flops "wire (um)" from to]
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set previous [port_net [lindex $scan_inputs $chain]]
  set length 0.0
  set last_place {}
  foreach flop $order {
    set scan_pin [$flop findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    set previous [output_net $flop QN]
    set place [centre $flop]
    if {[llength $last_place]} {
      set length [expr {$length + (abs([lindex $place 0] - [lindex $last_place 0]) + abs([lindex $place 1] - [lindex $last_place 1])) / double($dbu)}]
    }
    set last_place $place
  }
  set scan_out [lindex $scan_outputs $chain]
  set old [$scan_out getNet]
  $scan_out connect $previous
  if {$old ne "NULL"} {
    remove_dead_drivers $old
  }
  puts $report [format "%-6d %6d %10.1f  %-14s %s" $chain [llength $order] $length \
    [[lindex $scan_inputs $chain] getName] [$scan_out getName]]
}
close $report

set sizes [lmap order $orders {llength $order}]
set spread [expr {double([tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes]) / [tcl::mathfunc::max {*}$sizes]}]
if {$spread > 0.10} {
  error "scan stitch: chain lengths $sizes differ by more than 10%"
}
puts "scan stitch: $total flops in $chains chains of $sizes"
