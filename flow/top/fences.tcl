source [file join [file dirname [info script]] .. common.tcl]

load_stage detail_place

set block [ord::get_db_block]

# FENCE CLOSURE
# Only the strip units' registers carry the unit's name, so the fences held
# the registers and left the logic between them outside, in the spine next
# to the strip. Every connection then crossed the 48 um mouth of the strip,
# and the global route overflowed there. A logic cell whose signal
# neighbours all belong to one fence, and that stands near it, now joins
# that fence, and the cells that this brings in are taken in turn.
foreach group [$block getGroups] {
  set region [$group getRegion]
  foreach box [$region getBoundaries] {
    set reach($group) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$group getInsts] {
    set member([$inst getName]) $group
  }
}
set limit [ord::microns_to_dbu $fence_reach]

proc distance {inst box} {
  lassign [$inst getLocation] x y
  lassign $box left bottom right top
  set dx [expr {max(0, max($left - $x, $x - $right))}]
  set dy [expr {max(0, max($bottom - $y, $y - $top))}]
  return [expr {max($dx, $dy)}]
}

for {set pass 0} {$pass < $fence_passes} {incr pass} {
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[info exists member($name)] || [$master getType] ne "CORE" || [$master isSequential]} {
      continue
    }
    set groups {}
    set outside 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name eq $name} {
          continue
        }
        if {[info exists member($other_name)]} {
          lappend groups $member($other_name)
        } else {
          incr outside
        }
      }
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] != 1 || $outside > $fence_outside_pins} {
      continue
    }
    set group [lindex $groups 0]
    if {[distance $inst $reach($group)] > $limit} {
      continue
    }
    $group addInst $inst
    set member($name) $group
    incr added
  }
  puts "fences: pass $pass, $added logic cells joined a fence"
  if {$added == 0} {
    break
  }
}
foreach group [$block getGroups] {
  puts "fences: [$group getName] holds [llength [$group getInsts]] cells"
}

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
optimize_mirroring

save_stage fences def

# CONGESTION
# As after the detailed placement, a global route is taken only for its
# overflow and is not kept.
estimate_parasitics -placement
report_stage fences
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -allow_congestion -verbose -congestion_report_file $report_dir/congestion.rpt
