# INPUTS OF ONE SIGN-OFF SESSION
# The session's own script names its libraries, database, extraction and
# constraints; only those assignments are taken from it.
set run $::env(RUN)
namespace eval ::so {}
set handle [open $run/sta.tcl]
foreach line [split [read $handle] \n] {
  if {[regexp {^set ::so::(libs|odb|spef) } $line]} {
    eval $line
  }
}
close $handle
foreach name {libs odb spef} {
  if {![info exists ::so::$name]} {
    puts "grade_cost_header: FAIL no $name in $run/sta.tcl"
    exit 1
  }
}

# DESIGN
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb

# PARASITICS
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /

# CONSTRAINTS
# The constraints as the sign-off session resolved them, so that the port
# budgets count from the same reference register. Its written SDC holds no
# derates, which are taken from the session's facts.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $run/effective.sdc
set derates 0
set handle [open $run/sta.tsv]
foreach line [split [read $handle] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "sdc" && [lindex $fields 1] eq "set_timing_derate"} {
    set_timing_derate {*}[lrange $fields 2 end]
    incr derates
  }
}
close $handle
if {$derates == 0} {
  puts "grade_cost_header: FAIL no derates in $run/sta.tsv"
  exit 1
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation

# HEADER PATHS
# The worst setup and hold path from any header input, with both clock
# paths expanded, and the hold cells on it told by their instance names.
set inputs [get_ports {hdr_valid hdr_data[*] hdr_handle[*]}]
set report $::env(OUT)
report_checks -path_delay max -from $inputs -format full_clock_expanded -fields {fanout} -digits 4 > $report
report_checks -path_delay min -from $inputs -format full_clock_expanded -fields {fanout} -digits 4 >> $report
# Each traced path must carry the slack that sign-off lists for its endpoint.
set listed {}
set handle [open $run/sta.tsv]
foreach line [split [read $handle] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "slack"} {
    dict set listed [lindex $fields 1],[lindex $fields 5] [lindex $fields 4]
  }
}
close $handle
foreach side {max min} {
  set ends [sta::find_timing_paths -path_delay $side -from $inputs -group_path_count 1]
  if {[llength $ends] != 1} {
    puts "grade_cost_header: FAIL no $side path from the header inputs in $run"
    exit 1
  }
  set end [lindex $ends 0]
  set pin [get_full_name [$end pin]]
  set slack [expr {[$end slack] * 1e12}]
  if {![dict exists $listed $side,$pin]} {
    puts "grade_cost_header: FAIL sign-off lists no $side slack for $pin in $run"
    exit 1
  }
  set signoff [expr {[dict get $listed $side,$pin] * 1000}]
  if {abs($slack - $signoff) > 0.1} {
    puts [format "grade_cost_header: FAIL %s %s slack %.1f ps, sign-off %.1f ps" $side $pin $slack $signoff]
    exit 1
  }
  puts [format "grade_cost_header %s %s %s slack %.1f ps (sign-off %.1f ps)" $run $side $pin $slack $signoff]
}
