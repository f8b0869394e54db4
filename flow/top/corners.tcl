# Setup is repaired at the slow corner and hold at the slow and fast ones.
# Each corner reads the partition's own timing view of that corner.
set corners {slow fast}

proc load_top_corners {stage} {
  define_corners {*}$::corners
  foreach corner $::corners cells {SLOW_LIBS FAST_LIBS} partition {MACRO_LIBS MACRO_FAST_LIBS} {
    foreach lib [concat $::env($cells) $::env($partition)] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(BUILD_DIR)/$stage/$stage.odb
  set_mode func
  load_timing
}

# TEST MODES
# Once the clock tree stands, shift and capture are also timed, each with
# sign-off's own constraints and at both corners, so that repair sees their
# hold checks too. The flow's functional constraints time the scan clocks
# only for the tree, and a port delay on a scan clock there, given with
# -add_delay beside the functional one, loses the clock latency in the
# router's timer and asks for 300 ps of hold cells on scan_en and rst_n.
set test_modes {shift capture}

proc load_test_modes {} {
  foreach mode $::test_modes {
    read_sdc -mode $mode [file join [file dirname $::env(SDC)] $::env(DESIGN)_$mode.sdc]
    define_scene ${mode}_slow -mode $mode -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
    define_scene ${mode}_fast -mode $mode -liberty [concat $::env(FAST_LIBS) $::env(MACRO_FAST_LIBS)]
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# CLOCK GROUPS
# The mux of group g is the cell under u_clock_group<g> with both a core
# and a scan clock input. The control port's mux is found the same way.
proc clock_mux_cells {prefix} {
  set muxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^$prefix\(\[0-9\]*\)\\." [$inst getName] -> group] &&
        [$inst findITerm $::mux_clock_pin] ne "NULL" && [$inst findITerm $::mux_scan_pin] ne "NULL"} {
      dict set muxes $group $inst
    }
  }
  return $muxes
}

proc group_muxes {} {
  set muxes [clock_mux_cells $::clock_group_prefix]
  if {[lsort [dict keys $muxes]] ne {0 1 2 3}} {
    error "found group clock muxes {[dict keys $muxes]}, expected 0 to 3"
  }
  return $muxes
}

proc control_mux {} {
  set muxes [clock_mux_cells $::control_mux_prefix]
  if {[dict size $muxes] != 1} {
    error "found [dict size $muxes] control clock muxes, expected 1"
  }
  return [lindex [dict values $muxes] 0]
}

proc mux_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# Clock nets below a mux, through clock gates, buffers and inverters.
proc clock_nets_below {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      continue
    }
    if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[clock_nets_below [$output getNet]]
      }
    }
  }
  return $nets
}

# Register clock pins below a net, with the partitions' clock pins.
proc clock_sinks_below {net} {
  set sinks {}
  foreach below [clock_nets_below $net] {
    foreach iterm [$below getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# REPORT
# Slack in every scene, cell count and area without the partitions, taps
# and fill, and the hold buffers' share of that area.
proc report_top_corners {stage} {
  set out [open $::report_dir/$stage.corners w]
  foreach scene [sta::scenes] {
    puts $out [format "%s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $stage [$scene name] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  set cells 0
  set area 0.0
  set hold_area 0.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    incr cells
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set area [expr {$area + $cell_area}]
    if {[string match $::hold_buffer_names [$inst getName]]} {
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  puts $out [format "%s cells %d area_um2 %.1f hold_buffer_pct %.2f" $stage $cells $area \
    [expr {100 * $hold_area / $area}]]
  close $out
  puts [exec cat $::report_dir/$stage.corners]
}

# PARTITION CLOCK LATENCY
# The partition's timing view gives the latency of its own tree as the
# shortest and longest clock tree path from its clock pin. The middle of the
# two, at the clock slew expected at the pin, counts as its insertion delay.
proc partition_latency {corner} {
  global partition_latency_cache
  if {[info exists partition_latency_cache($corner)]} {
    return $partition_latency_cache($corner)
  }
  set variable [dict get {slow MACRO_LIBS fast MACRO_FAST_LIBS} $corner]
  set file [open [lindex $::env($variable) 0]]
  set text [read $file]
  close $file
  set total 0.0
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)} $type]
    if {![regexp $pattern $text -> template values]} {
      error "no $type in the partition's $corner timing view"
    }
    set pattern [format {lu_table_template\(%s\)[^\}]*index_1\("([^"]*)"\)} $template]
    regexp $pattern $text -> index
    set total [expr {$total + [interpolate [split $index ,] [split $values ,] $::partition_clock_slew]}]
  }
  set partition_latency_cache($corner) [expr {$total / 2}]
  return $partition_latency_cache($corner)
}

proc interpolate {index values x} {
  for {set i 1} {$i < [llength $index] - 1 && $x > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}
