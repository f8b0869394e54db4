source [file join [file dirname [info script]] .. common.tcl]

load_stage pins

# STRIPS
# The ingress is fenced into the west strip and the egress into the east
# strip, next to their pins, each over a stretch of the strip centred on
# the spine. Spread over the whole height of the strip, the egress needed
# more vertical tracks than the strip has. Other cells may use the fences
# too. They are set here, after the scan swap, which makes every flop anew.
set block [ord::get_db_block]
set die [$block getDieArea]
set west_right [$die xMax]
set east_left [$die xMin]
set spine_bottom [$die yMin]
set spine_top [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_cell} {
    set box [$inst getBBox]
    set west_right [expr {min($west_right, [$box xMin])}]
    set east_left [expr {max($east_left, [$box xMax])}]
    if {[$box yMin] == [$die yMin]} {
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
      set spine_top [expr {min($spine_top, [$box yMin])}]
    }
  }
}
set middle [expr {($spine_bottom + $spine_top) / 2}]
foreach {strip unit left right height} [list \
    west $west_unit [$die xMin] $west_right $west_fence_height \
    east $east_unit $east_left [$die xMax] $east_fence_height] {
  set half [expr {[ord::microns_to_dbu $height] / 2}]
  set bottom [expr {max([$die yMin], $middle - $half)}]
  set top [expr {min([$die yMax], $middle + $half)}]
  set region [odb::dbRegion_create $block ${strip}_strip]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region ${strip}_strip]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "$unit.*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "place: no cells of $unit for the $strip strip"
  }
  puts "place: $members cells of $unit in the $strip strip"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density \
  -random_seed $place_seed

# REPAIR
# The header bus runs the length of the spine, so long nets are split before
# the first timing figure is taken.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin

save_stage place
report_stage place
