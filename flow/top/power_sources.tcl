source [file join [file dirname [info script]] .. common.tcl]

load_stage pdn

# BUMPS
# Bumps stand on a square pitch centred on the outline, VDD and VSS in a
# checkerboard. Each feeds the crossings of its own net's M9 and M8 straps
# under its pad, where the grid's via stacks are.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set columns [expr {int($width / $bump_pitch)}]
set rows [expr {int($height / $bump_pitch)}]
set x0 [expr {($width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($height - ($rows - 1) * $bump_pitch) / 2}]
set half [expr {$bump_size / 2}]

foreach net_name {VDD VSS} {
  set m8($net_name) {}
  set m9($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer eq "M8"} {
        lappend m8($net_name) [ord::dbu_to_microns [expr {([$wire yMin] + [$wire yMax]) / 2}]]
      } elseif {$layer eq "M9"} {
        lappend m9($net_name) [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
      }
    }
  }
  set points($net_name) {}
}

for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set bump_x [expr {$x0 + $column * $bump_pitch}]
    set bump_y [expr {$y0 + $row * $bump_pitch}]
    set found 0
    foreach x [lsort -real -unique $m9($net_name)] {
      if {abs($x - $bump_x) > $half} {
        continue
      }
      foreach y [lsort -real -unique $m8($net_name)] {
        if {abs($y - $bump_y) <= $half} {
          lappend points($net_name) [list $x $y]
          incr found
        }
      }
    }
    if {$found == 0} {
      error "power_sources: no $net_name strap crossing under the bump at $bump_x $bump_y"
    }
  }
}

# SOURCES
# One list for sign-off and one source file a net for the grid analysis,
# in which each point is as wide as an M9 strap.
set toml [open $result_dir/power_sources.toml w]
puts $toml "\[power\]"
foreach net_name {VDD VSS} {
  puts $toml "sources.$net_name = \["
  set volts [expr {$net_name eq "VDD" ? $ir_supply : 0.0}]
  set vsrc [open $result_dir/$net_name.src w]
  foreach point $points($net_name) {
    lassign $point x y
    puts $toml [format {  ["M9", %.3f, %.3f],} $x $y]
    puts $vsrc [format {%.3f, %.3f, %.3f, %.3f} $x $y [lindex $strap_m9 0] $volts]
  }
  close $vsrc
  puts $toml "\]"
}
close $toml
puts "power_sources: $rows x $columns bumps, [llength $points(VDD)] VDD and [llength $points(VSS)] VSS points"
