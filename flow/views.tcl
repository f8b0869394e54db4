source [file join [file dirname [info script]] common.tcl]

set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
set final_dir $::env(BUILD_DIR)/final

# VIEW CONSTRAINTS
# The timing model would count the driving cell of the clock port into
# every arc, so the views are timed from a copy of the SDC without it. The
# copy keeps the flow's free scan pins, so the scan paths get arcs too.
set sdc_dir [file dirname $::env(SDC)]
set view_sdc_dir $result_dir/timing_sdc
file mkdir $view_sdc_dir
foreach file [glob $sdc_dir/$design*.sdc] {
  set in [open $file]
  set out [open $view_sdc_dir/[file tail $file] w]
  while {[gets $in line] >= 0} {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      puts $out $line
    }
  }
  close $in
  close $out
}
set view_sdc $view_sdc_dir/[file tail $::env(SDC)]
set ::clock_tree_built 1

if {$corner eq ""} {
  # ABSTRACT, NETLIST, PARASITICS AND CONSTRAINTS
  load_libraries
  read_db $final_dir/$design.odb
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]

  write_abstract_lef -bloat_occupied_layers $result_dir/$design.lef
  file copy -force $final_dir/$design.v $result_dir/$design.v

  # The parasitics come from the extraction step before this session.
  write_sdc -digits 3 $result_dir/$design.sdc
} else {
  # TIMING VIEW
  set variable [dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner]
  foreach lib [concat $::env($variable) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_db $final_dir/$design.odb
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]
  read_spef $result_dir/${design}_$corner.spef

  # The model as the timer writes it; the make rule gives it its margins.
  write_timing_model -library_name ${design}_$corner -cell_name $design \
    $result_dir/${design}_${corner}_model.lib
}
