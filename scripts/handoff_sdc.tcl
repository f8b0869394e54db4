set design $::env(DESIGN)
set corners $::env(CORNERS)
set out_file $::env(OUT)
set raw_file $::env(RAW)

# LIBRARIES
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}

# FINAL LAYOUT
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_DIR)/${design}_$corner.spef
}

# SIGN-OFF CONSTRAINTS
# A file must read without a message, since a name that matches nothing
# would drop its constraint from the hand-off unseen.
set ::clock_tree_built 1
foreach file $::env(MODE_SDC) {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 [list source $file]} result]
  set messages [string trim [sta::redirect_string_end]]
  if {$failed || $messages ne ""} {
    error "handoff_sdc: $file does not read clean: $result $messages"
  }
  puts "handoff_sdc: read $file"
}
set clocks {}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
    lappend clocks [get_name $clock]
  }
}
write_sdc -no_timestamp -digits 3 $raw_file

# COMMANDS AS WRITTEN
set handle [open $raw_file]
set text [read $handle]
close $handle
set commands {}
set command ""
foreach line [split $text "\n"] {
  if {$command eq "" && ([string match "#*" $line] || [string trim $line] eq "")} {
    continue
  }
  if {[string index $line end] eq "\\"} {
    append command [string range $line 0 end-1] " "
    continue
  }
  append command $line
  lappend commands [regsub -all {\s+} [string trim $command] " "]
  set command ""
}

# BUS WIDTHS
set widths [dict create]
foreach port [get_ports *] {
  if {[regexp {^(.+)\[[0-9]+\]$} [get_full_name $port] -> bus]} {
    dict incr widths $bus
  }
}

# A port list that holds a whole bus gives the bus.
proc port_list {ports widths} {
  set ports [lsort -unique $ports]
  set bits [dict create]
  foreach port $ports {
    if {[regexp {^(.+)\[[0-9]+\]$} $port -> bus]} {
      dict lappend bits $bus $port
    }
  }
  set names {}
  foreach port $ports {
    if {[regexp {^(.+)\[[0-9]+\]$} $port -> bus] && [llength [dict get $bits $bus]] == [dict get $widths $bus]} {
      lappend names "$bus\[*\]"
    } else {
      lappend names $port
    }
  }
  return [lsort -unique -dictionary $names]
}

# A list of ports or clocks, one query each, becomes one query.
proc join_lists {command widths} {
  set pattern {\[list ((?:\[(?:get_ports|get_clocks) \{[^{}]+\}\] ?)+)\]}
  set wholes {}
  foreach {whole inner} [regexp -all -indices -inline $pattern $command] {
    lappend wholes $whole
  }
  foreach whole [lreverse $wholes] {
    lassign $whole first last
    set text [string range $command $first $last]
    set query [lsort -unique [regexp -all -inline {get_ports|get_clocks} $text]]
    if {[llength $query] != 1} {
      continue
    }
    set names {}
    foreach {match name} [regexp -all -inline {\{([^{}]+)\}} $text] {
      lappend names $name
    }
    if {$query eq "get_ports"} {
      set names [port_list $names $widths]
    }
    set command [string replace $command $first $last "\[$query {[join $names " "]}\]"]
  }
  return $command
}

