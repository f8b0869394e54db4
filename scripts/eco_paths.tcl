# Worst paths through the terms that the release 1.2 ECO touches, on the
# partition's final netlist with its extracted parasitics, in one mode at one
# corner: setup at the slow corner, hold at the fast one.
set corner $::env(CORNER)
set mode $::env(MODE)
set tag $::env(TAG)
set check [dict get {slow max fast min} $corner]

# LIBRARIES AND NETLIST
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design prs_engine
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PATH GROUPS
# The P2 flags feed the lookup request, and through it the table commit, the
# issue hold and the read enables of both kinds of macro. The P4 flags and
# label bits feed the decision into the P5 update registers.
set p2_flags [get_cells {u_window.p2_inner* u_window.p2_eli*}]
set groups [list \
  lookup_table $p2_flags [get_pins {u_table.g_bank*.u_ram.u_macro/*}] \
  lookup_window $p2_flags [get_pins {u_window.g_window*.u_regfile.u_macro/*}] \
  lookup_registers $p2_flags [all_registers -data_pins] \
  decide [get_cells {u_table.p4_inner* u_table.p4_eli* u_table.p4_word*}] [get_pins {u_decide.update_*/D}] \
  partition {} {}]

set out [open $::env(REPORT) a]
foreach {name from to} $groups {
  set args [list -path_delay $check]
  if {$from ne {}} {
    lappend args -from $from -to $to
  }
  set path [lindex [find_timing_paths {*}$args] 0]
  if {$path eq ""} {
    # Case analysis of the mode can cut a group, as scan_en does the read
    # enables in shift.
    puts $out [format "%-7s %-7s %-4s %-5s %-16s %8s  no path in this mode" $tag $mode $corner \
      [dict get {max setup min hold} $check] $name -]
    continue
  }
  set slack [get_property $path slack]
  set startpoint [get_full_name [get_property $path startpoint]]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts $out [format "%-7s %-7s %-4s %-5s %-16s %8.1f  %s -> %s" $tag $mode $corner \
    [dict get {max setup min hold} $check] $name $slack $startpoint $endpoint]
}
close $out
puts "eco_paths: $tag $mode $corner done"
