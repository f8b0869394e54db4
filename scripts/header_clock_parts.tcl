# THE HEADER'S CLOCKS AND PATHS IN ONE SIGN-OFF SESSION
# Reads a top sign-off session's own database, extraction and resolved
# constraints (as scripts/grade_cost_header.tcl does) and writes two files:
#   OUT.paths  the worst header setup and hold paths with both clock paths
#              expanded and every input pin shown, so that each stage splits
#              into its wire (to the input pin) and its cell (to the output);
#   OUT.clock  the clock network of the session's mode, one line a pin:
#              the late and early arrival, with sign-off's derates, of
#              every clock buffer, mux, gate and trim cell at its input and
#              output, and of every register and partition clock pin, with
#              the instance that drives it. scripts/header_clock_parts.py turns both into the
#              header's parts, the insertion by parts and the header
#              registers' offsets from the mean.
set run $::env(RUN)
set out $::env(OUT)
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
    puts "header_clock_parts: FAIL no $name in $run/sta.tcl"
    exit 1
  }
}

foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $run/effective.sdc
set derates {}
set handle [open $run/sta.tsv]
foreach line [split [read $handle] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "sdc" && [lindex $fields 1] eq "set_timing_derate"} {
    lappend derates [lrange $fields 2 end]
  }
}
close $handle
if {[llength $derates] == 0} {
  puts "header_clock_parts: FAIL no derates in $run/sta.tsv"
  exit 1
}
foreach derate $derates {
  set_timing_derate {*}$derate
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation

# HEADER PATHS, AS SIGN-OFF TIMES THEM
set inputs [get_ports {hdr_valid hdr_data[*] hdr_handle[*]}]
set fields {input_pin slew cap fanout}
report_checks -path_delay max -from $inputs -format full_clock_expanded -fields $fields -digits 4 > $out.paths
report_checks -path_delay min -from $inputs -format full_clock_expanded -fields $fields -digits 4 >> $out.paths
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
    puts "header_clock_parts: FAIL no $side path from the header inputs in $run"
    exit 1
  }
  set end [lindex $ends 0]
  set pin [get_full_name [$end pin]]
  set slack [expr {[$end slack] * 1e12}]
  if {![dict exists $listed $side,$pin]} {
    puts "header_clock_parts: FAIL sign-off lists no $side slack for $pin in $run"
    exit 1
  }
  set signoff [expr {[dict get $listed $side,$pin] * 1000}]
  if {abs($slack - $signoff) > 0.1} {
    puts [format "header_clock_parts: FAIL %s %s slack %.1f ps, sign-off %.1f ps" $side $pin $slack $signoff]
    exit 1
  }
  puts [format "header_clock_parts %s %s %s slack %.1f ps (sign-off %.1f ps)" $run $side $pin $slack $signoff]
}

# CLOCK NETWORK
# Each pin's late and early arrival with sign-off's derates, in ns.
set block [ord::get_db_block]
proc sta_pin {iterm} {
  sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach value [list $late $early] {
    if {$value eq "" || $value eq "INF" || $value eq "-INF" || abs($value) > 1e6} {
      return ""
    }
  }
  return [format "%.4f %.4f" $late $early]
}
set handle [open $out.clock w]
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[$source is_top_level_port]} {
      lappend sources [list [get_name $clock] [get_full_name $source]]
    }
  }
}
puts $handle "# mode $::env(MODE) corner $::env(CORNER)"
set seen {}
set queue {}
foreach item $sources {
  lassign $item clock port
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    continue
  }
  puts $handle [join [list source $clock $port 0.0 0.0] \t]
  lappend queue [list [$bterm getNet] $port $clock]
}
# Breadth first from each clock port: a cell whose input carries a clock
# arrival and whose output is a clock pin in the timer is followed; a
# register or a partition ends the walk.
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net driver clock
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [sta_pin $iterm]
    if {$pin eq ""} {
      continue
    }
    set at [arrival $pin]
    if {$at eq ""} {
      continue
    }
    set key $clock,[$inst getName]/[[$iterm getMTerm] getName]
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    if {[$master isBlock]} {
      puts $handle [join [list block $clock [$inst getName] [$master getName] [[$iterm getMTerm] getName] $at $driver] \t]
      continue
    }
    # A cell whose output the timer sees as a clock (buffer, mux, clock
    # gate, trim cell) is followed; a register's clock pin ends the walk.
    set followed 0
    foreach output [$inst getITerms] {
      if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} {
        continue
      }
      set opin [sta_pin $output]
      if {$opin eq "" || ![sta::is_clock $opin]} {
        continue
      }
      set oat [arrival $opin]
      if {$oat eq ""} {
        continue
      }
      puts $handle [join [list cell $clock [$inst getName] [$master getName] [[$iterm getMTerm] getName] $at \
        [[$output getMTerm] getName] $oat $driver] \t]
      lappend queue [list [$output getNet] [$inst getName] $clock]
      set followed 1
    }
    if {!$followed && [$master isSequential]} {
      puts $handle [join [list register $clock [$inst getName] [$master getName] [[$iterm getMTerm] getName] $at $driver] \t]
    }
  }
}
close $handle
puts "header_clock_parts $run clock network [dict size $seen] pins"
