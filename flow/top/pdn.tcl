source [file join [file dirname [info script]] .. common.tcl]

load_stage taps

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
global_connect

# CORE GRID
# Rails rise through M5 and M6 straps in the strips and the spine to the M7,
# M8 and M9 mesh, which spans the whole outline and carries the partitions'
# current down from the bumps.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7} {
  lassign [set strap_[string tolower $layer]] width pitch offset
  add_pdn_stripe -grid top -layer $layer -width $width -pitch $pitch -offset $offset \
    -spacing [expr {$pitch / 2 - $width}]
}

# M8 and M9 straps stand symmetric about every bump, a quarter pitch either
# side for VDD and VSS, so that each pad covers as many straps of the one
# net as of the other. Ground comes first in each pitch.
set die [[ord::get_db_block] getDieArea]
foreach layer {M8 M9} size [list [$die dy] [$die dx]] {
  lassign [set strap_[string tolower $layer]] width pitch
  set size [ord::dbu_to_microns $size]
  set bumps [expr {int($size / $bump_pitch)}]
  set first_bump [expr {($size - ($bumps - 1) * $bump_pitch) / 2}]
  if {abs($bump_pitch / $pitch - round($bump_pitch / $pitch)) > 1e-6} {
    error "pdn: $layer pitch $pitch does not divide the bump pitch $bump_pitch"
  }
  set offset [expr {fmod($first_bump + $pitch / 4, $pitch)}]
  add_pdn_stripe -grid top -layer $layer -width $width -pitch $pitch -offset $offset \
    -spacing [expr {$pitch / 2 - $width}]
}

# The cut pitch on V6 and V8 is widened from the generated arrays, which
# break the kit's via spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition brings its supply to M6 straps, which the M7 straps cross.
define_pdn_grid -name partition -macro -cells $partition_cell -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# The supply enters at the bumps, which sign-off takes as the sources, so
# the grid makes no pins at the die edge.
pdngen -dont_add_pins -failed_via_report $report_dir/failed_vias.rpt

# CHECK
# Every supply pin, the partitions' included, must be on its net, and both
# nets must be one piece each.
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "pdn: $unconnected supply pins are not connected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals \
    -error_file $report_dir/$net.grid.rpt
}

save_stage pdn
