set_thread_count $::env(THREADS)
source flow/common/setup.tcl
source flow/top/settings.tcl
source flow/top/helpers.tcl
source flow/top/stages.tcl
read_macro_libraries

read_db $::env(IN)
source flow/common/design.tcl
read_sdc constraints/essence_bf.flow.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
drop_fences
hold_port_buffers $held_ports

# TOP SEGMENTS
# The top's own flops are stitched by the shared script into one segment per scan port pair, cut
# into vertical stripes of equal count from west to east. Each segment then leaves for its tiles
# instead of its scan output.
source flow/common/scan_stitch.tcl
file rename -force $::env(OUT)/scan_chains.rpt $::env(OUT)/scan_segments.rpt

# SYNCHRONIZERS
# A synchronizer's first stage may feed nothing but its second stage, also in the chain, so the
# second stage is moved to follow the first.
foreach first [lsort [lmap cell [get_cells -quiet u_reset.u_sync_*.first_stage*] {get_full_name $cell}]] {
  set second [string map {first_stage data_out} $first]
  set first_inst [$block findInst $first]
  set second_inst [$block findInst $second]
  if {$first_inst eq "NULL" || $second_inst eq "NULL"} {
    error "scan: no second stage $second for $first"
  }
  if {[chain_successor $first_inst] eq [$second_inst findITerm SI]} continue
  unlink_from_chain $second_inst
  link_after $first_inst $second_inst
  puts "scan: $second moved behind $first"
}

# TILE CHAINS
# Chain j runs from its top segment through chain j mod 4 of the south tile of column j div 4,
# then the same chain of the north tile above it, to scan_out[j]. The tiles' scan inputs lose
# the ties that the netlist gave them.
set tile_chain_flops [tile_chain_lengths $::env(TILE_SCAN_REPORT)]
set report [open $::env(OUT)/scan_chains.rpt w]
puts $report [format "%-6s %8s %8s %8s %8s  %-12s %-12s %s" chain top south north flops from through to]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set column [expr {$chain / 4}]
  set bit [expr {$chain % 4}]
  set south [$block findInst u_tile_$column]
  set north [$block findInst u_tile_[expr {$column + 4}]]
  set scan_out [lindex $scan_outputs $chain]
  set segment_end [$scan_out getNet]
  $scan_out disconnect

  set previous $segment_end
  foreach tile [list $south $north] {
    set scan_in [$tile findITerm scan_in\[$bit\]]
    set tied [$scan_in getNet]
    $scan_in disconnect
    $scan_in connect $previous
    if {$tied ne "NULL"} {
      remove_dead_drivers $tied
    }
    set previous [output_net $tile scan_out\[$bit\]]
  }
  $scan_out connect $previous

  set segment [llength [lindex $orders $chain]]
  set tile_flops [lindex $tile_chain_flops $bit]
  set flops [expr {$segment + 2 * $tile_flops}]
  lappend lengths $flops
  puts $report [format "%-6d %8d %8d %8d %8d  %-12s %-12s %s" $chain $segment $tile_flops $tile_flops $flops \
    [[lindex $scan_inputs $chain] getName] "[$south getName] [$north getName]" [$scan_out getName]]
}
set spread [expr {double([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::max {*}$lengths]}]
puts $report [format "spread %.1f %% of the longest chain" [expr {100 * $spread}]]
close $report
if {$spread > 0.10} {
  error "scan: chain lengths $lengths differ by more than 10%"
}
check_chains $chains $scan_inputs $scan_outputs

# CHAIN WIRES
# The links to the north tiles cross the die. The placement's repair buffers are taken out and
# the nets buffered afresh, chains and scan enable tree included, and the functional paths are
# repaired with the test controls held at 0.
set removed [repair_buffers]
remove_buffers {*}$removed
puts "scan: [llength $removed] repair buffers removed"

# CHAIN ENDS
# A chain that starts or ends on a tile's pin or far inside the die would leave its scan port to
# drive, or be driven over, the whole wire, so every scan port gets a fast buffer of its own beside
# its pin, as the other ports have. The buffer and its net to the pin stay; the long wire behind it
# is buffered by the repair below.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach port [concat $scan_inputs $scan_outputs] {
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
  insert_buffer -net [[$port getNet] getName] -buffer_cell $scan_port_buffer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name scan_port_buffer_$index -net_name scan_port_$index
  set net [$port getNet]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
  incr index
}

estimate_parasitics -placement
repair_design
detailed_placement
set test_controls [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_controls
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
set_case_analysis 0 $test_controls
estimate_parasitics -placement
report_checks -path_delay max -through [get_pins u_tile_*/scan_*] -group_path_count 16 -digits 1 > $::env(OUT)/scan_paths.rpt
unset_case_analysis $test_controls
set report_dir $::env(OUT)
source flow/top/report.tcl
report_scan_enable $::env(OUT)/scan_enable.rpt

write_db $::env(OUT)/essence_bf.odb
write_def $::env(OUT)/essence_bf.def
