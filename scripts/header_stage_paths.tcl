source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow top corners.tcl]

# STAGE
# The stage's own database and the flow's timing of it: placement
# parasitics after the clock tree, extracted wires after routing.
set ::clock_tree_built 1
load_top_corners $::env(STAGE)
set_propagated_clock [all_clocks]
load_test_modes
if {$::env(STAGE) eq "cts"} {
  estimate_parasitics -placement
} else {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

# HEADER PATHS
# The worst setup path at the slow corner in func and the worst hold path at
# both corners in every mode, from any header input, both clock paths
# expanded and every input pin shown, so that wire and cell delays split.
set inputs [get_ports {hdr_valid hdr_data[*] hdr_handle[*]}]
file delete $::env(OUT)
foreach {mode scene check} {func slow max func slow min func fast min shift shift_slow min shift shift_fast min
    capture capture_slow min capture capture_fast min} {
  set_mode $mode
  set out [open $::env(OUT) a]
  puts $out "header_stage_paths $::env(STAGE) $mode $scene $check"
  close $out
  report_checks -from $inputs -path_delay $check -scenes $scene -format full_clock_expanded \
    -fields {input_pin slew cap fanout} -digits 1 >> $::env(OUT)
}
puts "header_stage_paths: wrote $::env(OUT)"
