# MIX OF ONE GROUP
# Kind, cell, count, and the inputs tied high; every other input is tied low. The levels are each
# cell's least-leaking input state in the kit's Liberty, but for the flop, whose clock and scan
# enable are held low so that it never loads. The kit has no 2:1 mux: AO22 with one of the
# inverters on the select stands in for it. Thin (xp) cells are left out, as in synthesis, because
# they crowd the pins that a later change must reach.
set spare_mix {
  sdf   SDFHx1  2 {}
  inv   INVx2   2 {A}
  buf   BUFx2   1 {}
  nand2 NAND2x1 2 {}
  nor2  NOR2x1  2 {A B}
  aoi21 AOI21x1 1 {A1 A2 B}
  oai21 OAI21x1 1 {}
  aoi22 AOI22x1 1 {A1 A2 B1 B2}
  oai22 OAI22x1 1 {A1 A2 B1 B2}
  ao22  AO22x1  1 {A1 A2 B1 B2}
  xor2  XOR2x2  1 {A B}
}

proc spare_master {base flavour} {
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    error "spares: no cell ${base}_ASAP7_75t_$flavour"
  }
  return $master
}

proc spare_by_width {a b} {
  return [expr {[[spare_master $b R] getWidth] - [[spare_master $a R] getWidth]}]
}

# Rectangles in um from a congestion report of the global router (its bbox lines).
proc spare_report_boxes {file} {
  set handle [open $file]
  set boxes {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} [read $handle]] {
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  close $handle
  return $boxes
}

proc spare_in_boxes {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box box_x0 box_y0 box_x1 box_y1
    if {$x0 < $box_x1 && $x1 > $box_x0 && $y0 < $box_y1 && $y1 > $box_y0} {
      return 1
    }
  }
  return 0
}

# FREE SITES
# Gaps of every row, as lists of {x0 x1 origin site_width orient} under the row's y, with cells,
# macros with their halos, and blockages taken out. Returns the row height.
proc spare_free_gaps {block gaps_name} {
  upvar $gaps_name gaps
  array set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments([$box yMin]) [list [$box xMin] [$box xMax] [$box xMin] [[$row getSite] getWidth] [$row getOrient]]
  }
  set row_ys [lsort -integer [array names segments]]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]

  array set taken {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      error "spares: [$inst getName] is fill; remove_fillers comes first"
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set x0 [expr {$x0 - [$halo xMin]}]
      set y0 [expr {$y0 - [$halo yMin]}]
      set x1 [expr {$x1 + [$halo xMax]}]
      set y1 [expr {$y1 + [$halo yMax]}]
    }
    if {$y1 - $y0 == $height && [info exists segments($y0)]} {
      lappend taken($y0) [list $x0 $x1]
    } else {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach y $row_ys {
      if {$y < $y1 && $y + $height > $y0} {
        lappend taken($y) [list $x0 $x1]
      }
    }
  }

  foreach y $row_ys {
    set spans [expr {[info exists taken($y)] ? [lsort -integer -index 0 $taken($y)] : {}}]
    set gaps($y) {}
    foreach segment $segments($y) {
      lassign $segment row_x0 row_x1 origin site orient
      set x $row_x0
      foreach span $spans {
        lassign $span x0 x1
        if {$x1 <= $x || $x0 >= $row_x1} continue
        if {$x0 > $x} {
          lappend gaps($y) [list $x $x0 $origin $site $orient]
        }
        set x [expr {max($x, $x1)}]
      }
      if {$x < $row_x1} {
        lappend gaps($y) [list $x $row_x1 $origin $site $orient]
      }
    }
  }
  return $height
}

# Free area in a window around a point, in dbu squared.
proc spare_free_area {gaps_name height x y half} {
  upvar $gaps_name gaps
  set area 0
  foreach row_y [array names gaps] {
    if {$row_y + $height <= $y - $half || $row_y >= $y + $half} continue
    foreach gap $gaps($row_y) {
      set x0 [expr {max([lindex $gap 0], $x - $half)}]
      set x1 [expr {min([lindex $gap 1], $x + $half)}]
      if {$x1 > $x0} {
        incr area [expr {($x1 - $x0) * $height}]
      }
    }
  }
  return $area
}

