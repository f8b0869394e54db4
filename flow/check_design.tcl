source [file join [file dirname [info script]] common.tcl]

set stage $::env(CHECK_STAGE)
load_stage $stage

set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
set file $report_dir/unconstrained.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $file
if {[file size $file] > 0} {
  lappend failures "unconstrained endpoints or unclocked registers, see $file"
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name stands in [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] == 0} {
  lappend failures "no macro found"
}

# PLACEMENT
set legal [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)}]
if {$legal && [catch {check_placement -verbose} message]} {
  lappend failures "placement is not legal: $message"
}

# SUPPLY
# Every supply pin must be on its net. Before detailed placement the grid is
# checked as at the floorplan, since the cells still stand off their rows.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net [list $power_net $ground_net] {
  set options [expr {$legal ? {} : {-floorplanning}}]
  if {[catch {check_power_grid -net $net {*}$options} message]} {
    lappend failures "power grid of $net: $message"
  }
}

foreach failure [lrange $failures 0 49] {
  puts "check_design: FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "check_design: [llength $failures] failures on $stage"
  exit 1
}
puts "check_design: $stage passes"
