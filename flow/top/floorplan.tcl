source [file join [file dirname [info script]] .. common.tcl]

load_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
load_timing

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# GRID UNITS
set engine [[ord::get_db] findMaster $partition_cell]
set engine_width [$engine getWidth]
set engine_height [$engine getHeight]
foreach lib [[ord::get_db] getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} {
    break
  }
}
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]

# Columns step on a common multiple of the site and the M5 pitch, so that
# every copy lands its spine-edge pins on the same tracks.
set m5_pitch [[$tech findLayer M5] getPitch]
set a $site_width
set b $m5_pitch
while {$b != 0} {
  lassign [list $b [expr {$a % $b}]] a b
}
set x_grid [expr {$site_width * $m5_pitch / $a}]

# OUTLINE
set west [expr {int(ceil($west_strip * $dbu / $x_grid)) * $x_grid}]
set column_pitch [expr {int(($engine_width + $channel_max * $dbu) / $x_grid) * $x_grid}]
set die_width [expr {$west + 3 * $column_pitch + $engine_width + $east_strip * $dbu}]
set die_width [expr {int(ceil($die_width / $x_grid)) * $x_grid}]
set die_height [expr {2 * $engine_height + $spine_height * $dbu}]
set die_height [expr {int(ceil($die_height / $row_height)) * $row_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list 0 0 [um $die_width] [um $die_height]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# PARTITIONS
# North row u_engine0..3 in R0, south row u_engine4..7 mirrored under its
# column, so that both rows turn their pin edge to the spine.
set north_y [expr {$die_height - $engine_height}]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_cell} {
    continue
  }
  set name [$inst getName]
  if {![regexp {u_engine([0-7])$} $name -> index]} {
    error "floorplan: partition instance $name is not one of u_engine0 to u_engine7"
  }
  set x [expr {$west + ($index % 4) * $column_pitch}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list [um $x] [um $north_y]] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list [um $x] 0] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 8} {
  error "floorplan: found $placed partition instances, expected 8"
}

# ROWS
# Rows between two partitions of a row would be too short for taps, so the
# channels lose their rows and are blocked, which keeps the global placer
# out of them too.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
set channels {}
for {set column 0} {$column < 3} {incr column} {
  set left [expr {$west + $column * $column_pitch + $engine_width}]
  set right [expr {$west + ($column + 1) * $column_pitch}]
  lappend channels [list $left $right]
  foreach {bottom top} [list 0 $engine_height $north_y $die_height] {
    odb::dbBlockage_create $block $left $bottom $right $top
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach channel $channels {
    lassign $channel left right
    if {[$box xMin] >= $left && [$box xMax] <= $right} {
      odb::dbRow_destroy $row
      break
    }
  }
}

# REPORT
set channel [expr {$column_pitch - $engine_width}]
set east [expr {$die_width - $west - 3 * $column_pitch - $engine_width}]
set report [open $report_dir/floorplan.rpt w]
puts $report [format "partition %.3f x %.3f um" [um $engine_width] [um $engine_height]]
puts $report [format "die %.3f x %.3f um, %.0f um2" [um $die_width] [um $die_height] \
  [expr {[um $die_width] * [um $die_height]}]]
puts $report [format "west strip %.3f um, east strip %.3f um" [um $west] [um $east]]
puts $report [format "column pitch %.3f um, channel %.3f um" [um $column_pitch] [um $channel]]
puts $report [format "spine %.3f um" [um [expr {$north_y - $engine_height}]]]
close $report

save_stage floorplan def
