# VIEWS
# The kit's views come from the shared setup; the macros' are read here.
proc macro_lef_files {} {
  global platform sram_master
  return [list $platform/lef/$sram_master.lef $::env(TILE_LEF)]
}

proc read_macro_lefs {} {
  foreach lef [macro_lef_files] {
    read_lef $lef
  }
}

proc read_macro_libraries {} {
  global platform sram_master
  read_liberty $platform/lib/NLDM/$sram_master.lib
  read_liberty $::env(TILE_LIB)
}

# UNITS
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc micron {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ceil_div {value step} {
  return [expr {($value + $step - 1) / $step}]
}

# QUERIES
proc find_site {name} {
  foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "site $name not found"
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc cell_area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

proc standard_cell_area {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      lappend cells $inst
    }
  }
  return [cell_area_of $cells]
}

proc track_grid {layer_name} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer_name]]
  if {$grid eq "NULL"} {
    error "no tracks on $layer_name"
  }
  return $grid
}

proc track_pitch {layer_name} {
  set grid [track_grid $layer_name]
  set direction [[[[ord::get_db_block] getTech] findLayer $layer_name] getDirection]
  if {$direction eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  return [micron $step]
}

# Lowest y at or above (up) or highest at or below (down) where a macro's pins on a horizontal layer fall on its tracks.
proc snap_to_track {layer_name y orientation master_name direction} {
  set master [[ord::get_db] findMaster $master_name]
  set pin_center ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $layer_name} {
          set pin_center [expr {([$box yMin] + [$box yMax]) / 2}]
          break
        }
      }
      if {$pin_center ne ""} break
    }
    if {$pin_center ne ""} break
  }
  if {$pin_center eq ""} {
    error "$master_name has no signal pin on $layer_name"
  }
  if {$orientation eq "MX"} {
    set pin_center [expr {[$master getHeight] - $pin_center}]
  }
  lassign [[track_grid $layer_name] getGridPatternY 0] origin count step
  set offset [expr {($y + $pin_center - $origin) % $step}]
  if {$offset == 0} {
    return $y
  }
  if {$direction eq "up"} {
    return [expr {$y + $step - $offset}]
  }
  return [expr {$y - $offset}]
}

# Extent in x of a master's pins whose names match a pattern, in the master's own coordinates.
proc master_pin_span {master pattern} {
  set left ""
  set right ""
  foreach mterm [$master getMTerms] {
    if {![string match $pattern [$mterm getName]]} {
      continue
    }
    set box [$mterm getBBox]
    if {$left eq "" || [$box xMin] < $left} { set left [$box xMin] }
    if {$right eq "" || [$box xMax] > $right} { set right [$box xMax] }
  }
  if {$left eq ""} {
    error "[$master getName] has no pins matching $pattern"
  }
  return [list $left $right]
}

# TRACKS
# The platform's track patterns by layer, {x_offset x_pitch y_offset y_pitch} in database units, read from its
# track script before the floorplan exists. Where a layer has several patterns, the first is kept.
proc platform_tracks {script} {
  set reader [interp create]
  $reader eval {
    set patterns [dict create]
    proc make_tracks {layer args} {
      global patterns
      if {![dict exists $patterns $layer]} {
        dict set patterns $layer [lmap key {-x_offset -x_pitch -y_offset -y_pitch} {dict get $args $key}]
      }
    }
  }
  $reader eval [list source $script]
  set patterns [$reader eval {set patterns}]
  interp delete $reader
  return [dict map {layer pattern} $patterns {lmap value $pattern {um $value}}]
}

# Where a macro placed at c along an axis has all its signal pins across that axis on tracks: a list of
# {pitch residue}, one for each layer, meaning c = residue modulo pitch.
proc pin_track_rules {master orientation axis tracks} {
  set height [$master getHeight]
  set rules [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || ![dict exists $tracks [$layer getName]]} continue
        set across [expr {[$layer getDirection] eq "VERTICAL" ? "x" : "y"}]
        if {$across ne $axis} continue
        lassign [dict get $tracks [$layer getName]] x_offset x_pitch y_offset y_pitch
        if {$axis eq "x"} {
          set center [expr {([$box xMin] + [$box xMax]) / 2}]
          lassign [list $x_offset $x_pitch] offset pitch
        } else {
          set center [expr {([$box yMin] + [$box yMax]) / 2}]
          if {$orientation eq "MX"} {
            set center [expr {$height - $center}]
          }
          lassign [list $y_offset $y_pitch] offset pitch
        }
        set residue [expr {($offset - $center) % $pitch}]
        set name [$layer getName]
        if {[dict exists $rules $name] && [lindex [dict get $rules $name] 1] != $residue} {
          error "[$master getName] has $name pins on more than one track grid"
        }
        dict set rules $name [list $pitch $residue]
      }
    }
  }
  return [dict values $rules]
}

