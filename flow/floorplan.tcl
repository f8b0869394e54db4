source [file join [file dirname [info script]] common.tcl]

load_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
load_timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA
# Sized for the scan netlist: each flop is counted as its scan twin, since
# the swap follows straight after this stage.
set swap [dict create {*}$scan_flop_map]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $swap [$master getName]]} {
    set master [$db findMaster [dict get $swap [$master getName]]]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
set site_width 0.054
set row_height 0.27
# The core is sized for the routed design, whose cells grow by the clock
# tree, repair and hold buffers and the taps after this point.
set core_area [expr {($cell_area * $layout_growth + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {$core_area / $core_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
# A speed grade keeps the outline of its release (core_size in um).
if {[info exists core_size]} {
  lassign $core_size core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# MACROS
set by_master [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  dict lappend by_master [[$inst getMaster] getName] $inst
}
set pairs {}
set macro_width 0.0
foreach master $macro_pairs {
  set members [dict get $by_master $master]
  set pair [lrange $members 0 1]
  dict set by_master $master [lrange $members 2 end]
  lappend pairs $pair
  foreach inst $pair {
    set macro_width [expr {$macro_width + [[$inst getMaster] getWidth] / double($dbu)}]
  }
}
foreach master [dict keys $by_master] {
  if {[llength [dict get $by_master $master]] > 0} {
    error "floorplan: [llength [dict get $by_master $master]] $master left without a place"
  }
}

# The channel of each pair takes an equal share of the width that the
# macros leave. The pairs stand back to back, so no sliver of rows is left
# between them.
set channel [expr {($core_width - $macro_width) / [llength $pairs]}]
set channel [expr {floor($channel / $site_width) * $site_width}]
puts [format "floorplan: pin channel between facing macros %.2f um" $channel]

# A macro's bottom edge goes on a multiple of the M4 pitch, which puts its
# M4 pins on the tracks, and below the core's top edge.
set track_pitch 0.048
set core_top [expr {$core_margin + $core_height}]
set x $core_margin
foreach pair $pairs {
  foreach inst $pair orient {MY R0} {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set y [expr {floor(($core_top - $height) / $track_pitch) * $track_pitch}]
    place_macro -macro_name [$inst getName] -orientation $orient -location [list $x $y]
    set x [expr {$x + $width}]
    if {$orient eq "MY"} {
      set x [expr {$x + $channel}]
    }
  }
}
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  $inst setPlacementStatus FIRM
}

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Every port sits on the spine edge, in one group for each interface.
set edges {top bottom left right}
set exclude {}
foreach edge $edges {
  if {$edge ne $spine_edge} {
    lappend exclude -exclude $edge:*
  }
}
set groups {}
foreach prefix $pin_groups {
  set names {}
  foreach port [get_ports -quiet $prefix*] {
    lappend names [get_full_name $port]
  }
  if {[llength $names] > 0} {
    lappend groups -group_pins $names
  }
}
place_pins -hor_layers M4 -ver_layers $pin_layer {*}$exclude {*}$groups

save_stage floorplan
