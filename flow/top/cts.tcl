source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_top_corners fences

set block [ord::get_db_block]

# STRIP FENCES
# The fences have held the strip units in place through placement. Left in
# place, they would keep every new cell out of the strips, since port
# buffers, clock buffers and repair cells join no fence. The legalizer then
# stacked these along the fences' edges, where the router left most of its
# violations. The fences are taken off before the first new cell.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

proc add_buffer {name master_name x y input_net loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType [$input_net getSigType]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $inst
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# SPINE AND COLUMNS
# Column g holds u_engine<g> in the north row and u_engine<g+4> in the
# south row, whose clock pins face each other across the spine.
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_cell} {
    continue
  }
  regexp {u_engine([0-7])$} [$inst getName] -> index
  set box [$inst getBBox]
  if {$index < 4} {
    set spine_top [expr {min($spine_top, [$box yMin])}]
    set pin_box [[$inst findITerm $partition_clock_pin] getBBox]
    set column_x($index) [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  } else {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  }
}
set spine_bottom [ord::dbu_to_microns $spine_bottom]
set spine_top [ord::dbu_to_microns $spine_top]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set spine_entry [expr {$spine_bottom + 2 * $macro_halo}]

# PORT BUFFERS
# Every port that switches meets one buffer and nothing else, next to its
# pin. The clock ports get theirs with the trunk below. A buffer for a south
# pin, which lies under the south row, goes to the spine edge above it, so
# that the wire from the pin rises straight over the partition on the top
# layer. Left where the placer put it, beside a partition, its wire had to
# cross the partition where no layer runs that way.
set buffer_master [[ord::get_db] findMaster $port_buffer]
set clock_ports [list $core_clock_port $control_clock_port]
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $clock_ports ||
      [string match "$scan_clock_port\\\[*" $name]} {
    continue
  }
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [ord::dbu_to_microns [$box yMin]]
  if {$y < $spine_bottom} {
    set y $spine_entry
  }
  set pins [$net getITerms]
  if {[llength $pins] == 1 && [[[[lindex $pins 0] getInst] getMaster] getName] eq $port_buffer} {
    set buffer [[lindex $pins 0] getInst]
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setDoNotTouch 1
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    add_buffer port_buffer_$count $port_buffer $x $y $net [input_loads $net]
  } else {
    # The port keeps its own net, which the buffer drives, and the cells
    # move to a new one. A net that kept the port's name without the port
    # was read as the port's own by sign-off's export, as a loop with two
    # drivers.
    set inner_net [odb::dbNet_create $block port_buffer_${count}_net]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner_net
    }
    set buffer [odb::dbInst_create $block $buffer_master port_buffer_$count]
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
  }
  incr count
}
puts "cts: $count ports buffered"