# Smallest value at or above a minimum on a grid (origin plus whole steps) that meets every {pitch residue} rule.
proc align_up {minimum origin step rules} {
  set value [expr {$origin + [ceil_div [expr {$minimum - $origin}] $step] * $step}]
  for {set tries 0} {$tries < 100000} {incr tries} {
    set met 1
    foreach rule $rules {
      lassign $rule pitch residue
      if {($value - $residue) % $pitch != 0} {
        set met 0
        break
      }
    }
    if {$met} {
      return $value
    }
    incr value $step
  }
  error "no place on the grid of $step from $minimum meets the track rules {$rules}"
}

# MID CHANNEL
# Fences of one width, centred on each column's product pins, snapped to the sites and kept between two bounds.
proc adder_fences {column_x center width origin site_width low high} {
  return [lmap x $column_x {
    set left [expr {$origin + round(double($x + $center - $width / 2 - $origin) / $site_width) * $site_width}]
    list [expr {max($left, $low)}] [expr {min($left + $width, $high)}]
  }]
}

proc channel_stretches {fences bottom top} {
  set boxes {}
  for {set column 0} {$column < [llength $fences] - 1} {incr column} {
    set left [lindex $fences $column 1]
    set right [lindex $fences [expr {$column + 1}] 0]
    if {$right > $left} {
      lappend boxes [list $left $bottom $right $top]
    }
  }
  return $boxes
}

proc box_area {boxes} {
  set area 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set area [expr {$area + double($x2 - $x1) * ($y2 - $y1)}]
  }
  return $area
}

# Rows under a keep-out are split at its edges, as cut_rows does at macros.
proc cut_rows_under {box} {
  lassign $box x1 y1 x2 y2
  set block [ord::get_db_block]
  foreach row [lmap row [$block getRows] {set row}] {
    set bounds [$row getBBox]
    if {[$bounds yMin] >= $y2 || [$bounds yMax] <= $y1 || [$bounds xMin] >= $x2 || [$bounds xMax] <= $x1} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orientation [$row getOrient]
    set left [$bounds xMin]
    set right [$bounds xMax]
    set y [$bounds yMin]
    odb::dbRow_destroy $row
    if {$x1 - $left >= $step} {
      odb::dbRow_create $block ${name}_west $site $left $y $orientation HORIZONTAL [expr {($x1 - $left) / $step}] $step
    }
    set start [expr {$left + [ceil_div [expr {$x2 - $left}] $step] * $step}]
    if {$right - $start >= $step} {
      odb::dbRow_create $block ${name}_east $site $start $y $orientation HORIZONTAL [expr {($right - $start) / $step}] $step
    }
  }
}

# TAPS
# Taps per row piece as the tap cell places them: one at each end, and one every two tap distances in between.
proc tap_area_of_rows {core_width core_height row_height keepouts min_width tap_master distance_um} {
  set master [[ord::get_db] findMaster $tap_master]
  set tap_area [expr {double([$master getWidth]) * [$master getHeight]}]
  set tap_step [expr {2 * [um $distance_um]}]
  set total 0.0
  for {set y 0} {$y + $row_height <= $core_height} {incr y $row_height} {
    set blocked {}
    foreach box $keepouts {
      lassign $box x1 y1 x2 y2
      if {$y1 < $y + $row_height && $y2 > $y} {
        lappend blocked [list $x1 $x2]
      }
    }
    set start 0
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span x1 x2
      if {$x1 - $start >= $min_width} {
        set total [expr {$total + $tap_area * (2 + double($x1 - $start) / $tap_step)}]
      }
      set start [expr {max($start, $x2)}]
    }
    if {$core_width - $start >= $min_width} {
      set total [expr {$total + $tap_area * (2 + double($core_width - $start) / $tap_step)}]
    }
  }
  return $total
}

