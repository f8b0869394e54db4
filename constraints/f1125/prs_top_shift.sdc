source /opt/signoff/sdc.tcl

# SCAN CLOCKS
# The test controller staggers the four group clocks over the shift period so
# that no more than one group switches on an edge.
create_clock -name scan_clk0 -period 5000 -waveform {0 2500} [get_ports {scan_clk[0]}]
create_clock -name scan_clk1 -period 5000 -waveform {1250 3750} [get_ports {scan_clk[1]}]
create_clock -name scan_clk2 -period 5000 -waveform {2500 5000} [get_ports {scan_clk[2]}]
create_clock -name scan_clk3 -period 5000 -waveform {3750 6250} [get_ports {scan_clk[3]}]
set_clock_uncertainty -setup 28 [get_clocks scan_clk*]
set_clock_uncertainty -hold 8 [get_clocks scan_clk*]

# TEST PINS
# Shift selects the scan clock at every group mux and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# Shift holds the shift enable high.
set_case_analysis 1 [get_ports scan_en]
# The tester holds rst_n high while shifting. Bypassed, it reaches flops of all four groups, whose staggered edges no single budget fits.
set_case_analysis 1 [get_ports rst_n]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4.0 [all_outputs]

# PORTS BY STAGGER GROUP
# Group g holds engines g and g + 4 and top column g. Engine e carries its
# chains on scan bits from e times its chain count, and the top's 20 chains
# of column g follow all the engines' chains. The west strip joins group 0,
# the control port group 1 and the east strip group 3.
set top_chains 20
set engine_chains [expr {([llength [get_ports {scan_in[*]}]] - 4 * $top_chains) / 8}]
set group_inputs {
  0 {hdr_valid hdr_data[*] hdr_handle[*]}
  1 {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] cfg_rst_n}
  2 {}
  3 {res_ready}
}
set group_outputs {
  0 {hdr_ready}
  1 {cfg_ack cfg_rdata[*]}
  2 {}
  3 {res_valid res_data[*]}
}
foreach group {0 1 2 3} {
  set inputs [dict get $group_inputs $group]
  set outputs [dict get $group_outputs $group]
  foreach engine [list $group [expr {$group + 4}]] {
    for {set chain 0} {$chain < $engine_chains} {incr chain} {
      lappend inputs "scan_in\[[expr {$engine_chains * $engine + $chain}]\]"
      lappend outputs "scan_out\[[expr {$engine_chains * $engine + $chain}]\]"
    }
  }
  for {set chain 0} {$chain < $top_chains} {incr chain} {
    lappend inputs "scan_in\[[expr {8 * $engine_chains + $top_chains * $group + $chain}]\]"
    lappend outputs "scan_out\[[expr {8 * $engine_chains + $top_chains * $group + $chain}]\]"
  }
  set group_arrival [at_mean_arrival scan_clk$group]
  set_input_delay {*}$group_arrival -max 2000 [get_ports $inputs]
  set_input_delay {*}$group_arrival -min 0 [get_ports $inputs]
  set_output_delay {*}$group_arrival -max 2000 [get_ports $outputs]
  set_output_delay {*}$group_arrival -min 0 [get_ports $outputs]
}
