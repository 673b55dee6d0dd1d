set_thread_count $::env(THREADS)
source flow/common/corners.tcl
source flow/top/settings.tcl
source flow/top/helpers.tcl
source flow/top/stages.tcl
read_macro_corner_libraries

read_db $::env(IN)
source flow/common/design.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set report [open $::env(OUT)/eco_cells.rpt w]

# START
# Fill comes out, so that the new cells find free sites; the final stage fills the rows again.
# The released wires' lengths are kept, to find the nets that the router later takes round the new
# cells.
proc wire_lengths {} {
  set lengths [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set lengths [$net getName] [$wire getLength]
    }
  }
  return $lengths
}

# Released nets whose wire grew by over a third and 10 um lose it and are routed again, three rounds
# at most. Around new cells the detailed router may push a neighbour's wire far round: one net of the
# last column's adder went from 73 to 264 um and took 150 ps from the ring output registers.
proc reroute_detours {lengths report} {
  set block [ord::get_db_block]
  set file [open $report a]
  for {set round 1} {$round <= 3} {incr round} {
    set nets {}
    dict for {name length} $lengths {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
      set now [[$net getWire] getLength]
      if {$now > 1.33 * $length + 10000} {
        lappend nets $net
        puts $file [format "detour round %d: %s %.1f um, released %.1f um" $round $name [expr {$now / 1000.0}] [expr {$length / 1000.0}]]
      }
    }
    puts "detours: round $round, [llength $nets] nets"
    if {[llength $nets] == 0} break
    global_route -start_incremental
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc [file rootname $report]_$round.drc -verbose 1
  }
  close $file
}

set released_lengths [wire_lengths]
set start [layout_snapshot]
remove_fillers
set released [layout_snapshot]
set_global_routing_layer_adjustment $signal_layers $route_adjustment
foreach layer $pin_free_layers {
  set_global_routing_layer_adjustment $layer 0.0
}
global_route -start_incremental

# PATCH CELLS
# One row a pin: cell, master, the released register it stands beside, pin, and what the pin
# joins (a released net, the clock of the register beside, the patch's own net, or the D pin of
# the released read-data register).
proc db_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

proc released_inst {name} {
  set inst [[ord::get_db_block] findInst [string trimleft $name "\\"]]
  if {$inst eq "NULL"} {
    error "eco: no released cell $name"
  }
  return $inst
}

# A released signal's repeater tree: every net that carries it through buffers and inverters, with
# its parity (1 where it carries the complement).
proc tree_nets {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current parity
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    lappend found $entry
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $master kind]} continue
      set output [[$iterm getInst] findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      lappend queue [list [$output getNet] [expr {$kind eq "INV" ? 1 - $parity : $parity}]]
    }
  }
  return $found
}

# The net of that tree with a pin nearest to a released cell. Where it carries the complement, a
# new inverter beside that pin gives the signal back. Returns the net to connect.
set local_inverters 0
proc tree_net_near {net inst} {
  global local_inverters
  set x [[$inst getBBox] xMin]
  set y [[$inst getBBox] yMin]
  set best ""
  foreach entry [tree_nets $net] {
    lassign $entry candidate parity
    foreach iterm [$candidate getITerms] {
      set box [[$iterm getInst] getBBox]
      set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_parity $parity
        set best_distance $distance
        set best_place [[$iterm getInst] getLocation]
      }
    }
  }
  if {$best_parity == 0} {
    return $best
  }
  set block [ord::get_db_block]
  set name eco_saturation_local_inverter_$local_inverters
  incr local_inverters
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] $name]
  [$inverter findITerm A] connect $best
  set output [odb::dbNet_create $block ${name}_Y]
  [$inverter findITerm Y] connect $output
  $inverter setLocation {*}$best_place
  $inverter setPlacementStatus PLACED
  return $output
}

# A clamp decision is read from a copy of the gate that drives it, beside that gate, so that the
# released net, which feeds a beam's 24 output registers with little slack, takes no new load.
# Where the net carries the complement, the copy is the complementary cell (master given, else -).
# Returns the copy's output net.
set tap_copies [dict create]
proc copy_driver {net_name copy_name copy_master} {
  set block [ord::get_db_block]
  set net [$block findNet [string trimleft $net_name "\\"]]
  if {$net eq "NULL"} {
    error "eco: no released net $net_name"
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1} {
    error "eco: tap $net_name has [llength $drivers] drivers"
  }
  set driver [lindex $drivers 0]
  set original [$driver getInst]
  set master [$original getMaster]
  if {$copy_master ne "-"} {
    set master [[ord::get_db] findMaster $copy_master]
    if {$master eq "NULL"} {
      error "eco: no master $copy_master"
    }
  }
  set copy [odb::dbInst_create $block $master $copy_name]
  foreach iterm [$original getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm $pin] connect [$iterm getNet]
    }
  }
  set output [odb::dbNet_create $block ${copy_name}_[[$driver getMTerm] getName]]
  [$copy findITerm [[$driver getMTerm] getName]] connect $output
  $copy setLocation {*}[$original getLocation]
  $copy setPlacementStatus PLACED
  puts "tap: $net_name read from $copy_name ([$master getName]), a copy of [$original getName] ([[$original getMaster] getName])"
  return $output
}

