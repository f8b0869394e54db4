source [file join [file dirname [info script]] common.tcl]

load_stage place

set block [ord::get_db_block]

proc center_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc center_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set width 0
foreach bterm [$block getBTerms] {
  if {[string match "$scan_in_port\\\[*" [$bterm getName]]} {
    incr width
  }
}
if {$width != $scan_chains} {
  error "scan_stitch: $width bits of $scan_in_port, the settings ask for $scan_chains chains"
}
set total [llength $flops]
if {$total > $scan_chains * $scan_max_length} {
  error "scan_stitch: $total flops do not fit $scan_chains chains of $scan_max_length"
}

# ORDER
# The core is cut into one vertical strip per chain, by flop count. Each
# chain climbs the west half of its strip and comes down the east half, so
# that both of its ends lie near the spine edge, where its ports are.
set flops [lsort -command {apply {{a b} {
  expr {[center_x $a] - [center_x $b]}
}}} $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -command {apply {{a b} {expr {[center_y $a] - [center_y $b]}}}} \
    [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -command {apply {{a b} {expr {[center_y $b] - [center_y $a]}}}} \
    [lrange $strip $half end]]
  set order [concat $up $down]

  # A chain must not end on a synchronizer's first stage, whose output
  # would then reach a port untimed.
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [string match $sync_first_stage [[lindex $order $end] getName]]} {
    incr end -1
  }
  if {$end < [llength $order] - 1} {
    set order [concat [lrange $order 0 [expr {$end - 1}]] \
      [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
  }
  lappend chains $order
}

# Chains go to the port bits in the order of the ports along the edge.
set ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "$scan_in_port\[$chain\]"]
  set box [$bterm getBBox]
  lappend ports [list $chain [$box xMin]]
}
set ports [lsort -integer -index 1 $ports]

# STITCH
set map [open $result_dir/chains.txt w]
foreach port $ports order $chains {
  set chain [lindex $port 0]
  set in_net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $in_net
    set in_net [output_net $inst]
  }

  # The port's tie cell goes, and the port joins the last flop's output.
  set out_bterm [$block findBTerm "$scan_out_port\[$chain\]"]
  set old_net [$out_bterm getNet]
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[llength [$driver getITerms]] > 0 && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      } else {
        error "scan_stitch: $scan_out_port\[$chain\] also drives [$driver getName]"
      }
    }
    $out_bterm disconnect
    odb::dbNet_destroy $old_net
  }
  $out_bterm connect $in_net

  puts $map "chain $chain length [llength $order]"
  foreach inst $order {
    puts $map "  [$inst getName]"
  }
}
close $map
puts "scan_stitch: $total flops in $scan_chains chains"

save_stage scan_stitch def netlist
