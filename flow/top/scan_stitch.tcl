source [file join [file dirname [info script]] .. common.tcl]

load_stage place

set block [ord::get_db_block]

proc centre {inst axis} {
  set box [$inst getBBox]
  return [expr {([$box ${axis}Min] + [$box ${axis}Max]) / 2}]
}

# STAGGER GROUPS
# A flop belongs to the group whose scan clock reaches its clock pin. The
# search runs back from the clock pin through buffers, inverters, clock
# gates and the group's clock mux, and stops at other registers.
proc clock_groups {net} {
  global net_groups scan_clock_port
  if {[info exists net_groups($net)]} {
    return $net_groups($net)
  }
  set net_groups($net) {}
  set groups {}
  foreach bterm [$net getBTerms] {
    if {[regexp "^$scan_clock_port\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> group]} {
      lappend groups $group
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [$driver getMaster]
    if {[$master isBlock]} {
      continue
    }
    set through_pins {}
    if {[string match ICG* [$master getName]]} {
      set through_pins [list [$driver findITerm CLK]]
    } elseif {![$master isSequential]} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend through_pins $input
        }
      }
    }
    foreach input $through_pins {
      set input_net [$input getNet]
      if {$input_net ne "NULL"} {
        lappend groups {*}[clock_groups $input_net]
      }
    }
  }
  set net_groups($net) [lsort -unique -integer $groups]
  return $net_groups($net)
}

foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set groups [clock_groups [[$inst findITerm CLK] getNet]]
  if {[llength $groups] != 1} {
    error "scan_stitch: [$inst getName] is clocked from scan clocks {$groups}"
  }
  lappend group_flops([lindex $groups 0]) $inst
}

# ORDER
# A chain link between flops behind different clock gates carries the skew
# between the gates' trees, and hold repair then put about 1,700 buffers on
# the links. The flops behind one gate therefore stay together in a chain.
# A group's flops are ordered by gate, the gates by their x centre, and cut
# into chains by count. Each chain then snakes up and back down by gate, so
# that both ends lie near the spine's south side, under which the column's
# scan pins stand. A flop on an ungated clock counts as a gate of its own.
proc by_x {a b} {
  expr {[centre $a x] - [centre $b x]}
}
proc by_y {a b} {
  expr {[centre $a y] - [centre $b y]}
}

proc gate_key {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$inst getName]
}

# {key {flops}} in the order given, and the x and y centre of each key's flops
proc gate_units {flops} {
  set units [dict create]
  foreach inst $flops {
    dict lappend units [gate_key $inst] $inst
  }
  set result {}
  dict for {key members} $units {
    set x 0.0
    set y 0.0
    foreach inst $members {
      set x [expr {$x + [centre $inst x]}]
      set y [expr {$y + [centre $inst y]}]
    }
    set n [llength $members]
    lappend result [list [expr {$x / $n}] [expr {$y / $n}] $members]
  }
  return $result
}

# The engines' chains take the low port bits, as many a partition as its
# own scan_in is wide, and the four groups share the rest evenly.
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

set map [open $result_dir/chains.txt w]
set total 0
for {set group 0} {$group < 4} {incr group} {
  if {![info exists group_flops($group)]} {
    error "scan_stitch: group $group has no flops"
  }
  set flops {}
  foreach unit [lsort -real -index 0 [gate_units $group_flops($group)]] {
    lappend flops {*}[lindex $unit 2]
  }
  set count [llength $flops]
  if {$count > $scan_chains_per_group * $scan_max_length} {
    error "scan_stitch: group $group has $count flops, over $scan_chains_per_group chains of $scan_max_length"
  }
  for {set chain 0} {$chain < $scan_chains_per_group} {incr chain} {
    set first [expr {$chain * $count / $scan_chains_per_group}]
    set last [expr {($chain + 1) * $count / $scan_chains_per_group - 1}]
    set units [lsort -real -index 0 [gate_units [lrange $flops $first $last]]]
    set half [expr {[llength $units] / 2}]
    set order {}
    foreach unit [lsort -real -index 1 [lrange $units 0 [expr {$half - 1}]]] {
      lappend order {*}[lsort -command by_y [lindex $unit 2]]
    }
    foreach unit [lsort -real -decreasing -index 1 [lrange $units $half end]] {
      lappend order {*}[lsort -decreasing -command by_y [lindex $unit 2]]
    }

    # A chain that ended on a synchronizer's first stage would carry its
    # unsettled output to a port, so such a flop moves up the chain.
    while {[llength $order] > 1 && [string match $sync_first_stage [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }

    # STITCH
    set bit [expr {$first_top_bit + $scan_chains_per_group * $group + $chain}]
    set in_bterm [$block findBTerm "$scan_in_port\[$bit\]"]
    set out_bterm [$block findBTerm "$scan_out_port\[$bit\]"]
    set previous [$in_bterm getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "$scan_in_port\[$bit\]"]
      $in_bterm connect $previous
    }
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }

    # The port's constant driver is removed before the last flop takes it.
    set old_net [$out_bterm getNet]
    if {$old_net ne "NULL"} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        if {![string match TIE* [[$driver getMaster] getName]]} {
          error "scan_stitch: $scan_out_port\[$bit\] is also driven by [$driver getName]"
        }
        odb::dbInst_destroy $driver
      }
      $out_bterm disconnect
      odb::dbNet_destroy $old_net
    }
    $out_bterm connect $previous

    puts $map "chain $bit group $group length [llength $order]"
    foreach inst $order {
      puts $map "  [$inst getName]"
    }
  }
  puts "scan_stitch: group $group, $count flops in $scan_chains_per_group chains"
  incr total $count
}
close $map
puts "scan_stitch: $total top flops stitched"

save_stage scan_stitch