# The legal site nearest to a point, within reach, for a cell of this width; it is taken out of the
# gaps. Returns {x y orient}, or nothing.
proc spare_take_site {gaps_name height width x y reach avoid} {
  upvar $gaps_name gaps
  set best {}
  set best_cost $reach
  foreach row_y [array names gaps] {
    set dy [expr {abs($row_y + $height / 2 - $y)}]
    if {$dy >= $best_cost} continue
    set index 0
    foreach gap $gaps($row_y) {
      lassign $gap x0 x1 origin site orient
      if {$x1 - $x0 >= $width} {
        set left [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
        set left [expr {$origin + round(double($left - $origin) / $site) * $site}]
        if {$left < $x0} { incr left $site }
        if {$left + $width > $x1} { incr left -$site }
        set cost [expr {abs($left + $width / 2 - $x) + $dy}]
        if {$left >= $x0 && $cost < $best_cost
            && ![spare_in_boxes $left $row_y [expr {$left + $width}] [expr {$row_y + $height}] $avoid]} {
          set best [list $row_y $index $left $orient]
          set best_cost $cost
        }
      }
      incr index
    }
  }
  if {$best eq {}} {
    return {}
  }
  lassign $best row_y index left orient
  lassign [lindex $gaps($row_y) $index] x0 x1 origin site
  set pieces {}
  if {$left > $x0} { lappend pieces [list $x0 $left $origin $site $orient] }
  if {$left + $width < $x1} { lappend pieces [list [expr {$left + $width}] $x1 $origin $site $orient] }
  set gaps($row_y) [lreplace $gaps($row_y) $index $index {*}$pieces]
  return [list $left $row_y $orient]
}

# Manhattan distance from a cell's centre to the far corner of its nearest group.
proc spare_nearest {cell groups} {
  lassign $cell x y
  set nearest inf
  foreach group $groups {
    lassign [dict get $group box] x0 y0 x1 y1
    set nearest [expr {min($nearest, max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1)))}]
  }
  return $nearest
}

# ONE GROUP
# Its cells around a centre, tie cells first and nearest, then the rest from the widest down, with
# every input on the group's tie nets. Returns the group's name, box, flavour, area, cells and nets.
proc spare_place_group {block gaps_name height name x y flavour mix reach avoid} {
  upvar $gaps_name gaps
  set order [list tiehi TIEHIx1 1 {} tielo TIELOx1 1 {}]
  lappend order {*}[lsort -stride 4 -index 1 -command spare_by_width $mix]
  set placed {}
  foreach {kind base count high} $order {
    set master [spare_master $base $flavour]
    for {set n 0} {$n < $count} {incr n} {
      # Where the rows are full, as in narrow channels, the group spreads to up to three times
      # its reach; the bound on distance is checked afterwards all the same.
      set site {}
      for {set spread 1} {$site eq {} && $spread <= 3} {incr spread} {
        set site [spare_take_site gaps $height [$master getWidth] $x $y [expr {$spread * $reach}] $avoid]
      }
      if {$site eq {}} {
        error "spares: no room for [$master getName] in group $name"
      }
      lassign $site left bottom orient
      set inst [odb::dbInst_create $block $master ${name}_${kind}_$n]
      $inst setOrient $orient
      $inst setLocation $left $bottom
      $inst setPlacementStatus FIRM
      lappend placed [list $inst $kind $high]
    }
  }

  # TIES
  set nets [dict create]
  foreach {level kind} {1 tiehi 0 tielo} {
    dict set nets $level [odb::dbNet_create $block ${name}_$kind]
  }
  foreach entry $placed {
    lassign $entry inst kind high
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {$kind in {tiehi tielo} && [$iterm isOutputSignal]} {
        $iterm connect [dict get $nets [expr {$kind eq "tiehi"}]]
      } elseif {$kind ni {tiehi tielo} && [$iterm isInputSignal]} {
        $iterm connect [dict get $nets [expr {[$mterm getName] in $high}]]
      }
    }
  }

  set insts [lmap entry $placed {lindex $entry 0}]
  set area 0.0
  set box [[lindex $insts 0] getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    set area [expr {$area + double([$box dx]) * [$box dy]}]
  }
  return [dict create name $name box [list $x0 $y0 $x1 $y1] flavour $flavour area $area insts $insts nets [dict values $nets]]
}

