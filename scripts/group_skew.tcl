source $::env(SETTINGS)
source [file join [file dirname [info script]] .. flow top corners.tcl]

set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set cell_libs [dict get {slow SLOW_LIBS fast FAST_LIBS} $corner]
set partition_libs [dict get {slow MACRO_LIBS fast MACRO_FAST_LIBS} $corner]
foreach lib [concat $::env($cell_libs) $::env($partition_libs)] {
  read_liberty $lib
}
set routed [info exists ::env(DATABASE)]
if {$routed} {
  read_db $::env(DATABASE)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

# CLOCKS
# Insertion is taken without derates, from each clock's own port.
create_clock -name $core_clock_port -period $core_clock_period [get_ports $core_clock_port]
for {set group 0} {$group < 4} {incr group} {
  create_clock -name $scan_clock_port$group -period $shift_period \
    [get_ports "$scan_clock_port\[$group\]"]
}
set_propagated_clock [all_clocks]
if {$routed} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# ARRIVALS
# Each group's registers are found below its mux, the partitions' included,
# which count with the latency of their own tree. In test the control port's
# registers shift with group 1.
proc arrivals {mux} {
  set times {}
  foreach sink [clock_sinks_below [[mux_output $mux] getNet]] {
    set pin [sta::find_pin [[$sink getInst] getName]/[[$sink getMTerm] getName]]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[[[$sink getInst] getMaster] isBlock]} {
      set early [expr {$early + [partition_latency $::corner]}]
      set late [expr {$late + [partition_latency $::corner]}]
    }
    lappend times [list $early $late]
  }
  return $times
}

set muxes [group_muxes]
set failures {}
foreach mode {func test} case {0 1} {
  set_case_analysis $case [get_ports $scan_mode_port]
  set lowest {}
  set highest {}
  dict for {group mux} $muxes {
    set times [arrivals $mux]
    if {$mode eq "test" && $group == 1} {
      lappend times {*}[arrivals [control_mux]]
    }
    if {[llength $times] == 0} {
      error "group_skew: group $group has no registers"
    }
    set sum 0.0
    set first($group) inf
    set last($group) -inf
    foreach time $times {
      lassign $time early late
      set sum [expr {$sum + ($early + $late) / 2}]
      set first($group) [expr {min($first($group), $early)}]
      set last($group) [expr {max($last($group), $late)}]
    }
    set insertion($group) [expr {$sum / [llength $times]}]
    puts [format "group_skew %s %s group %d insertion %.1f ps, first %.1f, last %.1f, %d registers" \
      $corner $mode $group $insertion($group) $first($group) $last($group) [llength $times]]
  }
  unset_case_analysis [get_ports $scan_mode_port]

  # SPREAD
  set values [lmap group {0 1 2 3} {set insertion($group)}]
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  puts [format "group_skew %s %s spread %.1f ps, limit %.1f" $corner $mode $spread $group_spread_max]
  if {$spread > $group_spread_max} {
    lappend failures [format "%s %s spread %.1f ps over %.1f" $corner $mode $spread $group_spread_max]
  }

  # EDGE SPACING
  # In shift group g rises at its offset in the period. The space between
  # adjacent groups runs from the last register of one to the first of the
  # next, the wrap from group 3 to group 0 of the next period included.
  if {$mode eq "test"} {
    set closest inf
    for {set group 0} {$group < 4} {incr group} {
      set next [expr {($group + 1) % 4}]
      set next_edge [expr {[lindex $shift_offsets $next] + ($next == 0 ? $shift_period : 0)}]
      set space [expr {$next_edge + $first($next) - [lindex $shift_offsets $group] - $last($group)}]
      puts [format "group_skew %s shift group %d to %d edge spacing %.1f ps" $corner $group $next $space]
      set closest [expr {min($closest, $space)}]
    }
    puts [format "group_skew %s shift closest edges %.1f ps, limit %.1f" $corner $closest $edge_spacing_min]
    if {$closest < $edge_spacing_min} {
      lappend failures [format "%s shift edges %.1f ps apart, under %.1f" $corner $closest $edge_spacing_min]
    }
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "group_skew: FAIL $failure"
  }
  error "group_skew: [llength $failures] checks failed at the $corner corner"
}
puts "group_skew: PASS at the $corner corner"