set rows {}
set file [open $::env(PATCH_CELLS)]
foreach line [split [read $file] "\n"] {
  if {$line eq ""} continue
  lappend rows [split $line "\t"]
}
close $file

set new_cells [dict create]
foreach row $rows {
  lassign $row name master beside pin kind target
  if {[dict exists $new_cells $name]} continue
  if {[$block findInst $name] ne "NULL"} {
    error "eco: $name is already in the released design"
  }
  # Flops take their scan twin, as the flow's scan swap gives every flop.
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
    set master SDFHx${size}_ASAP7_75t_${flavour}
  }
  set db_master [[ord::get_db] findMaster $master]
  if {$db_master eq "NULL"} {
    error "eco: no master $master"
  }
  dict set new_cells $name [odb::dbInst_create $block $db_master $name]
  if {$beside ne ""} {
    dict set new_cells $name [dict get $new_cells $name]
  }
}

set beside_of [dict create]
foreach row $rows {
  lassign $row name master beside pin kind target
  set inst [dict get $new_cells $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  if {$beside ne ""} {
    dict set beside_of $name [released_inst $beside]
  }
  switch -- $kind {
    released {
      set net [$block findNet [string trimleft $target "\\"]]
      if {$net eq "NULL"} {
        error "eco: no released net $target"
      }
      $iterm connect $net
    }
    tap {
      lassign $target net_name copy_master
      if {![dict exists $tap_copies $net_name]} {
        dict set tap_copies $net_name [copy_driver $net_name eco_saturation_tap_[dict size $tap_copies] $copy_master]
      }
      $iterm connect [dict get $tap_copies $net_name]
    }
    released_near {
      lassign $target net_name near
      set net [$block findNet [string trimleft $net_name "\\"]]
      if {$net eq "NULL"} {
        error "eco: no released net $net_name"
      }
      set local [tree_net_near $net [released_inst $near]]
      $iterm connect $local
      puts $report "tap: $name/$pin on [$local getName] ($net_name near $near)"
    }
    clock {
      $iterm connect [[[released_inst $beside] findITerm CLK] getNet]
    }
    patch {
      $iterm connect [db_net $target]
    }
    read_data {
      set register [released_inst $target]
      set net [db_net eco_saturation_read_data_next]
      [$register findITerm D] disconnect
      [$register findITerm D] connect $net
      $iterm connect $net
      puts $report "reconnected: [$register getName]/D to the patch"
    }
    default {
      error "eco: unknown connection $kind"
    }
  }
}

# SCAN PINS OF THE NEW FLOPS
# Each takes the scan enable of the flop beside it.
set flops [dict create]
dict for {name beside} $beside_of {
  set inst [dict get $new_cells $name]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops $name $beside
    [$inst findITerm SE] connect [[$beside findITerm SE] getNet]
  }
}

# PLACEMENT
# A new flop starts on the flop beside it, as does the gate that drives the read-data register's D
# pin, which takes the released read data late. Every other gate starts at the mean of the placed
# cells that it joins, four times over, so that gates between new cells settle between them. On a
# released net only the driver counts, since a tree's far sinks would pull the gate away.
# Legalizing then moves only the new cells into free sites.
proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

