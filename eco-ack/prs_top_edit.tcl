# NETLIST EDIT OF THE CONTROL ACKNOWLEDGE
# Every read of the control port's registered request also takes the live
# request, so the port acts on a request only while it is still held. The
# scan flops have only QN, so the register's loads read ~req_q; they are
# moved onto held_n = ~(req_q & cfg_req), made as QN | ~cfg_req. The scan
# input of the next flop in the chain stays on QN.

proc eco_find_inst {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc eco_gate {master name pins} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell eco_gate_$name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $::block eco_$name]
  [$inst findITerm Y] connect $net
  lappend ::eco_insts $inst
  lappend ::eco_changed_nets $net
  return $net
}

# A load that only carries the scan chain: a scan input, or a buffer whose
# loads carry only the scan chain.
proc eco_scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![eco_scan_only $load]} {
      return 0
    }
  }
  return 1
}

# The net behind the port's buffers, where the logic reads the pin.
proc eco_port_net {name} {
  set net [[$::block findBTerm $name] getNet]
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
}

proc eco_target {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![$cell isPlaced]} continue
      set box [$cell getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    error "eco: [$inst getName] connects to no placed cell"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set ::db [ord::get_db]
set ::block [ord::get_db_block]
set ::eco_insts {}
set ::eco_changed_nets {}

# REQUEST
set register [eco_find_inst {u_ctrl.u_port.req_q$*}]
set request_n [[$register findITerm QN] getNet]
set live [eco_port_net cfg_req]
lappend ::eco_changed_nets $request_n $live
puts "eco: request register [$register getName], QN net [$request_n getName], live request [$live getName]"

# HELD REQUEST
set live_n [eco_gate INVx1_ASAP7_75t_R cfg_req_n [list A $live]]
set held_n [eco_gate OR2x2_ASAP7_75t_R held_n [list A $request_n B $live_n]]

set moved 0
foreach iterm [$request_n getITerms] {
  if {![$iterm isInputSignal] || [$iterm getInst] in $::eco_insts || [eco_scan_only $iterm]} continue
  puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reads the held request"
  $iterm disconnect
  $iterm connect $held_n
  incr moved
}
if {$moved == 0} {
  error "eco: the request register has no functional load"
}
puts "eco: $moved loads moved to the held request"