# GROUPS
# Spare cells go into the free sites of a routed database whose fill has been removed, near the
# logic that they may patch later; no cell of the database moves. Options, lengths in um:
#   -pitch {x y}   spacing of the bins over the core; each bin whose logic holds -min_cells cells
#                  gets a group near the centre of that logic
#   -bound         farthest Manhattan distance from a cell's centre to every cell of its nearest
#                  group; where it is missed, groups are added for the cells left too far
#   -search        how far a group may move from the centre of its bin's logic to find room
#   -room          half width of the window whose free sites rank those places
#   -reach         farthest that a group's cell lies from the group's centre, as a rule
#   -flavour       R, L, SL, or neighbourhood: the flavour with the most cell area within -room
#   -avoid         rectangles kept free of spares, {x0 y0 x1 y1} each
#   -free_area     area that utilization is taken over (um2); the core's by default
#   -prefix, -mix, -report
proc add_spare_groups {args} {
  set options [dict merge [dict create -pitch {18 19} -bound 25 -min_cells 200 -search 2 -room 3 -reach 8 \
    -flavour neighbourhood -avoid {} -free_area {} -prefix spare -mix $::spare_mix -report {}] $args]
  if {[dict size $options] != 12} {
    error "spares: unknown option among $args"
  }
  dict for {key value} $options {
    set [string range $key 1 end] $value
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  foreach name {bound search room reach} {
    set $name [expr {round([set $name] * $dbu)}]
  }
  set avoid [lmap box $avoid {lmap value $box {expr {round($value * $dbu)}}}]
  if {$free_area eq {}} {
    set free_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  }

  # LOGIC
  set height [spare_free_gaps $block gaps]
  set cells {}
  set cell_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type]} continue
    set box [$inst getBBox]
    set area [expr {double([$box dx]) * [$box dy]}]
    if {$type eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    regexp {_75t_(R|L|SL)$} [$master getName] -> cell_flavour
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $area $cell_flavour]
  }

  # TARGETS
  # The bins with enough logic first, then, until the bound holds, the cells still too far away.
  lassign $pitch pitch_x pitch_y
  set bin_x [expr {double([$core dx]) / max(1, round(double([$core dx]) / ($pitch_x * $dbu)))}]
  set bin_y [expr {double([$core dy]) / max(1, round(double([$core dy]) / ($pitch_y * $dbu)))}]
  set groups {}
  set pending $cells
  set threshold $min_cells
  for {set round 0} {$round < 4 && [llength $pending] > 0} {incr round} {
    array unset bins
    foreach cell $pending {
      lassign $cell x y
      lappend bins([expr {int(($x - [$core xMin]) / $bin_x)}],[expr {int(($y - [$core yMin]) / $bin_y)}]) $cell
    }
    foreach key [lsort -dictionary [array names bins]] {
      set served [lmap cell $bins($key) {
        if {$round > 0 && [spare_nearest $cell $groups] <= $bound} continue
        set cell
      }]
      if {[llength $served] < $threshold} continue
      set sum_x 0
      set sum_y 0
      foreach cell $served {
        incr sum_x [lindex $cell 0]
        incr sum_y [lindex $cell 1]
      }
      set target_x [expr {$sum_x / [llength $served]}]
      set target_y [expr {$sum_y / [llength $served]}]

      # PLACE WITH ROOM
      # Places within -search of the target are ranked by the free sites around them; more free
      # sites mean fewer pins and wires to pass there.
      set best {}
      set best_room -1
      set step [expr {max(1, $search / 4)}]
      for {set dx -$search} {$dx <= $search} {incr dx $step} {
        for {set dy -$search} {$dy <= $search} {incr dy $step} {
          set x [expr {$target_x + $dx}]
          set y [expr {$target_y + $dy}]
          if {[spare_in_boxes $x $y $x $y $avoid]} continue
          set free [spare_free_area gaps $height $x $y $room]
          if {$free > $best_room} {
            set best [list $x $y]
            set best_room $free
          }
        }
      }
      if {$best eq {}} {
        error "spares: every place near ([expr {$target_x / $dbu}], [expr {$target_y / $dbu}]) um is in -avoid"
      }
      lassign $best x y

      # FLAVOUR
      set group_flavour $flavour
      if {$flavour eq "neighbourhood"} {
        array set share {R 0.0 L 0.0 SL 0.0}
        foreach cell $cells {
          lassign $cell cell_x cell_y area cell_flavour
          if {abs($cell_x - $x) <= $room && abs($cell_y - $y) <= $room} {
            set share($cell_flavour) [expr {$share($cell_flavour) + $area}]
          }
        }
        set group_flavour R
        foreach candidate {L SL} {
          if {$share($candidate) > $share($group_flavour)} {
            set group_flavour $candidate
          }
        }
      }

      set name [format "%s_%02d" $prefix [llength $groups]]
      set group [spare_place_group $block gaps $height $name $x $y $group_flavour $mix $reach $avoid]
      lappend groups [dict replace $group served [llength $served]]
    }

    # BOUND
    set pending {}
    set worst 0
    foreach cell $cells {
      set nearest [spare_nearest $cell $groups]
      if {$nearest > $bound} {
        lappend pending $cell
      } else {
        set worst [expr {max($worst, $nearest)}]
      }
    }
    set threshold 1
  }
  if {[llength $pending] > 0} {
    error "spares: [llength $pending] cells lie farther than [expr {$bound / $dbu}] um from every group"
  }

  # SUPPLIES AND PROTECTION
  # The supply pins are joined before dont_touch is set, because a dont_touch instance refuses
  # new connections. Tie nets take dont_touch too, so that no repair buffers or splits them.
  global_connect
  foreach group $groups {
    foreach inst [dict get $group insts] {
      $inst setDoNotTouch 1
    }
    foreach net [dict get $group nets] {
      $net setDoNotTouch 1
    }
  }

  # REPORT
  set added 0.0
  set count 0
  set lines [list [format "%-10s %-28s %-7s %5s %7s %7s" group "box (um)" flavour cells um2 served]]
  foreach group $groups {
    set box [lmap value [dict get $group box] {format %.2f [expr {double($value) / $dbu}]}]
    set area [expr {[dict get $group area] / $dbu / $dbu}]
    set added [expr {$added + $area}]
    incr count [llength [dict get $group insts]]
    lappend lines [format "%-10s %-28s %-7s %5d %7.3f %7d" [dict get $group name] $box [dict get $group flavour] \
      [llength [dict get $group insts]] $area [dict get $group served]]
  }
  set before [expr {($cell_area + $tap_area) / $dbu / $dbu}]
  lappend lines "" \
    [format "groups %d, cells %d, area %.3f um2 (%.2f %% of the cell area)" [llength $groups] $count $added \
      [expr {100.0 * $added * $dbu * $dbu / $cell_area}]] \
    [format "utilization %.2f %% before, %.2f %% after (cells and taps over %.1f um2)" \
      [expr {100.0 * $before / $free_area}] [expr {100.0 * ($before + $added) / $free_area}] $free_area] \
    [format "farthest cell from its nearest group %.2f um, bound %.2f um" [expr {double($worst) / $dbu}] [expr {double($bound) / $dbu}]]
  if {$report ne {}} {
    set handle [open $report w]
    puts $handle [join $lines "\n"]
    close $handle
  }
  puts [join [lrange $lines end-2 end] "\n"]
  return $groups
}