# LOGIC GROUPS
# Synthesis keeps an instance's name on its registers only. A group is its registers (and macros, which root it but
# are not members) with the logic in the fan-in of those and of its output ports. The result maps each group to its
# cells and to the macros its fan-in reaches.
proc cone_groups {registers_by_group {ports_by_group {}}} {
  set owner [dict create]
  set macros [dict create]
  dict for {group registers} $registers_by_group {
    dict set macros $group {}
    set roots [get_pins -of_objects $registers -filter "direction == input"]
    if {[dict exists $ports_by_group $group]} {
      lappend roots {*}[dict get $ports_by_group $group]
    }
    set cone [get_fanin -to $roots -flat -only_cells]
    foreach cell $cone {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || $inst eq ""} {
        continue
      }
      set name [$inst getName]
      if {[$inst isBlock]} {
        dict lappend macros $group $name
      } elseif {![get_property $cell is_sequential]} {
        dict set owner $name [expr {[dict exists $owner $name] && [dict get $owner $name] ne $group ? "" : $group}]
      }
    }
  }
  set cells [dict create]
  set group_of_register [dict create]
  dict for {group registers} $registers_by_group {
    dict set cells $group {}
    foreach register $registers {
      dict set group_of_register [get_full_name $register] $group
      set inst [sta::sta_to_db_inst $register]
      if {![$inst isBlock]} {
        dict lappend cells $group $inst
      }
    }
  }

  # Logic in the fan-in of several groups joins the one that most of its fan-out registers belong to.
  set block [ord::get_db_block]
  dict for {name group} $owner {
    if {$group eq ""} {
      set votes [dict create]
      set outputs [get_pins -of_objects [sta::db_inst_to_sta [$block findInst $name]] -filter "direction == output"]
      foreach endpoint [get_fanout -from $outputs -flat -endpoints_only] {
        if {[regsub {/[^/]*$} [get_full_name $endpoint] "" register] && [dict exists $group_of_register $register]} {
          dict incr votes [dict get $group_of_register $register]
        }
      }
      if {[dict size $votes] == 0} {
        continue
      }
      set group [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
    dict lappend cells $group [$block findInst $name]
  }

  # Logic in no group's fan-in (that between registers and a tile, say) joins the group that drives most of it.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isBlock] || [dict exists $owner $name] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set cell [sta::db_inst_to_sta $inst]
    if {[get_property $cell is_sequential]} {
      continue
    }
    set votes [dict create]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] == 0} {
      continue
    }
    foreach start [get_fanin -to $inputs -flat -startpoints_only] {
      if {[regsub {/[^/]*$} [get_full_name $start] "" register] && [dict exists $group_of_register $register]} {
        dict incr votes [dict get $group_of_register $register]
      }
    }
    if {[dict size $votes] > 0} {
      dict lappend cells [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0] $inst
    }
  }
  return [dict map {group registers} $registers_by_group {
    list [dict get $cells $group] [lsort -unique [dict get $macros $group]]
  }]
}

# Cells whose names match any of the patterns. Macros among them (the SRAMs) root the fan-in but join no group.
proc pattern_registers {group patterns} {
  set registers [get_cells -quiet $patterns]
  if {[llength $registers] == 0} {
    error "no cells match the $group patterns {$patterns}"
  }
  return $registers
}

# Column adder registers by the name of their instance.
proc column_adder_registers {pattern} {
  set literal [string map {* ""} $pattern]
  set registers_by_group [dict create]
  foreach cell [get_cells -quiet $pattern] {
    set name [get_full_name $cell]
    set end [expr {[string first $literal $name] + [string length $literal]}]
    if {[regexp -start $end -indices {[./]} $name separator]} {
      set key [string range $name 0 [expr {[lindex $separator 0] - 1}]]
    } else {
      set key $name
    }
    dict lappend registers_by_group $key $cell
  }
  if {[dict size $registers_by_group] == 0} {
    error "no cells match the column adder pattern $pattern"
  }
  return $registers_by_group
}

