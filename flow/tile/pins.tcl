# PINS
# West: read reply out, register bus, lane controls and samples, south to north. East: the same
# heights as the west pins of the tile to the east (lane_out_X[k] faces lane_in_X[k] and
# read_in_X[k] faces read_out_X[k]), so the top joins neighbours with straight M4 wires. North:
# products by beam, I and Q bits alternating, on M5 between the supply straps. South: clock
# in the middle, reset and scan beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set pin_length 0.2
set edge_margin 1.0

proc port_bits {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set index [expr {[regexp {\[([0-9]+)\]$} $name -> bit] ? $bit : 0}]
      lappend found [list $index $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Tracks: M4 level, y = 0.012 + k x 0.048; M5 upright, x = 0.012 + k x 0.048.
proc tracks {low high} {
  set found {}
  for {set k [expr {int(ceil(($low - 0.012) / 0.048))}]} {0.012 + $k * 0.048 <= $high} {incr k} {
    lappend found [expr {0.012 + $k * 0.048}]
  }
  return $found
}

# Spread count pins evenly over the free tracks, centred.
proc spread {free count} {
  set step [expr {[llength $free] / $count}]
  set first [expr {([llength $free] - $step * ($count - 1)) / 2}]
  return [lmap k [lsearch -all [lrepeat $count x] x] {lindex $free [expr {$first + $k * $step}]}]
}

# WEST AND EAST
set west {}
lappend west {*}[port_bits read_out_data*] read_out_valid
lappend west {*}[port_bits lane_in_reg_write_data*] {*}[port_bits lane_in_reg_write_strobe*]
lappend west {*}[port_bits lane_in_reg_address*] {*}[port_bits lane_in_reg_select*]
lappend west lane_in_reg_read lane_in_reg_write lane_in_apply_hold lane_in_frame_start lane_in_valid
foreach i [port_bits lane_in_i*] q [port_bits lane_in_q*] {
  lappend west $i $q
}
set heights [spread [tracks $edge_margin [expr {$height - $edge_margin}]] [llength $west]]
foreach name $west y $heights {
  set east [string map {lane_in_ lane_out_ read_out_ read_in_} $name]
  place_pin -pin_name $name -layer M4 -location [list [expr {$pin_length / 2}] $y] -pin_size [list $pin_length 0.024]
  place_pin -pin_name $east -layer M4 -location [list [expr {$width - $pin_length / 2}] $y] -pin_size [list $pin_length 0.024]
}

# NORTH
# M5 tracks under a supply strap, or within 0.1 um of one, are left out.
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
      lappend straps [list [expr {double([$wire xMin]) / $dbu - 0.1}] [expr {double([$wire xMax]) / $dbu + 0.1}]]
    }
  }
}
set free {}
foreach x [tracks $edge_margin [expr {$width - $edge_margin}]] {
  set blocked 0
  foreach strap $straps {
    if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
      set blocked 1
      break
    }
  }
  if {!$blocked} {
    lappend free $x
  }
}

set north {}
set product_i [port_bits prod_i*]
set product_q [port_bits prod_q*]
foreach i $product_i q $product_q {
  lappend north $i $q
}
foreach name $north x [spread $free [llength $north]] {
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$height - $pin_length / 2}]] -pin_size [list 0.024 $pin_length]
}

# SOUTH
set south [list {*}[port_bits scan_in*] test_mode rst_n clk scan_en {*}[port_bits scan_out*]]
set middle [expr {$width / 2}]
set near {}
foreach x $free {
  if {abs($x - $middle) < 4.0} {
    lappend near $x
  }
}
foreach name $south x [spread $near [llength $south]] {
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$pin_length / 2}]] -pin_size [list 0.024 $pin_length]
}
