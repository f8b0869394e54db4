source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow top corners.tcl]

# EVERY HEADER BIT OF A LAYOUT STAGE
# One line a header input: its register, the slack of its D pin for setup
# at the slow corner in func and for hold at both corners in func and
# shift, and the routed length of each net from the port to the register.
set ::clock_tree_built 1
load_top_corners $::env(STAGE)
set_propagated_clock [all_clocks]
load_test_modes
if {$::env(STAGE) eq "cts"} {
  estimate_parasitics -placement
} else {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}
set block [ord::get_db_block]
set out [open $::env(OUT) w]
puts $out [join {port register setup_func_slow hold_func_slow hold_func_fast hold_shift_slow hold_shift_fast nets_um cells} \t]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match hdr_* $name] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  set lengths {}
  set cells {}
  for {set hop 0} {$hop < 12} {incr hop} {
    set wire [$net getWire]
    lappend lengths [expr {$wire eq "NULL" ? 0 : [ord::dbu_to_microns [$wire getLength]]}]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} {
      error "header_bits: $name reaches [llength $loads] loads"
    }
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] isSequential]} {
      break
    }
    lappend cells [[$inst getMaster] getName]
    set net [[$inst findITerm Y] getNet]
  }
  set pin [get_pins "[$inst getName]/D"]
  set row [list $name [$inst getName]]
  foreach {mode scene check} {func slow max func slow min func fast min shift shift_slow min shift shift_fast min} {
    set_mode $mode
    set path [lindex [sta::find_timing_paths -to $pin -path_delay $check -scenes $scene -group_path_count 1] 0]
    lappend row [expr {$path eq "" ? "none" : [format %.1f [expr {[$path slack] * 1e12}]]}]
  }
  lappend row [join [lmap length $lengths {format %.1f $length}] ,] [join $cells ,]
  puts $out [join $row \t]
}
close $out
puts "header_bits: wrote $::env(OUT)"
