source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name clk -period 888.888 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# CONTROL CLOCK
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# TEST PINS
# The layout flow's SDC sets scan_free to 1 and then reads this file. Both
# pins are then left free, so that the reset bypass, the chains and the
# scan_en tree are repaired at the functional period.
if {![info exists ::scan_free] || !$::scan_free} {
  # Functional operation selects clk and cfg_clk at every group mux and keeps the reset synchronizers in the path.
  set_case_analysis 0 [get_ports scan_mode]
  # Functional operation holds the shift enable low.
  set_case_analysis 0 [get_ports scan_en]
  # With scan_en at 0 no flop takes its scan input, and shift and capture
  # time these ports on their group's scan clock. Here they keep only a bound,
  # as any input that no functional clock times must: the shift period less
  # the 2.0 ns scan budget. The bound counts the clock latency at both ends,
  # as a register path does, because a partition's timing view gives its
  # checks against its clock pin: with the latency left out, the view would
  # read the bound some 170 ps looser at SS than flat timing does (runs,
  # Partition abstract).
  set_max_delay 3000 -from [get_ports {scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
}

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4.0 [all_outputs]

set core_arrival [at_mean_arrival clk]
set control_arrival [at_mean_arrival cfg_clk]

# HEADER INTERFACE
set_input_delay {*}$core_arrival -max 612 [get_ports {hdr_valid hdr_data[*] hdr_handle[*]}]
set_input_delay {*}$core_arrival -min 0 [get_ports {hdr_valid hdr_data[*] hdr_handle[*]}]
set_output_delay {*}$core_arrival -max 612 [get_ports hdr_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports hdr_ready]

# RESULT INTERFACE
set_input_delay {*}$core_arrival -max 423 [get_ports res_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports res_ready]
set_output_delay {*}$core_arrival -max 423 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {res_valid res_data[*]}]

# CONTROL PORT
set_input_delay {*}$control_arrival -max 2000 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$control_arrival -min 0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$control_arrival -max 2000 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$control_arrival -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# SCAN
# Every group carries clk here, so the chains are timed on it with the scan
# budget's share of the period (2.0 of 5.0 ns, 356 of 889 ps), which is tighter than shift.
set_input_delay {*}$core_arrival -max 356 [get_ports {scan_in[*]}]
set_input_delay {*}$core_arrival -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_arrival -max 356 [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {scan_out[*]}]

# RESETS
# rst_n and cfg_rst_n are asynchronous at the pins. The timer also follows
# each one through its synchronizer's bypass, which capture uses, to the reset
# stage of every unit, so both are bounded by the capture window that the
# 2.0 ns scan budget leaves. The synchronizers take an edge at any phase, so
# no hold check applies.
set_max_delay 2900 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}] -to [get_clocks {clk cfg_clk}]

# CONTROL TO CORE CROSSINGS
# cfg_clk and clk are asynchronous. Every path between them ends on a two-flop
# synchronizer or on data held stable under a synchronized level, so each is
# bounded to one core period, without the clock trees, and has no hold check.
set_max_delay 888.888 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 888.888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
