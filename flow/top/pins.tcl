source [file join [file dirname [info script]] .. common.tcl]

load_stage scan_swap

# COLUMNS AND SPINE
set block [ord::get_db_block]
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_cell} {
    continue
  }
  set box [$inst getBBox]
  regexp {u_engine([0-7])$} [$inst getName] -> index
  set column_left($index) [ord::dbu_to_microns [$box xMin]]
  set column_right($index) [ord::dbu_to_microns [$box xMax]]
  if {$index < 4} {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  } else {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  }
}
set spine_middle [ord::dbu_to_microns [expr {($spine_top + $spine_bottom) / 2}]]

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc span {middle half} {
  return "[expr {$middle - $half}]-[expr {$middle + $half}]"
}

# SOUTH EDGE TRACKS
# The pin placer keeps pins off edges that a macro touches, so the south
# pins, which lie over the south row on M7, are placed here track by track,
# clear of the M7 supply straps.
set tech [ord::get_db_tech]
set m7 [$tech findLayer $south_pin_layer]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m7} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}
set keep_clear [expr {[$m7 getSpacing] + [$m7 getWidth]}]
set free_tracks {}
foreach x [[$block findTrackGrid $m7] getGridX] {
  set blocked 0
  foreach strap $straps {
    if {$x > [lindex $strap 0] - $keep_clear && $x < [lindex $strap 1] + $keep_clear} {
      set blocked 1
      break
    }
  }
  if {!$blocked} {
    lappend free_tracks $x
  }
}

# The partitions block M6 up to the die edge. A south pin on a track that is
# blocked further up made the router jog to the next M7 track over them,
# which left a V6 cut and an M6 short in their obstruction. Each pin is
# therefore first placed across the lower partitions, which moves it off
# such a track, and then shortened where it landed, so that placement still
# sees it at the edge.
set south_pin_width [ord::dbu_to_microns [$m7 getWidth]]
set south_pin_reach [expr {[ord::dbu_to_microns $spine_bottom] + $macro_halo}]

proc place_south_pins {names left right} {
  global free_tracks south_pin_width south_pin_reach
  set tracks {}
  foreach x $free_tracks {
    if {$x >= [ord::microns_to_dbu $left] && $x <= [ord::microns_to_dbu $right]} {
      lappend tracks $x
    }
  }
  set count [llength $names]
  set step [expr {double([llength $tracks]) / $count}]
  if {$step < 2} {
    error "[llength $tracks] free M7 tracks in $left-$right um for $count pins"
  }
  set index 0
  foreach name $names {
    set x [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    place_pin -pin_name $name -layer $::south_pin_layer -location [list [ord::dbu_to_microns $x] 0] \
      -pin_size [list $south_pin_width $south_pin_reach] -force_to_die_boundary
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    place_pin -pin_name $name -layer $::south_pin_layer -location [list [ord::dbu_to_microns $x] 0] \
      -force_to_die_boundary
    incr index
  }
}

# CONTROL
# Clocks, resets and the control port sit at the middle of the south edge,
# below the channel between columns 1 and 2, from where one trunk reaches
# all four clock muxes.
set centre [expr {($column_right(1) + $column_left(2)) / 2}]
set control_left [expr {$centre - $control_pin_span}]
set control_right [expr {$centre + 10.0}]
set test_pins [concat [port_names rst_n] [port_names scan_mode] [port_names scan_en]]
place_south_pins [lsort -dictionary [port_names cfg_*]] $control_left [expr {$centre - 1.0}]
place_south_pins [port_names clk] [expr {$centre - 1.0}] [expr {$centre + 1.0}]
place_south_pins $test_pins [expr {$centre + 1.0}] $control_right

# SCAN COLUMNS
# Column g carries the chains of u_engine<g> and u_engine<g+4>, its own top
# chains and scan_clk[g]. The engines' chains take the low port bits, as
# many a partition as its own scan_in is wide, and the four groups share
# the rest evenly.
set engine_chains 0
foreach mterm [[[ord::get_db] findMaster $partition_cell] getMTerms] {
  if {[string match "$scan_in_port\\\[*" [$mterm getName]]} {
    incr engine_chains
  }
}
set first_top_bit [expr {8 * $engine_chains}]
set top_bits 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match "$scan_in_port\\\[*" [$bterm getName]]} {
    incr top_bits
  }
}
set scan_chains_per_group [expr {($top_bits - $first_top_bit) / 4}]
if {$scan_chains_per_group < 1 || $first_top_bit + 4 * $scan_chains_per_group != $top_bits} {
  error "$scan_in_port has $top_bits bits, which do not split into the engines' and four groups' chains"
}
for {set column 0} {$column < 4} {incr column} {
  set names {}
  foreach engine [list $column [expr {$column + 4}]] {
    for {set chain 0} {$chain < $engine_chains} {incr chain} {
      set bit [expr {$engine_chains * $engine + $chain}]
      lappend names "$scan_in_port\[$bit\]" "$scan_out_port\[$bit\]"
    }
  }
  lappend names "$scan_clock_port\[$column\]"
  for {set chain 0} {$chain < $scan_chains_per_group} {incr chain} {
    set bit [expr {$first_top_bit + $scan_chains_per_group * $column + $chain}]
    lappend names "$scan_in_port\[$bit\]" "$scan_out_port\[$bit\]"
  }
  set left $column_left($column)
  set right $column_right($column)
  if {$column == 1} {
    set right [expr {$control_left - 5.0}]
  } elseif {$column == 2} {
    set left [expr {$control_right + 5.0}]
  }
  place_south_pins $names $left $right
}

# HEADER AND RESULT EDGES
set_io_pin_constraint -pin_names [port_names hdr_*] \
  -region left:[span $spine_middle [expr {$header_pin_span / 2}]]
set_io_pin_constraint -pin_names [port_names res_*] \
  -region right:[span $spine_middle [expr {$result_pin_span / 2}]]
place_pins -hor_layers $edge_pin_layer -ver_layers $south_pin_layer \
  -corner_avoidance 5.0 -min_distance 4 -min_distance_in_tracks

save_stage pins def
