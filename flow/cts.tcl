source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_stage_corners detail_place

# PORT BUFFERS
# Every port that switches meets one buffer and nothing else, so that the
# top sees one known pin load and drive. A buffer goes in where repair left
# a port on logic, a register or a net with other loads, and is kept from
# later repairs, which would otherwise take it out again.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $port_buffer]
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq $clock_port} {
    continue
  }
  set pins [$net getITerms]
  if {[llength $pins] == 1 && [[[[lindex $pins 0] getInst] getMaster] getName] eq $port_buffer} {
    continue
  }
  # The port keeps its own net, which carries the port's name in the
  # netlist; the logic moves to a new inner net on the far side of the buffer.
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$count]
  set inner_net [odb::dbNet_create $block port_net_$count]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMax]
  $buffer setPlacementStatus PLACED
  foreach iterm $pins {
    $iterm connect $inner_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $net
  }
  $buffer setDoNotTouch 1
  incr count
}
global_connect
detailed_placement
puts "cts: $count ports buffered"

# TREE
# The SRAM clock pins stay on the clock net while the tree is built, and
# the builder balances them with the registers. Hung on leaf nets after the
# tree, they were clocked later and took more hold buffers.
set skew_args {}
if {[llength [info procs cts_skew_args]]} {
  set skew_args [cts_skew_args $clock_max_skew]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$skew_args

detailed_placement

# CONSTRAINTS AFTER THE TREE
# The port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_corners cts_built

# TIMING REPAIR
repair_design -max_wire_length $max_wire_length \
  -slew_margin $slew_margin -cap_margin $cap_margin
repair_setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_clock_skew -digits 1 >> $report_dir/cts.rpt
report_clock_latency -digits 1 >> $report_dir/cts.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_dir/cts.rpt
report_corners cts

save_stage cts def
