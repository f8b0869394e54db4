# NETLIST EDIT OF THE EXTENSION LABEL
# The decision stage (P4) reads the context's inner and ELI flags, which the
# pass carries as u_table.p4_inner and u_table.p4_eli. Release 1.2 gives the
# unused pair (1, 1) the meaning "after an XL". The existing decision logic
# is kept and fed the decoded flags: the inner pass where only the inner flag
# is set, the entropy pass where only the ELI flag is set, so that the ESPL
# pass looks like a label pass. Its lookup is already off, since the hash
# stage (P2) looks a label up only with both flags clear. New gates then give
# the XL and reserved-ESPL terms and patch five registers of the context
# update (P5).
#
# The scan flops have only QN, so every register is read inverted here
# (nq(...)), as the synthesized logic reads it.

# REGISTERS
proc eco_register {name} {
  set inst [$::block findInst "$name\$_DFF_P_"]
  if {$inst eq "NULL"} {
    error "eco: register $name not found"
  }
  return $inst
}

proc eco_qn {name} {
  set net [[[eco_register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco: register $name has no QN net"
  }
  return $net
}

proc eco_d {name} {
  return [[eco_register $name] findITerm D]
}

# NEW CELLS
# A new gate is named eco_gate_<name> and drives the net eco_<name>.
proc eco_net {name} {
  set net [$::block findNet eco_$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block eco_$name]
    lappend ::eco_nets $net
  }
  return $net
}

proc eco_gate {master output pins} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell eco_gate_$output]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    $iterm connect $net
  }
  set out [lindex [dict keys [dict filter [::eco_pin_directions $master] value OUTPUT]] 0]
  [$inst findITerm $out] connect [eco_net $output]
  lappend ::eco_insts $inst
  return [eco_net $output]
}

proc eco_pin_directions {master} {
  set directions {}
  foreach mterm [[$::db findMaster $master] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      dict set directions [$mterm getName] [$mterm getIoType]
    }
  }
  return $directions
}

# Moves every load of a register's QN net onto another net, but the scan
# input of the next flop in its chain and the new gates.
proc eco_move_loads {from to} {
  set moved 0
  foreach iterm [$from getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] || $pin eq "SI" || [$iterm getInst] in $::eco_insts} {
      continue
    }
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
  return $moved
}

# Connects a register's D pin to a new net and returns the net it left.
proc eco_redirect_d {name net} {
  set iterm [eco_d $name]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  return $old
}

set ::db [ord::get_db]
set ::block [ord::get_db_block]
set ::eco_insts {}
set ::eco_nets {}
set changed_nets {}

# FLAGS AND LABEL
set inner_n [eco_qn u_table.p4_inner]
set eli_n [eco_qn u_table.p4_eli]
foreach bit {8 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31} {
  set word_n($bit) [eco_qn "u_table.p4_word\[$bit\]"]
  lappend changed_nets $word_n($bit)
}
lappend changed_nets $inner_n $eli_n

# PASS KIND
set inner [eco_gate INVx1_ASAP7_75t_R inner [list A $inner_n]]
set eli [eco_gate INVx1_ASAP7_75t_R eli [list A $eli_n]]
set inner_pass_n [eco_gate NAND2x1_ASAP7_75t_R inner_pass_n [list A $inner B $eli_n]]
set after_eli_n [eco_gate NAND2x1_ASAP7_75t_R after_eli_n [list A $eli B $inner_n]]
set after_xl [eco_gate NOR2x1_ASAP7_75t_R after_xl [list A $inner_n B $eli_n]]
set plain [eco_gate AND2x2_ASAP7_75t_R plain [list A $inner_n B $eli_n]]

# The old decision logic reads the decoded flags from here on.
set moved [eco_move_loads $inner_n $inner_pass_n]
incr moved [eco_move_loads $eli_n $after_eli_n]
puts "eco: $moved loads of the flags moved to the decoded flags"

# LABEL VALUE
# special: label[19:4] is zero; low: label[2:0] is 7
set high0 [eco_gate AND5x1_ASAP7_75t_R high0 [list A $word_n(31) B $word_n(30) C $word_n(29) D $word_n(28) E $word_n(27)]]
set high1 [eco_gate AND5x1_ASAP7_75t_R high1 [list A $word_n(26) B $word_n(25) C $word_n(24) D $word_n(23) E $word_n(22)]]
set high2 [eco_gate AND5x1_ASAP7_75t_R high2 [list A $word_n(21) B $word_n(20) C $word_n(19) D $word_n(18) E $word_n(17)]]
set special [eco_gate AND4x1_ASAP7_75t_R special [list A $high0 B $high1 C $high2 D $word_n(16)]]
set low [eco_gate NOR3x1_ASAP7_75t_R low [list A $word_n(14) B $word_n(13) C $word_n(12)]]
set special_low [eco_gate AND2x2_ASAP7_75t_R special_low [list A $special B $low]]
set bit3 [eco_gate INVx1_ASAP7_75t_R bit3 [list A $word_n(15)]]
set bottom [eco_gate INVx1_ASAP7_75t_R bottom [list A $word_n(8)]]

# XL AND RESERVED ESPL
set extension [eco_gate AND3x1_ASAP7_75t_R extension [list A $special_low B $plain C $bit3]]
set not_seven [eco_gate NAND2x1_ASAP7_75t_R not_seven [list A $low B $word_n(15)]]
set reserved [eco_gate AND3x1_ASAP7_75t_R reserved [list A $after_xl B $special C $not_seven]]
set slow_path [eco_gate AO21x1_ASAP7_75t_R slow_path [list A1 $extension A2 $bottom B $reserved]]
set slow_path_n [eco_gate INVx1_ASAP7_75t_R slow_path_n [list A $slow_path]]

# CONTEXT UPDATE
# Each register's D pin leaves its old net, which stays with its other loads,
# and takes the patched value.
set finish_net [[eco_d u_decide.update_finish] getNet]
set miss_net [[eco_d {u_decide.update_result[0]}] getNet]
set deep_net [[eco_d {u_decide.update_result[1]}] getNet]
set inner_net [[eco_d u_decide.update_inner] getNet]
set eli_next_net [[eco_d u_decide.update_eli] getNet]
lappend changed_nets $finish_net $miss_net $deep_net $inner_net $eli_next_net

set finish [eco_gate OR2x2_ASAP7_75t_R finish [list A $finish_net B $slow_path]]
set miss [eco_gate OR2x2_ASAP7_75t_R miss [list A $miss_net B $slow_path]]
set too_deep [eco_gate AND2x2_ASAP7_75t_R too_deep [list A $deep_net B $slow_path_n]]
set inner_next [eco_gate OR2x2_ASAP7_75t_R inner_next [list A $inner_net B $extension]]
set eli_next [eco_gate OR2x2_ASAP7_75t_R eli_next [list A $eli_next_net B $extension]]

eco_redirect_d u_decide.update_finish $finish
eco_redirect_d {u_decide.update_result[0]} $miss
eco_redirect_d {u_decide.update_result[1]} $too_deep
eco_redirect_d u_decide.update_inner $inner_next
eco_redirect_d u_decide.update_eli $eli_next

set ::eco_changed_nets [lsort -unique [concat $changed_nets $::eco_nets]]
puts "eco: [llength $::eco_insts] cells added, [llength $::eco_nets] nets added, [llength $::eco_changed_nets] nets to route"
