source [file join [file dirname [info script]] .. common.tcl]

set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
set final_dir $::env(BUILD_DIR)/final

# VIEW CONSTRAINTS
# The views are timed in functional mode, as sign-off times it, from copies
# of the SDC without set_driving_cell. The timing model would otherwise count
# the clock port's driving cell into every arc.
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
set view_sdc $view_sdc_dir/${design}_func.sdc
set ::clock_tree_built 1

if {$corner eq ""} {
  # ABSTRACT, NETLIST AND CONSTRAINTS
  load_libraries
  read_db $final_dir/$design.odb
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]

  write_abstract_lef -bloat_occupied_layers $result_dir/${design}_abstract.lef
  file copy -force $final_dir/$design.v $result_dir/$design.v
  foreach mode {func shift capture} {
    file copy -force $sdc_dir/${design}_$mode.sdc $result_dir/${design}_$mode.sdc
  }
} else {
  # TIMING VIEW
  # The partitions are read as their own view of this corner, and the SRAMs
  # inside them are not seen here.
  set variable [dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner]
  foreach lib [concat $::env($variable) $::env(ENGINE_VIEWS)/prs_engine_$corner.lib] {
    read_liberty $lib
  }
  # The SPEF comes from the final DEF, extracted beforehand with the kit's
  # via resistances, which the router's own extraction ignores.
  read_db $final_dir/$design.odb
  read_spef $result_dir/${design}_$corner.spef
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]

  write_timing_model -library_name ${design}_$corner -cell_name $design \
    $result_dir/${design}_$corner.lib
}
