set corner $::env(CORNER)
set mode $::env(MODE)

# LIBRARIES
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# NETLIST
# The partition's own netlist stands in for its timing view, so every
# instance links down to its cells and the paths run through the hierarchy.
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(DESIGN)

# PARASITICS
set partitions [get_cells -filter "ref_name == $::env(PARTITION)" *]
if {[llength $partitions] == 0} {
  puts "flat_timing: FAIL no instance of $::env(PARTITION) in $::env(DESIGN)"
  exit 1
}
foreach instance $partitions {
  read_spef -path [get_full_name $instance] $::env(PARTITION_SPEF)
}
# The netlist joins each output port to its port buffer by an assign, which
# the timer merges into the port. The SPEF's stub from that buffer to the
# pin is then not annotated, and the buffer drives the port load alone.
read_spef $::env(TOP_SPEF)

# Every driver whose net the SPEF files cover must have its whole net: a net
# that crosses a partition's edge takes wires from both files.
proc check_annotation {file} {
  report_parasitic_annotation > $file
  set text [read [set handle [open $file]]]
  close $handle
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    puts "flat_timing: FAIL no count of partially unannotated drivers in $file"
    exit 1
  }
  if {$partial > 0} {
    puts "flat_timing: FAIL $partial drivers have only part of their net's parasitics ($file)"
    exit 1
  }
}
check_annotation $::env(REPORT).annotation

# CONSTRAINTS
# The port budgets are taken against the mean arrival of the routed clock
# tree, which now includes the partitions' own registers.
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# REPORTS
set report $::env(REPORT)
report_checks -path_delay max -group_path_count 10 -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
check_setup -verbose >> $report

set failures 0
foreach side {max min} check {setup hold} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts [format "flat_timing %s %s %s wns %.1f tns %.1f ps" $corner $mode $check $wns $tns]
  if {$wns > 1e30} {
    puts "flat_timing: FAIL $corner $mode $check has no timed path"
    incr failures
  } elseif {$wns < 0} {
    puts [format "flat_timing: FAIL %s %s %s slack %.1f ps" $corner $mode $check $wns]
    incr failures
  }
}
if {$failures > 0} {
  exit 1
}
puts "flat_timing: PASS $corner $mode"