# A column adder's column is that of the two tiles whose products it adds, so no instance numbering is assumed.
proc adder_columns {groups keys tile_by_index} {
  set tile_index [dict create]
  dict for {index tile} $tile_by_index {
    dict set tile_index [$tile getName] $index
  }
  set result [dict create]
  foreach key $keys {
    lassign [dict get $groups $key] cells macros
    set indexes {}
    foreach name $macros {
      if {[dict exists $tile_index $name]} {
        lappend indexes [dict get $tile_index $name]
      }
    }
    set column [lsort -unique [lmap index $indexes {expr {$index % 4}}]]
    if {[llength $column] != 1 || [llength $indexes] != 2} {
      error "column adder $key adds the products of tiles {$indexes}, expected the two tiles of one column"
    }
    if {[dict exists $result $column]} {
      error "two column adders add the products of column $column"
    }
    dict set result $column $cells
  }
  return [lsort -stride 2 -integer -index 0 $result]
}

proc fence {name boxes cells} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst $cell
  }
}

# PINS
# Ports are spread evenly between two points of an edge, alternating over the given layers, each on a free track.
proc place_edge_pins {ports edge layers from to} {
  set names [lsort -dictionary [lmap port $ports {get_full_name $port}]]
  set count [llength $names]
  if {$count == 0} {
    error "no ports for the $edge edge"
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list [micron [$die xMax]] $along] }
      south { set location [list $along 0] }
      north { set location [list $along [micron [$die yMax]]] }
    }
    place_pin -pin_name $name -layer [lindex $layers [expr {$index % [llength $layers]}]] \
      -location $location -force_to_die_boundary
    incr index
  }
}

# Ports spread along an edge in the order of the macro pins that their registers drive, each as near to those as
# the spacing allows, so that the wires between pin, register and macro run straight across. A port whose registers
# reach no macro keeps the middle of the span.
proc place_edge_pins_by_load {ports edge layers from to} {
  set block [ord::get_db_block]
  set vertical [expr {$edge in {west east}}]
  set targets {}
  foreach port $ports {
    set along {}
    foreach register_pin [get_fanout -from $port -flat -endpoints_only] {
      set register [get_cells -of_objects $register_pin]
      set outputs [get_pins -of_objects $register -filter "direction == output"]
      foreach end [get_fanout -from $outputs -flat -endpoints_only] {
        set iterm [sta::sta_to_db_pin $end]
        if {$iterm eq "NULL" || $iterm eq "" || ![[$iterm getInst] isBlock]} continue
        set box [$iterm getBBox]
        lappend along [expr {$vertical ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
      }
    }
    set target [expr {[llength $along] ? [tcl::mathop::+ {*}$along] / double([llength $along]) : ([um $from] + [um $to]) / 2.0}]
    lappend targets [list [get_full_name $port] $target]
  }
  set targets [lsort -real -index 1 [lsort -dictionary -index 0 $targets]]

  # Pushed apart from the low end, then back from the high end where the span runs out.
  set step [um [expr {($to - $from) / double([llength $targets])}]]
  set step [expr {min($step, [um [expr {$::pin_spacing_tracks * [track_pitch [lindex $layers 0]] / [llength $layers]}]])}]
  set positions {}
  set last [expr {[um $from] - $step}]
  foreach entry $targets {
    set last [expr {max([lindex $entry 1], $last + $step)}]
    lappend positions $last
  }
  set next [expr {[um $to] + $step}]
  for {set index [expr {[llength $positions] - 1}]} {$index >= 0} {incr index -1} {
    set next [expr {min([lindex $positions $index], $next - $step)}]
    lset positions $index $next
  }

  set die [$block getDieArea]
  set index 0
  foreach entry $targets position $positions {
    set along [micron $position]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list [micron [$die xMax]] $along] }
      south { set location [list $along 0] }
      north { set location [list $along [micron [$die yMax]]] }
    }
    place_pin -pin_name [lindex $entry 0] -layer [lindex $layers [expr {$index % [llength $layers]}]] \
      -location $location -force_to_die_boundary
    incr index
  }
}