# REFERENCE PINS
# With every corner loaded, the helper names the register whose arrival,
# midway between early and late, is nearest the mean at its worst corner.
# Sign-off loads one corner at a time and picks another register at each,
# and two registers with the same midway can differ by some ps in early and
# late arrival alone, which the port delays count from. The file names
# instead the register whose early and late arrivals come nearest those of
# sign-off's pick, at its worst corner. The helper's own procs measure the
# arrivals, so that they are those that sign-off ranks.
set units "[sta::unit_scale_abbreviation time][sta::unit_suffix time]"
set delay_clocks {}
foreach command $commands {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\]} $command -> direction clock]} {
    lappend delay_clocks $clock
  }
}
set registers [::clock_arrival::latencies [::clock_arrival::macros]]
set picks [dict create]
set insertion {}
foreach clock [lsort -unique -dictionary $delay_clocks] {
  if {![dict exists $registers $clock]} {
    error "handoff_sdc: no register of $clock has a propagated clock"
  }

  # Rising arrivals, {register {corner {min max}}}, and the mean at each corner
  set arrivals [dict create]
  set sums [dict create]
  set counts [dict create]
  dict for {pin latencies} [dict get $registers $clock] {
    dict for {corner latency} $latencies {
      dict incr counts $corner
      dict set sums $corner [expr {[dict exists $sums $corner] ? [dict get $sums $corner] + $latency : $latency}]
    }
    set vertex [lindex [$pin vertices] 0]
    set times [dict create]
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex rise $side] {
        lassign $key name corner edge
        if {$name eq $clock && $edge eq "rise"} {
          dict set times $corner $side [sta::time_sta_ui $time]
        }
      }
    }
    if {[dict size $times] == [llength $corners]} {
      dict set arrivals [get_full_name $pin] $times
    }
  }
  set means [dict map {corner sum} $sums { sta::time_sta_ui [expr {$sum / [dict get $counts $corner]}] }]
  set names [lsort [dict keys $arrivals]]
  if {![llength $names]} {
    error "handoff_sdc: $clock reaches no register upright at every corner"
  }

  # Sign-off's pick at each corner, ties to the first name as the helper breaks them
  set own [dict create]
  foreach corner $corners {
    set nearest inf
    foreach name $names {
      set offset [expr {abs(([dict get $arrivals $name $corner min] + [dict get $arrivals $name $corner max]) / 2 - [dict get $means $corner])}]
      if {$offset < $nearest} {
        set nearest $offset
        dict set own $corner $name
      }
    }
  }

  # The register nearest those at its worst corner
  set nearest inf
  foreach name $names {
    set worst 0.0
    foreach corner $corners {
      set picked [dict get $own $corner]
      foreach side {min max} {
        set worst [expr {max($worst, abs([dict get $arrivals $name $corner $side] - [dict get $arrivals $picked $corner $side]))}]
      }
    }
    if {$worst < $nearest} {
      set nearest $worst
      set pick $name
    }
  }
  dict set picks $clock $pick
  puts [format "handoff_sdc: %s reference %s, at most %.3f %s early or late from sign-off's pick" $clock $pick $nearest $units]
  foreach corner $corners {
    puts [format "handoff_sdc: %s sign-off picks %s at %s" $clock [dict get $own $corner] $corner]
  }

  set mean_values [lmap corner $corners { format %.1f [dict get $means $corner] }]
  set pin_values [lmap corner $corners { format %.1f [expr {([dict get $arrivals $pick $corner min] + [dict get $arrivals $pick $corner max]) / 2}] }]
  lappend insertion [format "# %-10s mean %s, reference pin %s" $clock [join $mean_values " "] [join $pin_values " "]]

  # The spread at the first corner, with the latest register, for the log
  set first [lindex $corners 0]
  set times [lsort -real -index 1 [lmap name $names { list $name [dict get $arrivals $name $first max] }]]
  puts [format "handoff_sdc: %s registers from %.1f to %.1f %s late at %s, latest %s" $clock \
    [lindex $times 0 1] [lindex $times end 1] $units $first [lindex $times end 0]]
}

