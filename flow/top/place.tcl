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

# SOUTH PORT BUFFERS
# A wire from a south pin to the spine runs over the south row, where no
# cell can stand. Left to the placer, its repair buffers landed over the
# partition and were legalized far away, so a chain output of engine 4 ran
# through the west strip and back, about 150 ps. Where the settings ask for
# it, each south port gets its buffer at the spine edge above the pin before
# placement, and the clock tree stage keeps it there.
if {[info exists south_port_buffers] && $south_port_buffers} {
  set spine_entry [expr {$spine_bottom + 2 * [ord::microns_to_dbu $macro_halo]}]
  set entry_row NULL
  foreach row [$block getRows] {
    set row_y [lindex [$row getOrigin] 1]
    if {$row_y >= $spine_entry && ($entry_row eq "NULL" || $row_y < [lindex [$entry_row getOrigin] 1])} {
      set entry_row $row
    }
  }
  set site_width [[$entry_row getSite] getWidth]
  lassign [$entry_row getOrigin] row_x row_y
  set buffer_master [[ord::get_db] findMaster $port_buffer]
  set clock_ports [list $core_clock_port $control_clock_port]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $clock_ports ||
        [string match "$scan_clock_port\\\[*" $name] || [[$bterm getBBox] yMin] > [$die yMin]} {
      continue
    }
    # The top's own chain ports are still tied or open here. The stitch
    # connects them after placement, and the clock tree stage buffers them.
    set pins {}
    foreach iterm [$net getITerms] {
      if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend pins $iterm
      }
    }
    if {[llength $pins] == 0} {
      continue
    }
    set buffer [odb::dbInst_create $block $buffer_master south_port_buffer_$count]
    set inner_net [odb::dbNet_create $block south_port_buffer_${count}_net]
    set pins [$net getITerms]
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $inner_net
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner_net
    } else {
      [$buffer findITerm A] connect $inner_net
      [$buffer findITerm Y] connect $net
    }
    set x [expr {$row_x + ([[$bterm getBBox] xMin] - $row_x) / $site_width * $site_width}]
    $buffer setOrient [$entry_row getOrient]
    $buffer setLocation $x $row_y
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    incr count
  }
  puts "place: $count south ports buffered at the spine edge"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density \
  -random_seed $place_seed

# REPAIR
# The header bus runs the length of the spine, so long nets are split before
# the first timing figure is taken.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
foreach inst [$block getInsts] {
  if {[string match south_port_buffer_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

save_stage place
report_stage place
