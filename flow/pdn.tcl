source [file join [file dirname [info script]] common.tcl]

load_stage floorplan

# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
# The M6 straps are the partition's supply pins, where the top's M7 lands.
define_pdn_grid -name core -voltage_domains CORE -pins $pin_strap_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch \
  -offset [expr {$strap_m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch \
  -offset [expr {$strap_m6_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The macros carry their supply on M4 across their width; M5 straps over
# them take it up to the core grid. The straps are dense here because a
# register file is only 8.4 um wide: at the core pitch it met its supply
# through one or two straps and dropped 1.9% at its pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 0
add_pdn_stripe -grid macros -layer M5 -width $strap_m5_width -pitch $macro_strap_m5_pitch \
  -offset [expr {$macro_strap_m5_pitch / 2}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

save_stage pdn
