create_clock -name clk -period 0.941176 [get_ports {clk}]
set_clock_uncertainty -setup 0.028000 clk
set_clock_uncertainty -hold 0.008000 clk
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_egress.in_data[1]$_DFF_P_/CLK}] [get_ports {hdr_data[241]}]
set_input_delay 0.612000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_egress.in_data[1]$_DFF_P_/CLK}] [get_ports {hdr_data[241]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_egress.in_data[1]$_DFF_P_/CLK}] [get_ports {hdr_handle[23]}]
set_input_delay 0.612000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_egress.in_data[1]$_DFF_P_/CLK}] [get_ports {hdr_handle[23]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_egress.in_data[1]$_DFF_P_/CLK}] [get_ports {res_ready}]
set_input_delay 0.423000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_egress.in_data[1]$_DFF_P_/CLK}] [get_ports {res_ready}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_egress.in_data[1]$_DFF_P_/CLK}] [get_ports {hdr_ready}]
set_output_delay 0.612000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_egress.in_data[1]$_DFF_P_/CLK}] [get_ports {hdr_ready}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_egress.in_data[1]$_DFF_P_/CLK}] [get_ports {res_data[43]}]
set_output_delay 0.423000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_egress.in_data[1]$_DFF_P_/CLK}] [get_ports {res_data[43]}]
set_load -pin_load 4.000000 [get_ports {hdr_ready}]
set_load -pin_load 4.000000 [get_ports {res_data[43]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {res_ready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {hdr_data[241]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {hdr_handle[23]}]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