# Core area less macros with their halos and hard placement blockages, as the floorplan's utilization counts it.
proc free_core_area {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [expr {double([$core dx]) * [$core dy] - [union_area $boxes [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]}]
}

# Area of the union of boxes within a clip box, over the grid their edges make.
proc union_area {boxes clip} {
  lassign $clip cx1 cy1 cx2 cy2
  set xs [list $cx1 $cx2]
  set ys [list $cy1 $cy2]
  set clipped {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set x1 [expr {max($x1, $cx1)}]
    set y1 [expr {max($y1, $cy1)}]
    set x2 [expr {min($x2, $cx2)}]
    set y2 [expr {min($y2, $cy2)}]
    if {$x1 < $x2 && $y1 < $y2} {
      lappend clipped [list $x1 $y1 $x2 $y2]
      lappend xs $x1 $x2
      lappend ys $y1 $y2
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach box $clipped {
      lassign $box x1 y1 x2 y2
      if {$x1 <= $xa && $x2 >= $xb} {
        lappend spans [list $y1 $y2]
      }
    }
    set covered 0
    set top ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y1 y2
      if {$top eq "" || $y1 > $top} {
        incr covered [expr {$y2 - $y1}]
        set top $y2
      } elseif {$y2 > $top} {
        incr covered [expr {$y2 - $top}]
        set top $y2
      }
    }
    set area [expr {$area + double($xb - $xa) * $covered}]
  }
  return $area
}

# Cells that joined after the fences were drawn (port and repair buffers, or logic of no group that the placer put
# inside a fence) join the fence they stand in, so that legalization keeps them there. A cell that stands off the
# rows (over a macro, in a halo or beside the SRAMs) joins the nearest fence and moves into it, unless rows outside
# the fences lie nearer: the legalizer keeps cells of no group out of the fences and would carry it to the strips.
proc adopt_into_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$block findGroup [$region getName]]]
    }
  }
  set open_rows [rows_outside $fences]
  set adopted 0
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set nearest_distance ""
    foreach fence $fences {
      set distance [box_distance $fence $x $y]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $fence
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      continue
    }
    if {$nearest_distance > 0} {
      set row_distance ""
      foreach row $open_rows {
        set distance [box_distance $row $x $y]
        if {$row_distance eq "" || $distance < $row_distance} {
          set row_distance $distance
        }
      }
      if {$row_distance ne "" && $row_distance <= $nearest_distance} {
        continue
      }
      lassign $nearest x1 y1 x2 y2
      set width [$box dx]
      set height [$box dy]
      $inst setLocation [expr {min(max([$box xMin], $x1), $x2 - $width)}] [expr {min(max([$box yMin], $y1), $y2 - $height)}]
      incr moved
    }
    [lindex $nearest 4] addInst $inst
    incr adopted
  }
  puts "fences: $adopted cells joined a fence, $moved of them moved into it from off the rows"
}

