source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# START
# The routed database of the frozen release, with both corners for timing.
set ::clock_tree_built 1
define_corners {*}$::corners
foreach corner $::corners variable {SLOW_LIBS FAST_LIBS} {
  foreach lib [concat $::env($variable) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_START)
load_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# PATHS THROUGH THE CHANGE
# The decision's flags into the context update, and the hash stage's flags
# through the lookup into the table commit, the issue hold and the read
# enables of the window and table macros.
proc eco_paths {tag} {
  set file $::report_dir/$tag.rpt
  set decide_from [get_cells {u_table.p4_inner* u_table.p4_eli* u_table.p4_word*}]
  set decide_to [get_pins {u_decide.update_*/D}]
  set lookup_from [get_cells {u_window.p2_inner* u_window.p2_eli*}]
  set out [open $file w]
  close $out
  foreach {corner delay} {slow max fast min} {
    report_checks -corner $corner -path_delay $delay -from $decide_from -to $decide_to \
      -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file
    report_checks -corner $corner -path_delay $delay -from $lookup_from \
      -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $file
  }
  set out [open $file a]
  foreach {corner delay} {slow max fast min} {
    foreach {name from to} [list decide $decide_from $decide_to lookup $lookup_from {}] {
      if {$to eq {}} {
        set path [lindex [find_timing_paths -corner $corner -path_delay $delay -from $from] 0]
      } else {
        set path [lindex [find_timing_paths -corner $corner -path_delay $delay -from $from -to $to] 0]
      }
      puts $out [format "eco %s %s %s worst slack %.1f ps to %s" $tag $name $corner \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
  close $out
  puts [exec grep "^eco " $file]
}

set rc_rules $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rc_rules
eco_paths before
report_corners before

# NETLIST EDIT
global_route -start_incremental
source $::env(ECO_EDIT)

# PLACEMENT IN THE FILL
# Every row is filled, so each new cell takes a run of abutting fill cells
# near the pins it connects, and fill goes back into what it leaves. No
# other cell moves. A run under another net's M2 or M3 wire is passed over
# where a clear one lies within reach: the router would move that wire to
# reach the new pins.
set dbu [$block getDbUnitsPerMicron]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set wires_by_row {}
set shape [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || $net in $::eco_changed_nets} {
    continue
  }
  $walker begin $wire
  while {[$walker next $shape]} {
    set layer [$shape getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni {M2 M3}} {
      continue
    }
    set low [expr {[$shape yMin] / $row_height}]
    set high [expr {[$shape yMax] / $row_height}]
    for {set row $low} {$row <= $high} {incr row} {
      dict lappend wires_by_row $row [list [$shape xMin] [$shape xMax]]
    }
  }
}

proc eco_wires_over {x y width} {
  set row [expr {$y / $::row_height}]
  if {![dict exists $::wires_by_row $row]} {
    return 0
  }
  set count 0
  foreach span [dict get $::wires_by_row $row] {
    lassign $span low high
    if {$low < $x + $width && $high > $x} {
      incr count
    }
  }
  return $count
}

set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set fill_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    lassign [$inst getLocation] x y
    dict lappend fill_rows $y [list $x [[$inst getMaster] getWidth] $inst]
  }
}
foreach y [dict keys $fill_rows] {
  dict set fill_rows $y [lsort -integer -index 0 [dict get $fill_rows $y]]
}

proc eco_target {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![$cell isPlaced]} {
        continue
      }
      set box [$cell getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    error "eco: [$inst getName] connects to no placed cell"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set removed_fill 0
set search [expr {20 * $dbu}]
foreach inst $::eco_insts {
  lassign [eco_target $inst] target_x target_y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set candidates {}
  foreach y [dict keys $fill_rows] {
    if {abs($y + $height / 2 - $target_y) > $search} {
      continue
    }
    set fills [dict get $fill_rows $y]
    set count [llength $fills]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $fills $first] x
      set end $x
      set last $first
      while {$last < $count && $end - $x < $width} {
        lassign [lindex $fills $last] fill_x fill_width
        if {$fill_x != $end} {
          break
        }
        set end [expr {$fill_x + $fill_width}]
        incr last
      }
      if {$end - $x >= $width} {
        set cost [expr {abs($x + $width / 2 - $target_x) + abs($y + $height / 2 - $target_y)}]
        lappend candidates [list $cost $y $first $last $x]
      }
    }
  }
  if {$candidates eq {}} {
    error "eco: no room for [$inst getName] within 20 um"
  }
  set best {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost y first last x
    if {[eco_wires_over $x $y $width] == 0} {
      set best $candidate
      break
    }
  }
  if {$best eq {}} {
    set best [lindex [lsort -integer -index 0 $candidates] 0]
    puts "eco: every run near [$inst getName] lies under another net's wire"
  }
  lassign $best cost y first last x
  set fills [dict get $fill_rows $y]
  foreach fill [lrange $fills $first [expr {$last - 1}]] {
    odb::dbInst_destroy [lindex $fill 2]
    incr removed_fill
  }
  dict set fill_rows $y [lreplace $fills $first [expr {$last - 1}]]
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "eco: %s at (%.3f, %.3f), %.1f um from its target" [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($cost) / $dbu}]]
}
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement -verbose
puts "eco: $removed_fill fill cells removed"

# ROUTING
# The wires of every net whose pins changed are removed and routed again.
foreach net $::eco_changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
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
eco_paths after
report_corners after
report_stage eco

# FINAL VIEWS
set final_dir $::env(BUILD_DIR)/final
file mkdir $final_dir
write_db $final_dir/$::env(DESIGN).odb
write_def $final_dir/$::env(DESIGN).def
write_verilog -remove_cells $fill_cells $final_dir/$::env(DESIGN).v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $final_dir/$::env(DESIGN)_pg.v
