source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source $::env(ECO_SETTINGS)

# START
# The routed top of the release, timed in every mode at both corners with
# the partition's views, and in capture with the scan clocks' pin skew.
set ::clock_tree_built 1
define_corners {*}$::corners
foreach corner $::corners cells {SLOW_LIBS FAST_LIBS} partition {MACRO_LIBS MACRO_FAST_LIBS} {
  foreach lib [concat $::env($cells) $::env($partition)] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_START)
set_mode func
load_timing
set_propagated_clock [all_clocks]
set sdc_dir [file dirname $::env(SDC)]
foreach mode $::test_modes {
  read_sdc -mode $mode $sdc_dir/$::env(DESIGN)_$mode.sdc
  if {$mode eq "capture"} {
    read_sdc -mode $mode $::env(CAPTURE_SKEW_SDC)
  }
  define_scene ${mode}_slow -mode $mode -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
  define_scene ${mode}_fast -mode $mode -liberty [concat $::env(FAST_LIBS) $::env(MACRO_FAST_LIBS)]
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

set rc_rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rc_rules
report_top_corners before

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# NETLIST EDIT
global_route -start_incremental
source $::env(ECO_EDIT)

# HOLD ENDS
# Hold is repaired at the ends of the scan clocks' crossings in capture that
# keep less than the margin once the pins' skew is counted, and at every
# end that fails hold in any mode. Nothing else may change, so every other
# net is held from the repair.
proc hold_ends {} {
  set ends {}
  foreach mode {func shift capture} {
    set_mode $mode
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      dict set ends [get_full_name [get_property $path endpoint]] $mode
    }
  }
  set_mode capture
  foreach from {0 1 2 3} {
    foreach to {0 1 2 3} {
      if {$from == $to} continue
      foreach path [find_timing_paths -path_delay min -from [get_clocks scan_clk$from] -to [get_clocks scan_clk$to] \
          -group_path_count 100000 -endpoint_path_count 1 -slack_max $::eco_hold_margin] {
        dict set ends [get_full_name [get_property $path endpoint]] crossing
      }
    }
  }
  set_mode func
  return $ends
}

set hold_ends [hold_ends]
puts "eco: [dict size $hold_ends] hold ends before the repair"
set repair_nets {}
set hold_insts {}
foreach name [dict keys $hold_ends] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "eco: hold end $name ([dict get $hold_ends $name]) is a port and is left as it is"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  dict set repair_nets [$net getName] $net
  lappend hold_insts [$iterm getInst]
  puts "eco: hold end $name ([dict get $hold_ends $name])"
}

# ROOM FOR THE NEW CELLS
# Fill is taken out of the rows around each new gate and each hold end, and
# every other cell stays where it is.
set fill_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    set box [$inst getBBox]
    dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set fill_window [expr {int($eco_fill_window_um * $dbu)}]
proc clear_fill {x y} {
  set removed 0
  set low [expr {$x - $::fill_window}]
  set high [expr {$x + $::fill_window}]
  set row [expr {($y / $::row_height) * $::row_height}]
  foreach offset {-2 -1 0 1 2} {
    set key [expr {$row + $offset * $::row_height}]
    if {![dict exists $::fill_by_row $key]} continue
    set kept {}
    foreach fill [dict get $::fill_by_row $key] {
      lassign $fill left right inst
      if {$right > $low && $left < $high} {
        odb::dbInst_destroy $inst
        incr removed
      } else {
        lappend kept $fill
      }
    }
    dict set ::fill_by_row $key $kept
  }
  return $removed
}

set removed_fill 0
foreach inst $::eco_insts {
  lassign [eco_target $inst] x y
  incr removed_fill [clear_fill $x $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach inst $hold_insts {
  set box [$inst getBBox]
  incr removed_fill [clear_fill [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
}
puts "eco: $removed_fill fill cells removed"

# HOLD REPAIR
# Start cells are held too, so that the repair only adds hold cells.
set start_insts {}
set held_insts {}
foreach inst $::eco_insts {
  set new_names([$inst getName]) 1
}
foreach inst [$block getInsts] {
  if {[info exists new_names([$inst getName])]} continue
  lappend start_insts $inst
  set start_names([$inst getName]) 1
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [dict exists $repair_nets [$net getName]] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
if {[dict size $repair_nets] > 0} {
  repair_hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}

# PLACEMENT
# Only the new cells are legalized. Every start cell is locked in place.
set locked {}
foreach inst $start_insts {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement -verbose

set new_insts {}
foreach inst [$block getInsts] {
  if {![info exists start_names([$inst getName])] && [[$inst getMaster] getName] ni $fill_cells} {
    lappend new_insts $inst
  }
}
puts "eco: [llength $new_insts] cells added, fill aside"

# ROUTING
# The wires of every net that gained or lost a pin are taken out and routed
# again.
set changed {}
foreach net $::eco_changed_nets {
  dict set changed [$net getName] $net
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed [$net getName] $net
    }
  }
}
set changed_nets [dict values $changed]
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed_nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer
set violations [regexp -all -line {violation type} [exec cat $report_dir/drc.rpt]]
puts "eco: $violations violations left by the router"
if {$violations > 0} {
  error "eco: $violations routing violations"
}

# TIMING AFTER THE ECO
extract_parasitics -for_timing -ext_model_file $rc_rules
set hold_after [hold_ends]
puts "eco: [dict size $hold_after] hold ends left after the repair"
foreach name [dict keys $hold_after] {
  puts "eco: hold end left $name ([dict get $hold_after $name])"
}
report_top_corners after
report_stage eco

# FINAL VIEWS
set final_dir $::env(BUILD_DIR)/final
file mkdir $final_dir
write_db $final_dir/$::env(DESIGN).odb
write_def $final_dir/$::env(DESIGN).def
write_verilog -remove_cells $fill_cells $final_dir/$::env(DESIGN).v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $final_dir/$::env(DESIGN)_pg.v