# Pieces of the rows that no fence covers.
proc rows_outside {fences} {
  set pieces {}
  foreach row [[ord::get_db_block] getRows] {
    set bounds [$row getBBox]
    set cuts {}
    foreach fence $fences {
      lassign $fence x1 y1 x2 y2
      if {$y1 < [$bounds yMax] && $y2 > [$bounds yMin] && $x1 < [$bounds xMax] && $x2 > [$bounds xMin]} {
        lappend cuts [list $x1 $x2]
      }
    }
    set start [$bounds xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut x1 x2
      if {$x1 > $start} {
        lappend pieces [list $start [$bounds yMin] $x1 [$bounds yMax]]
      }
      set start [expr {max($start, $x2)}]
    }
    if {[$bounds xMax] > $start} {
      lappend pieces [list $start [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    }
  }
  return $pieces
}

proc box_distance {box x y} {
  lassign $box x1 y1 x2 y2
  return [expr {max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2)}]
}

# PORT BUFFERS
# Top row of a fence's box that reaches farthest east, in database units.
proc east_box_top_row {fence_name} {
  set block [ord::get_db_block]
  set region [$block findRegion $fence_name]
  if {$region eq "NULL"} {
    error "no fence $fence_name"
  }
  set east ""
  foreach box [$region getBoundaries] {
    if {$east eq "" || [$box xMax] > [$east xMax]} {
      set east $box
    }
  }
  set row_height [[find_site $::site_name] getHeight]
  return [list [$east xMin] [expr {[$east yMax] - $row_height}] [$east xMax] [$east yMax]]
}

proc band_top_row {} {
  return [east_box_top_row band]
}

# Each port's buffer goes to the box, below or beside its pin, for the legalizer to settle.
proc move_port_buffers {ports box} {
  set block [ord::get_db_block]
  lassign $box x1 y1 x2 y2
  set moved 0
  foreach port $ports {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
      set width [[$inst getMaster] getWidth]
      set x [expr {min(max($pin_x - $width / 2, $x1), $x2 - $width)}]
      set y [expr {min(max($pin_y, $y1), $y2 - [[$inst getMaster] getHeight])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  puts "port buffers: $moved moved next to their loads"
}

# CLOCK TRUNK
# A clock buffer placed by hand at x, y in microns, fed from a net. Returns the clock net that it drives,
# named after it.
proc place_clock_buffer {name cell input x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "clock: no cell $cell"
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  return $net
}

# Buffers side by side, each feeding the next. Returns the net of every stage, first to last.
proc place_delay_line {name cell input stages x y} {
  set width [micron [[[ord::get_db] findMaster $cell] getWidth]]
  set nets {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set input [place_clock_buffer ${name}_$stage $cell $input [expr {$x + $stage * $width}] $y]
    lappend nets $input
  }
  return $nets
}

proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [micron $x] [micron $y]]
}

proc mean_place {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [pin_place $iterm] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Clock pins split into parts of about equal count, each cut across the longer side of its pins' extent.
proc split_by_place {iterms parts} {
  if {$parts <= 1 || [llength $iterms] < 2} {
    return [list $iterms]
  }
  set places [lmap iterm $iterms {list $iterm {*}[pin_place $iterm]}]
  set xs [lmap entry $places {lindex $entry 1}]
  set ys [lmap entry $places {lindex $entry 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set places [lsort -real -index [expr {$wide ? 1 : 2}] $places]
  set first [expr {$parts / 2}]
  set cut [expr {round(double([llength $places]) * $first / $parts)}]
  set low [lmap entry [lrange $places 0 [expr {$cut - 1}]] {lindex $entry 0}]
  set high [lmap entry [lrange $places $cut end] {lindex $entry 0}]
  return [concat [split_by_place $low $first] [split_by_place $high [expr {$parts - $first}]]]
}

# Each part of a group of clock pins gets a tap buffer at the mean place of its pins, fed from the given net.
# Returns the tap nets, for the tree builder to fill in.
proc hang_on_taps {name iterms parts cell input} {
  set nets {}
  set index 0
  foreach part [split_by_place $iterms $parts] {
    set net [place_clock_buffer ${name}_$index $cell $input {*}[mean_place $part]]
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $net
    }
    lappend nets $net
    incr index
  }
  return $nets
}

# Register and clock gate clock pins of a net whose instances match one of the patterns.
proc clock_pins_of {net {patterns *}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} continue
    set name [[$iterm getInst] getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $iterm
        break
      }
    }
  }
  return $found
}

# Clock pins of registers and macros below a clock net, through buffers, inverters and clock gates.
proc clock_sinks_below {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^ICG} $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[$inst isBlock] || [regexp {^(SDF|DFF)} $master]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Mean late rise arrival over pins, in ps.
proc mean_arrival {names} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $names])}]
}

# Buffers put in ahead of a clock cell's input, beside it.
proc delay_ahead {inst cell count} {
  set input [$inst findITerm [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name [$inst getName]_delay
    set suffix 0
    while {[[ord::get_db_block] findInst ${name}_$suffix] ne "NULL"} {
      incr suffix
    }
    set net [place_clock_buffer ${name}_$suffix $cell [$input getNet] [micron $x] [micron $y]]
    $input disconnect
    $input connect $net
  }
}

# Each tap whose sinks are clocked at least half a step before its target gets buffers ahead of it, a step
# each. Taps are {instance target}.
proc balance_taps {taps cell step} {
  foreach tap $taps {
    lassign $tap inst target
    set output [$inst findITerm [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    set early [expr {$target - [mean_arrival [clock_sinks_below [$output getNet]]]}]
    set count [expr {max(0, int(floor($early / $step + 0.5)))}]
    delay_ahead $inst $cell $count
    puts [format "clock: %s %.1f ps early, %d buffers ahead" [$inst getName] $early $count]
  }
  estimate_parasitics -placement
}