# HEADER WIRE
# A header input reaches its port register with no logic, and hold at FF
# and SS needs some 60 and 110 ps of data delay there. A cell costs at SS
# about twice what it gives at FF, while an extracted wire's delay is about
# the same at both corners, so the hold delay is made of wire and the
# path has as few cell stages as it can: the port buffer, as strong as the
# wire needs, drives a wire up or down the west strip to a buffer that
# drives it back to a driver beside the register, which gives D a sharp
# edge and so a short setup time. Each bit's turning point is chosen from
# its register's place, so that the squares of its two legs add up to the
# same sum for every bit (a leg's delay grows with its length squared) and
# every bit gets the same delay (runs, Release 1.3.1).
if {[info exists header_wire]} {
  lassign $header_wire wire_ports port_master far_master driver_master legs_um2 leg_layers leg_min leg_max
  set leg_nets {}
  set die_bottom [expr {[ord::dbu_to_microns [[$block getDieArea] yMin]] + 2 * $macro_halo}]
  set die_top [expr {[ord::dbu_to_microns [[$block getDieArea] yMax]] - 2 * $macro_halo}]
  set count 0
  set ups {}
  set backs {}
  foreach bterm [$block getBTerms] {
    if {![string match $wire_ports [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set pins [[$bterm getNet] getITerms]
    set buffer [[lindex $pins 0] getInst]
    if {[llength $pins] != 1 || [[$buffer getMaster] getName] ne $port_buffer} {
      error "cts: $port_buffer is not the only load of [$bterm getName]"
    }
    $buffer setDoNotTouch 0
    $buffer swapMaster [[ord::get_db] findMaster $port_master]
    $buffer setDoNotTouch 1
    set net [[$buffer findITerm Y] getNet]
    set loads [input_loads $net]
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isSequential]} {
      error "cts: [$bterm getName] does not end on one register"
    }
    lassign [$buffer getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    lassign [[[lindex $loads 0] getInst] getLocation] reg_x reg_y
    set reg_x [ord::dbu_to_microns $reg_x]
    set reg_y [ord::dbu_to_microns $reg_y]
    set best {}
    foreach direction {1 -1} {
      for {set step 0} {$step <= 400} {incr step} {
        set up [expr {$step * 0.5}]
        set far_y [expr {$y + $direction * $up}]
        if {$far_y < $die_bottom || $far_y > $die_top} {
          break
        }
        set back [expr {abs($x - $reg_x) + abs($far_y - $reg_y)}]
        set cost [expr {abs($up * $up + $back * $back - $legs_um2) + 0.01 * abs($up - $back)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $far_y $up $back]
        }
      }
    }
    lassign $best cost far_y up back
    set far [add_buffer header_wire_far_$count $far_master $x $far_y $net $loads]
    set far_net [[$far findITerm Y] getNet]
    set driver [add_buffer header_d_driver_$count $driver_master $reg_x $reg_y $far_net [input_loads $far_net]]
    # Repair keeps off these nets: a buffer that setup repair puts on a leg
    # splits its wire and cuts its delay, which hold repair then puts back
    # as cells, each costing twice at SS what it gives at FF.
    foreach held [list [$bterm getNet] $net $far_net [[$driver findITerm Y] getNet]] {
      $held setDoNotTouch 1
    }
    lappend leg_nets [$net getName] [$far_net getName]
    lappend ups $up
    lappend backs $back
    incr count
  }
  # Where the settings ask for it, each leg keeps to given layers and a
  # routed length within a band (runs, Release 1.3.1).
  if {$leg_layers ne ""} {
    if {![llength [info procs hold_net_routing]]} {
      error "cts: the header legs ask for layers and lengths, and this router has no way to keep them"
    }
    hold_net_routing $leg_nets $leg_layers $leg_min $leg_max
  }
  puts [format "cts: %d header inputs, legs up %.1f to %.1f um, back %.1f to %.1f um" $count \
    [tcl::mathfunc::min {*}$ups] [tcl::mathfunc::max {*}$ups] [tcl::mathfunc::min {*}$backs] [tcl::mathfunc::max {*}$backs]]
}

# GROUP MUXES
# Each group's mux stands in the middle of the spine under its column, where
# its tree reaches both partitions' clock pins and the column's cells at
# equal length.
set muxes [group_muxes]
dict for {group mux} $muxes {
  set x $column_x($group)
  $mux setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $spine_middle]
  $mux setPlacementStatus PLACED
}

# CORE CLOCK TRUNK
# The trunk is an H across the spine: a root buffer above the clk pin feeds
# one branch buffer midway between columns 0 and 1 and one between columns
# 2 and 3, and each branch feeds its two muxes. The four paths from the pin
# to a mux have the same cells and the same wire length.
set core_net [$block findNet $core_clock_port]
set clock_pin_x [ord::dbu_to_microns [[[$block findBTerm $core_clock_port] getBBox] xMin]]
set west_x [expr {($column_x(0) + $column_x(1)) / 2}]
set east_x [expr {($column_x(2) + $column_x(3)) / 2}]
set root_x [expr {($west_x + $east_x) / 2}]
set root [add_buffer clock_trunk_root $trunk_buffer $root_x $spine_middle $core_net {}]
set trunk_net [[$root findITerm Y] getNet]
set branch_loads(west) {}
set branch_loads(east) {}
dict for {group mux} $muxes {
  lappend branch_loads([expr {$group < 2 ? "west" : "east"}]) [$mux findITerm $mux_clock_pin]
}
foreach side {west east} x [list $west_x $east_x] {
  add_buffer clock_trunk_$side $trunk_buffer $x $spine_middle $trunk_net $branch_loads($side)
}
puts [format "cts: trunk root at %.1f um, branches at %.1f and %.1f um, pin at %.1f um" \
  $root_x $west_x $east_x $clock_pin_x]

# SCAN CLOCK ENTRIES
# Each scan clock enters by a buffer at the spine edge above its pin and
# runs to its group's mux, and to the control port's mux for group 1.
# Delay cells are added below to match each entry to its trunk path.
for {set group 0} {$group < 4} {incr group} {
  set net [$block findNet "$scan_clock_port\[$group\]"]
  set x [ord::dbu_to_microns [[[$block findBTerm "$scan_clock_port\[$group\]"] getBBox] xMin]]
  add_buffer scan_clock_entry_$group $trunk_buffer $x $spine_entry $net [input_loads $net]
}

# CONTROL CLOCK
set control_net [$block findNet $control_clock_port]
set control_x [ord::dbu_to_microns [[[$block findBTerm $control_clock_port] getBBox] xMin]]
add_buffer control_clock_entry $trunk_buffer $control_x $spine_entry $control_net [input_loads $control_net]

global_connect
detailed_placement

# GROUP TREES
# The builder works below the muxes only, and in two passes. The nets behind
# the clock gates get their trees first. The group clocks and the control
# port's clock follow, and their trees then balance each gate by the delay
# of the tree behind it. Built in one pass, the gated registers came about
# 170 ps after the others in every group.
set root_nets {}
dict for {group mux} $muxes {
  lappend root_nets [[mux_output $mux] getNet]
}
lappend root_nets [[mux_output [control_mux]] getNet]
set gated_nets {}
foreach net $root_nets {
  lappend gated_nets {*}[lrange [clock_nets_below $net] 1 end]
}
set gated_names [lsort -unique [lmap net $gated_nets {$net getName}]]
set root_names [lmap net $root_nets {$net getName}]
puts "cts: [llength $root_names] root clock nets, [llength $gated_names] gated nets"
set_wire_rc -clock -layer $clock_wire_layer
set skew_args {}
if {[llength [info procs cts_skew_args]]} {
  set skew_args [cts_skew_args $clock_max_skew]
}
clock_tree_synthesis -clk_nets $gated_names -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -apply_ndr $clock_ndr {*}$skew_args {*}$clock_tree_options
clock_tree_synthesis -clk_nets $root_names -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -apply_ndr $clock_ndr {*}$skew_args {*}$clock_tree_options
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# GROUP BALANCE
# A group's insertion delay is the mean clock arrival at its registers, the
# partitions' own tree included. Delay cells go in front of the muxes of the
# early groups until every group is within one cell of the latest, at the
# slow corner. Each scan clock entry then gets cells until it matches its
# group's trunk path, and the control port's mux until its registers match
# group 1 in test, since they shift with it.
proc pin_arrival {iterm} {
  get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc group_insertion {mux} {
  set sum 0.0
  set count 0
  foreach sink [clock_sinks_below [[mux_output $mux] getNet]] {
    set arrival [pin_arrival $sink]
    if {[[[$sink getInst] getMaster] isBlock]} {
      set arrival [expr {$arrival + [partition_latency slow]}]
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc add_trim {loads name} {
  set box [[[lindex $loads 0] getInst] getBBox]
  set pins [lmap iterm $loads {sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set cell [insert_buffer -buffer_cell $::trim_cell -load_pins $pins -buffer_name $name -net_name ${name}_net \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]]
  [[ord::get_db_block] findInst [get_full_name $cell]] setDoNotTouch 1
}

set_case_analysis 0 [get_ports $scan_mode_port]
set target 0.0
dict for {group mux} $muxes {
  set target [expr {max($target, [group_insertion $mux])}]
}
for {set round 0} {$round < $trim_rounds} {incr round} {
  estimate_parasitics -placement
  set added 0
  dict for {group mux} $muxes {
    set insertion($group) [group_insertion $mux]
    if {$target - $insertion($group) > $trim_step / 2} {
      add_trim [list [$mux findITerm $mux_clock_pin]] clock_trim_$group
      incr added
    }
  }
  puts "cts: round $round group insertion [lmap g {0 1 2 3} {format %.1f $insertion($g)}] ps"
  if {$added == 0} {
    break
  }
  detailed_placement
}
unset_case_analysis [get_ports $scan_mode_port]

# The control port's mux shares group 1's entry cells.
dict for {group mux} $muxes {
  set loads [list [$mux findITerm $mux_scan_pin]]
  if {$group == 1} {
    lappend loads [[control_mux] findITerm $mux_scan_pin]
  }
  for {set cells 0} {$cells < $trim_rounds} {incr cells} {
    estimate_parasitics -placement
    set trunk [pin_arrival [$mux findITerm $mux_clock_pin]]
    set scan [pin_arrival [$mux findITerm $mux_scan_pin]]
    if {$trunk - $scan <= $trim_step / 2} {
      break
    }
    add_trim $loads scan_clock_trim_$group
    detailed_placement
  }
  puts [format "cts: group %d trunk %.1f ps, scan entry %.1f ps, %d cells added" $group $trunk $scan $cells]
}

set_case_analysis 1 [get_ports $scan_mode_port]
set control [control_mux]
for {set cells 0} {$cells < $trim_rounds} {incr cells} {
  estimate_parasitics -placement
  set group_one [group_insertion [dict get $muxes 1]]
  set own [group_insertion $control]
  if {$group_one - $own <= $trim_step / 2} {
    break
  }
  add_trim [list [$control findITerm $mux_scan_pin]] control_clock_trim
  detailed_placement
}
unset_case_analysis [get_ports $scan_mode_port]
puts [format "cts: in test group 1 %.1f ps, control port %.1f ps, %d cells added" $group_one $own $cells]

dict for {group mux} $muxes {
  $mux setDoNotTouch 1
}
estimate_parasitics -placement
report_top_corners cts_built

# TIMING REPAIR
# The port delays now count from the registers' mean clock arrival, so the
# constraints are read again before the repair.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
load_test_modes
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
repair_setup -setup_margin $setup_margin {*}$setup_repair_options
repair_hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_clock_skew -digits 1 >> $report_dir/cts.rpt
report_clock_latency -digits 1 -include_internal_latency >> $report_dir/cts.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_dir/cts.rpt
report_top_corners cts

save_stage cts def
