# The router's tree builder trades skew for slack unless it is given a bound;
# the flow's clock tree stages pass their bound through this procedure, which
# OpenROAD runs do without.
proc cts_skew_args {skew_ps} {
  return [list -max_skew $skew_ps]
}

# After detailed routing, the router repairs setup and hold on extracted
# parasitics and routes its changes again. A route stage runs this only
# where its settings ask for it; OpenROAD runs do without.
# With late_clocks, a narrow miss at the end may also be met by clocking
# late registers later.
proc routed_timing_repair {rounds setup_margin hold_margin setup_options {late_clocks 0}} {
  set extra {}
  if {$late_clocks} {
    lappend extra -all_gains
  }
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin -skip_design \
    -repair_args $setup_options -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] {*}$extra
}

# Routing layers and lengths of chosen nets, which the router and the
# repairs keep to: the header's wire legs take one pair of layers and a
# length within a narrow band, so that every bit's wire has the same
# resistance per micron and the same length. OpenROAD runs do without.
proc hold_net_routing {net_names layers min_um max_um} {
  set_net_routing -layers $layers -min_length $min_um -max_length $max_um [get_nets $net_names]
}
