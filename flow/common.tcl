source $::env(SETTINGS)

set platform $::env(PLATFORM_DIR)
set result_dir $::env(RESULT_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $result_dir $report_dir

set_thread_count $::env(THREADS)

proc load_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

proc load_stage {stage} {
  load_libraries
  read_db $::env(BUILD_DIR)/$stage/$stage.odb
  load_timing
}

proc load_timing {} {
  read_sdc $::env(SDC)
  source $::platform/setRC.tcl
  set_timing_derate -late $::ocv_late
  set_timing_derate -early $::ocv_early
  set_dont_use $::dont_use
  if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
  }
}

# SETUP REPAIR
# A speed grade may free further cells for setup repair alone: those of its
# settings' setup_repair_cells that no pattern of setup_repair_barred names
# (the release's own bars). They stay barred in every other step, so the
# clock tree, electrical repair and hold repair never take them. Without
# setup_repair_cells this is repair_timing -setup as it stands.
proc repair_setup {args} {
  set freed {}
  if {[info exists ::setup_repair_cells]} {
    foreach cell [get_lib_cells $::setup_repair_cells] {
      set name [get_name $cell]
      set barred 0
      foreach pattern $::setup_repair_barred {
        if {[string match $pattern $name]} {
          set barred 1
          break
        }
      }
      if {!$barred} {
        lappend freed $cell
      }
    }
    puts "repair_setup: [llength $freed] cells freed for setup repair"
  }
  # Hold cells stay as hold repair made them: freed cells could otherwise
  # replace them, and a faster hold cell undoes its own repair.
  set held {}
  if {[llength $freed] > 0} {
    unset_dont_use $freed
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match hold* [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
  }
  repair_timing -setup {*}$args
  if {[llength $freed] > 0} {
    set_dont_use $freed
    foreach inst $held {
      $inst setDoNotTouch 0
    }
  }
}

# HOLD REPAIR
# A speed grade may bar further cells in hold repair alone (its settings'
# hold_repair_barred), such as hold buffers whose delay grows more from the
# fast to the slow corner. Without it this is repair_timing -hold as it
# stands.
proc repair_hold {args} {
  set barred {}
  if {[info exists ::hold_repair_barred]} {
    set barred [get_lib_cells $::hold_repair_barred]
    puts "repair_hold: [llength $barred] cells barred for hold repair"
  }
  if {[llength $barred] > 0} {
    set_dont_use $barred
  }
  repair_timing -hold {*}$args
  if {[llength $barred] > 0} {
    unset_dont_use $barred
    set_dont_use $::dont_use
  }
}

proc save_stage {stage args} {
  write_db $::result_dir/$stage.odb
  if {"def" in $args} {
    write_def $::result_dir/$stage.def
  }
  if {"netlist" in $args} {
    write_verilog $::result_dir/$stage.v
  }
}

proc report_stage {stage} {
  set file $::report_dir/$stage.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $file
  report_worst_slack -max -digits 1 >> $file
  report_wns -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_design_area >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