# SECTIONS
# Every command that write_sdc gives must land in a section, so that none is
# dropped unseen.
set section_of {
  create_clock CLOCKS create_generated_clock CLOCKS set_clock_uncertainty CLOCKS
  set_clock_transition CLOCKS set_clock_latency CLOCKS set_propagated_clock CLOCKS
  set_clock_groups CLOCKS set_sense CLOCKS
  set_case_analysis {CASE ANALYSIS} set_logic_zero {CASE ANALYSIS} set_logic_one {CASE ANALYSIS}
  set_timing_derate OCV
  set_driving_cell {PORT DRIVE AND LOAD} set_load {PORT DRIVE AND LOAD} set_input_transition {PORT DRIVE AND LOAD}
  set_drive {PORT DRIVE AND LOAD} set_port_fanout_number {PORT DRIVE AND LOAD}
  set_input_delay {PORT DELAYS} set_output_delay {PORT DELAYS}
  set_false_path EXCEPTIONS set_max_delay EXCEPTIONS set_min_delay EXCEPTIONS
  set_multicycle_path EXCEPTIONS set_disable_timing EXCEPTIONS group_path EXCEPTIONS set_data_check EXCEPTIONS
  set_max_transition {DESIGN RULES} set_max_capacitance {DESIGN RULES} set_min_capacitance {DESIGN RULES}
  set_max_fanout {DESIGN RULES} set_min_pulse_width {DESIGN RULES}
}
set order {CLOCKS {CASE ANALYSIS} OCV {PORT DRIVE AND LOAD} {PORT DELAYS} EXCEPTIONS {DESIGN RULES}}
set entries [dict create]
# Sign-off times on-chip variation, with the early and late derates below.
dict set entries [list OCV "set_operating_conditions -analysis_type on_chip_variation" line] {}
set propagated {}
set edge_pairs [dict create]
foreach command $commands {
  set name [lindex [split $command " "] 0]
  if {$name eq "current_design"} {
    continue
  }
  if {![dict exists $section_of $name]} {
    error "handoff_sdc: write_sdc gave a command that no section takes: $command"
  }

  # The library of a driving cell differs by corner, so the cell is named alone.
  # The transitions that write_sdc adds are the defaults.
  if {$name eq "set_driving_cell"} {
    regsub { -library \S+} $command "" command
    regsub { -input_transition_rise 0\.000 -input_transition_fall 0\.000} $command "" command
  }
  # A cell derate names the library that write_sdc found first, one of a
  # copy for each corner, so it is given for the cell in any library.
  regsub -all {\[get_lib_cells \{[^/{}]+/} $command "\[get_lib_cells \{*/" command
  set command [join_lists $command $widths]

  if {$name eq "set_propagated_clock" && [regexp {^set_propagated_clock \[get_clocks \{(\S+)\}\]$} $command -> clock]} {
    lappend propagated $clock
  }
  if {$name in {set_input_delay set_output_delay}} {
    if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $command -> clock]} {
      error "handoff_sdc: a port delay without a clock: $command"
    }
    if {![regexp {\-reference_pin \[get_pins \{([^{}*?]+)\}\]} $command -> pin]} {
      error "handoff_sdc: a port delay without a reference pin: $command"
    }
    set command [string map [list "-reference_pin \[get_pins {$pin}\]" "-reference_pin \[get_pins {[dict get $picks $clock]}\]"] $command]
  }

  # write_sdc gives an uncertainty between two clocks for each pair of edges.
  set pattern {^set_clock_uncertainty -(rise|fall)_from (\[get_clocks \{\S+\}\]) -(rise|fall)_to (\[get_clocks \{\S+\}\]) (-setup|-hold) (\S+)$}
  if {[regexp $pattern $command -> from_edge from to_edge to check value]} {
    dict lappend edge_pairs [list $from $to $check $value] $command
    continue
  }

  # Commands that differ only in their port are joined into one.
  set section [dict get $section_of $name]
  if {[regexp {^(.*) \[get_ports \{([^{}]+)\}\]$} $command -> head port]} {
    dict lappend entries [list $section $head ports] {*}$port
  } else {
    dict set entries [list $section $command line] {}
  }
}

# An uncertainty that holds for every pair of edges is given once.
dict for {key lines} $edge_pairs {
  lassign $key from to check value
  if {[llength [lsort -unique $lines]] == 4} {
    dict set entries [list CLOCKS "set_clock_uncertainty -from $from -to $to $check $value" line] {}
  } else {
    foreach line $lines {
      dict set entries [list CLOCKS $line line] {}
    }
  }
}

# Sign-off propagates every clock, and the file says so for the timer that reads it.
foreach clock $clocks {
  if {$clock ni $propagated} {
    dict set entries [list CLOCKS "set_propagated_clock \[get_clocks {$clock}\]" line] {}
  }
}

# FILE
set capacitance "[sta::unit_scale_abbreviation capacitance][sta::unit_suffix capacitance]"
set handle [open $out_file w]
puts $handle "current_design $design"
puts $handle ""
puts $handle "# UNITS"
puts $handle "set_units -time $units -capacitance $capacitance"
foreach section $order {
  set lines {}
  dict for {key ports} $entries {
    lassign $key part head kind
    if {$part ne $section} {
      continue
    }
    if {$kind eq "ports"} {
      lappend lines "$head \[get_ports {[join [port_list $ports $widths] " "]}\]"
    } else {
      lappend lines $head
    }
  }
  if {![llength $lines]} {
    continue
  }
  if {$section eq "PORT DELAYS"} {
    set keyed {}
    foreach line $lines {
      regexp {\-clock \[get_clocks \{(\S+)\}\]} $line -> clock
      lappend keyed [list [lindex [split $line " "] 0] $clock $line]
    }
    set lines [lmap item [lsort -index 0 [lsort -dictionary -index 1 $keyed]] { lindex $item 2 }]
  }
  puts $handle ""
  puts $handle "# $section"
  if {$section eq "PORT DELAYS"} {
    puts $handle "# Each delay counts from its clock's arrival at the reference pin, a"
    puts $handle "# register clock pin near the mean insertion of the clock's registers."
    puts $handle "# Insertion in $units at [join $corners {, }], measured on the final layout with the"
    puts $handle "# clocks propagated:"
    foreach line $insertion {
      puts $handle $line
    }
  }
  if {$section eq "EXCEPTIONS"} {
    puts $handle "# Each is one of the sign-off mode constraints, which give its reason."
  }
  puts $handle [join $lines "\n"]
}
close $handle
puts "handoff_sdc: wrote $out_file, [llength $commands] commands of write_sdc, clocks $clocks"
foreach line $insertion {
  puts "handoff_sdc: [string range $line 2 end]"
}
