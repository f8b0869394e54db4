set design $::env(DESIGN)
set role $::env(ROLE)
set spef $::env(SPEF)

# LIBRARIES
foreach lib $::env(LIBS) {
  read_liberty $lib
}

if {$role eq "signoff"} {
  # FINAL LAYOUT, AS SIGN-OFF READS IT
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
  read_spef $spef

  # SIGN-OFF CONSTRAINTS
  set ::clock_tree_built 1
  foreach file $::env(MODE_SDC) {
    source $file
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  # Sign-off reads the parasitics again here, since a load that is set after
  # an arrival was asked for is timed wrongly until then.
  read_spef $spef
} else {
  # HAND-OFF NETLIST AND PARASITICS
  read_verilog $::env(NETLIST)
  link_design $design
  read_spef $spef

  # HAND-OFF CONSTRAINTS
  # The file alone. A source line fails here as it would where the helper is
  # not installed, and every warning of the reader fails the check.
  proc source {args} {
    error "source is not SDC: $args"
  }
  sta::redirect_string_begin
  set failed [catch {read_sdc $::env(HANDOFF_SDC)} result]
  set messages [string trim [sta::redirect_string_end]]
  if {$failed || $messages ne ""} {
    puts "check_handoff_sdc: FAIL reading $::env(HANDOFF_SDC): [string map {"\n" " "} "$result $messages"]"
    exit 1
  }
}

# PORT GROUPS
# A group is a port with its bus index taken off. Clock ports start no data
# path of their own and are left out.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set groups [dict create]
foreach direction {input output} ports [list [all_inputs] [all_outputs]] {
  foreach port $ports {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    regsub {\[[0-9]+\]$} $name {} group
    dict lappend groups [list $direction $group] $port
  }
}

# WORST SLACK BY GROUP
set out [open $::env(OUT) w]
puts $out "direction\tgroup\tports\tcheck\tslack_ps"
dict for {key ports} $groups {
  lassign $key direction group
  set side [dict get {input -from output -to} $direction]
  foreach check {setup hold} delay {max min} {
    set worst none
    foreach end [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst ne "none"} {
      set worst [format %.3f $worst]
    }
    puts $out "$direction\t$group\t[llength $ports]\t$check\t$worst"
  }
}

# REFERENCE PINS
# In the sign-off session, the early and late rising arrival at the pin that
# the helper picked for this corner alone and at the hand-off file's pin, for
# the report.
if {$role eq "signoff"} {
  set references {}
  foreach key [array names ::clock_arrival::chosen] {
    regexp {^([^,]+),(.*)$} $key -> clock pin
    lappend references $clock signoff $pin
  }
  foreach {clock pin} $::env(REFERENCE_PINS) {
    lappend references $clock handoff $pin
  }
  foreach {clock kind pin} $references {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      puts "check_handoff_sdc: FAIL no rising arrival of $clock at $pin: $text"
      exit 1
    }
    puts $out "reference\t$clock\t$kind\t$pin\t[format %.3f $early]\t[format %.3f $late]"
  }
}
close $out
puts "check_handoff_sdc: done $role"
