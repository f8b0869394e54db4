source [file join [file dirname [info script]] common.tcl]

load_stage pdn

set block [ord::get_db_block]
set db [ord::get_db]
set swap [dict create {*}$scan_flop_map]
set enable_net [[$block findBTerm $scan_enable] getNet]

# SWAP
# A scan flop has two more pins than its plain twin, so the database cannot
# change the master in place. Each flop is made again under its own name,
# which keeps the register names that equivalence and sign-off pair on.
set count 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![dict exists $swap $old_master]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set master [$db findMaster [dict get $swap $old_master]]
  set scan_inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr count
}
puts "scan_swap: $count flops made scan flops"

# CHECK
# Only the scan flops may remain: a plain flop left over would drop out of
# the chains without a trace.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDF* [$master getName]] &&
      ![string match ICG* [$master getName]] && ![$master isBlock]} {
    error "scan_swap: [$inst getName] ([$master getName]) has no scan twin"
  }
}

global_connect

save_stage scan_swap
