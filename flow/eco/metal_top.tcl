set_thread_count $::env(THREADS)
source flow/common/corners.tcl
source flow/top/settings.tcl
source flow/top/helpers.tcl
source flow/top/stages.tcl
read_macro_lefs
read_macro_corner_libraries

# The router holds a net's wires only where they are special, so this session reads the released
# DEF, turns every wire that the change does not touch into special wiring, and routes the rest.
# The splice step then takes only the changed nets' wiring from it.
read_def $::env(IN_DEF)
source flow/common/design.tcl
set block [ord::get_db_block]

proc find_instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "metal eco: no instance $name"
  }
  return $inst
}

# CHANGE
# Each row connects one pin to a net. The pin leaves its released net, and a net that does not
# exist yet is created.
set kinds [dict create]
set handle [open $::env(CHANGE)]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq "" || [string match "#*" $line]} continue
  lassign [split $line "\t"] name pin net_name
  set inst [find_instance $block $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal eco: no pin $pin on $name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    dict set kinds $net_name new
  } elseif {![dict exists $kinds $net_name]} {
    dict set kinds $net_name tapped
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} {
      error "metal eco: $name/$pin is already on $net_name"
    }
    set old_name [$old getName]
    if {[string match spare_*_tie* $old_name]} {
      dict set kinds $old_name freed_tie
    } elseif {![dict exists $kinds $old_name] || [dict get $kinds $old_name] eq "tapped"} {
      dict set kinds $old_name rewired
    }
    $iterm disconnect
  }
  $iterm connect $net
}
close $handle

# HELD WIRING
# Every other signal net keeps its shapes as special wiring, which the router leaves in place.
set held 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $kinds [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal eco: $held nets held as special wiring"

# CHANGED NETS
set report [open $::env(OUT)/nets.rpt w]
dict for {name kind} $kinds {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $report "$kind $name"
}
close $report

# ROUTE
# The change's wires stay on the lowest layers that reach it.
set_routing_layers -signal $::env(METAL_ECO_LAYERS) -clock $::env(METAL_ECO_LAYERS)
global_route -allow_congestion -congestion_report_file $::env(OUT)/congestion_change.rpt -verbose
# The router writes its congestion report only where a gcell edge is over capacity.
if {![file exists $::env(OUT)/congestion_change.rpt]} {
  close [open $::env(OUT)/congestion_change.rpt w]
}
detailed_route -output_drc $::env(OUT)/drc_change.rpt -verbose 1
write_def $::env(OUT)/change.def
