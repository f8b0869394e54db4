# Setup is repaired at the slow corner and hold at the slow and fast ones,
# so these stages load both corners' libraries in one session.
set corners {slow fast}

proc load_stage_corners {stage} {
  define_corners {*}$::corners
  foreach corner $::corners variable {SLOW_LIBS FAST_LIBS} {
    foreach lib [concat $::env($variable) $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(BUILD_DIR)/$stage/$stage.odb
  load_timing
}

proc report_corners {stage} {
  set file $::report_dir/$stage.corners
  set out [open $file w]
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts $out [format "%s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $stage $corner \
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
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  puts $out [format "%s cells %d area_um2 %.1f hold_buffer_pct %.1f" $stage $cells $area \
    [expr {100 * $hold_area / $area}]]
  close $out
  puts [exec cat $file]
}
