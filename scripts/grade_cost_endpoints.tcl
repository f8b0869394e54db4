set corner $::env(CORNER)
set mode $::env(MODE)

# LIBRARIES AND NETLIST
# The same flat model as flat timing: the partition's netlist and SPEF under
# every instance, the top's SPEF over it.
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(DESIGN)

set partitions [get_cells -filter "ref_name == $::env(PARTITION)" *]
if {[llength $partitions] == 0} {
  puts "grade_cost_endpoints: FAIL no instance of $::env(PARTITION) in $::env(DESIGN)"
  exit 1
}
foreach instance $partitions {
  read_spef -path [get_full_name $instance] $::env(PARTITION_SPEF)
}
read_spef $::env(TOP_SPEF)

report_parasitic_annotation > $::env(OUT).annotation
set handle [open $::env(OUT).annotation]
set text [read $handle]
close $handle
if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial] || $partial > 0} {
  puts "grade_cost_endpoints: FAIL nets with part of their parasitics ($::env(OUT).annotation)"
  exit 1
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# EVERY ENDPOINT
# One line per timed endpoint and check, in the columns of sign-off's slack
# facts, so that one reader classifies both.
set out [open $::env(OUT) w]
foreach side {max min} {
  set count 0
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    set pin [$end pin]
    puts $out [join [list slack $side [$end check_role] [$pin is_top_level_port] [format %.6f [expr {[$end slack] * 1e9}]] \
      [get_full_name $pin] [get_full_name [get_property $end startpoint]]] \t]
    incr count
  }
  set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
  puts $out [join [list worst $side [format %.6f $worst]] \t]
  puts [format "grade_cost_endpoints %s %s %s %d endpoints, worst %.1f ps" $corner $mode $side $count [expr {$worst * 1000}]]
}
puts $out end
close $out