dict for {name beside} $beside_of {
  set inst [dict get $new_cells $name]
  $inst setLocation {*}[$beside getLocation]
  $inst setPlacementStatus PLACED
}
for {set pass 0} {$pass < 4} {incr pass} {
  dict for {name inst} $new_cells {
    if {[dict exists $beside_of $name]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set patch_net [string match eco_saturation_* [$net getName]]
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
        if {!$patch_net && ![$other isOutputSignal]} continue
        lassign [inst_point $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} continue
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
dict for {name inst} $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "eco: $name joins no placed cell"
  }
}

# SPARE CELLS
# Groups over the top's logic, every cell within 50 um of one. Three places are kept free of them:
# the last column's adders where they meet the ring output's saturators, in the band east of the
# tiles, and the mid channel's east end, where the released global route is fullest. A first trial
# put groups there, and the router's detours around them took 170 ps from the ring output registers.
# Utilization is taken over the rows outside the tiles, the SRAMs and their halos, as the flow's
# summary gives it.
source flow/eco/spares.tcl
set dbu [$block getDbUnitsPerMicron]
add_spare_groups -pitch {30 30} -bound 50 -search 12 -avoid {{198 94 214 108} {233 93 249 108} {262 97 278 112}} \
  -free_area [expr {[free_core_area] / $dbu / $dbu}] -report $::env(OUT)/spares.rpt

legalize_changed [snapshot_masters $released]
dict for {name inst} $new_cells {
  lassign [$inst getLocation] x y
  puts $report [format "%-48s %-22s %8.3f %8.3f" $name [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# SCAN CHAINS
# Each new flop joins the chain of the flop beside it, right after it. Its QN already drives the
# patch, and the chain's next scan input moves to it.
proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin drives nothing"
  }
  return $net
}

dict for {name beside} $flops {
  link_after $beside [dict get $new_cells $name]
  puts $report "scan: $name after [$beside getName]"
}
close $report

# ROUTE THE CHANGE
set touched [touched_nets $released]
puts "eco: [llength $touched] nets to route again"
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(OUT)/congestion.rpt
detailed_route -output_drc $::env(OUT)/drc_eco.rpt -verbose 1
reroute_violations $::env(OUT)/drc_eco.rpt $::env(OUT)/drc_round
reroute_detours $released_lengths $::env(OUT)/detours.rpt

# TIMING OF THE ROUTED CHANGE
write_def $::env(OUT)/routed.def
extract_from_def $::env(OUT)/routed.def $::env(OUT)/routed.spef [macro_lef_files]
read_spef $::env(OUT)/routed.spef
set ::clock_tree_built 1
read_sdc constraints/essence_bf.flow.sdc
set_propagated_clock [all_clocks]
read_spef $::env(OUT)/routed.spef
set report_dir $::env(OUT)/before
file mkdir $report_dir
source flow/top/report.tcl

# REPAIR
# Slew and load limits first, which the new nets between the status bit and the read-data register
# break. Then only ends under the released ECO's margins are repaired: setup by sizing the cells of
# failing paths, and hold by padding only the ends that miss it. Every changed cell is listed.
set eco_setup_margin 10                 ;# ps, as the released ECO aims
set test_controls [get_ports {scan_en test_mode}]
set repaired [layout_snapshot]
global_route -start_incremental
repair_design
set_case_analysis 0 $test_controls
repair_timing_in_place -setup -unplaced -setup_margin $eco_setup_margin -skip_buffering -fewest_cells
repair_timing_in_place -hold -unplaced -hold_margin $eco_hold_margin -missed_only
unset_case_analysis $test_controls
# A released cell keeps its place, so it may only change its threshold flavour: a repair that gave it
# a larger size takes instead its own size in the fastest flavour.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || [string match eco_saturation_* $name]} continue
  set before [lindex [dict get $start $name] 0]
  set after [[$inst getMaster] getName]
  if {$before eq $after} continue
  set before_master [[ord::get_db] findMaster $before]
  if {[[$inst getMaster] getWidth] == [$before_master getWidth]} continue
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $before -> base flavour]} {
    error "eco: $name was $before"
  }
  $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  puts "eco: $name kept in its footprint as ${base}_ASAP7_75t_SL, not $after"
}
legalize_changed [snapshot_masters $repaired]
set report [open $::env(OUT)/eco_cells.rpt a]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $repaired $name]} {
    puts $report "repair added: $name [[$inst getMaster] getName]"
  } elseif {[lindex [dict get $repaired $name] 0] ne [[$inst getMaster] getName]} {
    puts $report "repair resized: $name [lindex [dict get $repaired $name] 0] to [[$inst getMaster] getName]"
  }
}
close $report
set touched [touched_nets $repaired]
puts "eco repair: [llength $touched] nets to route again"
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(OUT)/congestion_repair.rpt
detailed_route -output_drc $::env(OUT)/drc_repair.rpt -verbose 1
reroute_violations $::env(OUT)/drc_repair.rpt $::env(OUT)/drc_repair_round
reroute_detours $released_lengths $::env(OUT)/detours_repair.rpt

# No released cell may have moved.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || [string match FILLER_* $name]} continue
  if {[lrange [dict get $start $name] 1 2] ne [$inst getLocation]} {
    error "eco: released cell $name moved"
  }
}

write_db $::env(OUT)/essence_bf.odb
write_def $::env(OUT)/essence_bf.def

# TIMING AFTER THE ECO
extract_from_def $::env(OUT)/essence_bf.def $::env(OUT)/essence_bf.spef [macro_lef_files]
read_spef $::env(OUT)/essence_bf.spef
set report_dir $::env(OUT)
source flow/top/report.tcl
