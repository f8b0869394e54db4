source /opt/signoff/sdc.tcl

# GROUP SCAN CLOCK
# The top hands the engine its stagger group's scan clock on clk.
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST PINS
# Shift holds the shift enable high.
set_case_analysis 1 [get_ports scan_en]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their cells take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4.0 [all_outputs]

set group_arrival [at_mean_arrival clk]

# HEADER DISPATCH
set_input_delay {*}$group_arrival -max 518 [get_ports {hdr_valid hdr_data[*] hdr_handle[*]}]
set_input_delay {*}$group_arrival -min 0 [get_ports {hdr_valid hdr_data[*] hdr_handle[*]}]
set_output_delay {*}$group_arrival -max 471 [get_ports crd_return]
set_output_delay {*}$group_arrival -min 0 [get_ports crd_return]

# RESULT LINK
set_input_delay {*}$group_arrival -max 518 [get_ports res_ready]
set_input_delay {*}$group_arrival -min 0 [get_ports res_ready]
set_output_delay {*}$group_arrival -max 471 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$group_arrival -min 0 [get_ports {res_valid res_data[*]}]

# TABLE BROADCAST
set_input_delay {*}$group_arrival -max 518 [get_ports {tbl_valid tbl_bucket[*] tbl_data[*]}]
set_input_delay {*}$group_arrival -min 0 [get_ports {tbl_valid tbl_bucket[*] tbl_data[*]}]
set_output_delay {*}$group_arrival -max 471 [get_ports {tbl_done tbl_ready}]
set_output_delay {*}$group_arrival -min 0 [get_ports {tbl_done tbl_ready}]

# CORE RESET
set_input_delay {*}$group_arrival -max 518 [get_ports rst_n]
set_input_delay {*}$group_arrival -min 0 [get_ports rst_n]

# SCAN
set_input_delay {*}$group_arrival -max 2300 [get_ports {scan_in[*]}]
set_input_delay {*}$group_arrival -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$group_arrival -max 2300 [get_ports {scan_out[*]}]
set_output_delay {*}$group_arrival -min 0 [get_ports {scan_out[*]}]
