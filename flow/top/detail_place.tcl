source [file join [file dirname [info script]] .. common.tcl]

load_stage scan_stitch

# SCAN NETS
# The chains were stitched after the placement's repair, so their nets and
# the scan ports get buffered here.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin

# SETUP REPAIR
# The header runs from the west strip to column 3 in one cycle, about
# 600 um, so its wires are buffered for timing before the tree is built.
repair_setup -setup_margin $setup_margin

# Rebuffering for timing can leave a long net with the slew out of limits,
# so the limits are repaired once more.
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin

# FENCE MEMBERS
# A repair cell takes its driver's fence wherever it stands, or no fence
# when it is new, and the legalizer would then move it far. Before
# legalizing, every cell outside the fenced units belongs to the fence it
# stands in, or to none.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] ne "CORE" ||
      [string match "$west_unit.*" $name] || [string match "$east_unit.*" $name]} {
    continue
  }
  lassign [$inst getLocation] x y
  set target NULL
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set target [lindex [$region getGroups] 0]
      }
    }
  }
  set group [$inst getGroup]
  if {$group eq $target} {
    continue
  }
  if {$group ne "NULL"} {
    $group removeInst $inst
  }
  if {$target ne "NULL"} {
    $target addInst $inst
  }
  incr moved
}
puts "detail_place: $moved repair cells changed fence"

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect
optimize_mirroring

save_stage detail_place def netlist

# TIMING
estimate_parasitics -placement
report_stage detail_place

# CONGESTION
# A global route of the placed design is taken only for its overflow and
# is not kept.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -allow_congestion -verbose -congestion_report_file $report_dir/congestion.rpt \
  -guide_file $result_dir/detail_place.guide
