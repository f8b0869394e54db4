source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# The port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
load_top_corners cts
set_propagated_clock [all_clocks]
load_test_modes
set_wire_rc -clock -layer $clock_wire_layer

# GLOBAL ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -guide_file $result_dir/route.guide -congestion_report_file $report_dir/congestion.rpt \
  -congestion_iterations $congestion_iterations -verbose {*}$global_route_options

estimate_parasitics -global_routing
report_top_corners global_route

# REPAIR ON GLOBAL ROUTES
# Limits are not repaired here. On global routes the repair also buffers
# every net into or over a partition for sharper edges, which no limit asks
# for, and that took 10,800 buffers. Setup is repaired by sizing alone,
# since with buffering the repair added 1,850 buffers while it chased the
# scan paths into the control port, which no repair can meet.
global_route -start_incremental
repair_setup -setup_margin $setup_margin {*}$setup_repair_options -skip_buffering
repair_hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_top_corners global_route_repaired

# ANTENNAS
# The kit's technology LEF holds no antenna rules and the library no diode,
# so the check must find nothing.
set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
if {$antenna_violations > 0} {
  error "route: $antenna_violations antenna violations, and the kit has no diode"
}

# DETAILED ROUTE
detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer
set violations [regexp -all -line {violation type} [exec cat $report_dir/drc.rpt]]
puts "route: $violations violations left by the router"

# REPAIR ON ROUTED WIRES
# Hold repair before detailed routing works on estimates, and the header
# inputs, whose setup and hold leave little room either way, came out up to
# 9 ps short of hold once extracted. Where the settings ask for it, the
# routed design is repaired on extracted wires and its changes routed again,
# with the same bars as hold repair.
# The header's wire legs were held from repair up to here. On extracted
# wires a bit's delay is known, and each leg's length and layers vary it by
# some 30 ps; where the settings ask for it, the back leg and the driver's
# net are freed, so that the repair adds hold cells beside the register for
# bits whose wire came out short. At SS, where hold binds, such a cell costs
# setup only the derates' 1.105 times what it gives.
if {[info exists header_wire_routed_hold] && $header_wire_routed_hold} {
  set freed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match header_wire_far_* [$inst getName]] || [string match header_d_driver_* [$inst getName]]} {
      [[$inst findITerm Y] getNet] setDoNotTouch 0
      incr freed
    }
  }
  puts "route: $freed header nets freed for the repair on extracted wires"
}
if {[info exists routed_repair_rounds] && [llength [info procs routed_timing_repair]]} {
  set barred {}
  if {[info exists hold_repair_barred]} {
    set barred [get_lib_cells $hold_repair_barred]
    set_dont_use $barred
  }
  set late_clocks [expr {[info exists routed_repair_late_clocks] && $routed_repair_late_clocks}]
  # The repair on extracted wires may keep a setup margin of its own, so
  # that a hold cell is not put where it would take a path's setup below it.
  set routed_setup_margin $setup_margin
  if {[info exists routed_repair_setup_margin]} {
    set routed_setup_margin $routed_repair_setup_margin
  }
  routed_timing_repair $routed_repair_rounds $routed_setup_margin $hold_margin $setup_repair_options $late_clocks
  if {[llength $barred] > 0} {
    unset_dont_use $barred
    set_dont_use $dont_use
  }
}

save_stage route def

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage route
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_dir/route.rpt
report_top_corners route
