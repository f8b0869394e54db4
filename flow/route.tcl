source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# The port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
load_stage_corners cts

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer

# GLOBAL ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
# The router stops with an error where overflow is left, and prints the
# usage of each layer.
global_route -guide_file $result_dir/route.guide \
  -congestion_report_file $report_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners global_route

# Setup and hold are judged here first, where a repair still costs little.
global_route -start_incremental
repair_setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_corners global_route_repaired

# ANTENNAS
# The kit's technology LEF holds no antenna rules and the library no diode,
# so the check here must find nothing.
set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
if {$antenna_violations > 0} {
  error "route: $antenna_violations antenna violations, and the kit has no diode"
}

# DETAILED ROUTE
detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer
set violations [regexp -all -line {violation type} [exec cat $report_dir/drc.rpt]]
puts "route: $violations violations left by the router"

save_stage route def

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage route
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_dir/route.rpt
report_corners route
