# A 20 ps clock that no flop-to-flop path can meet, and ports with no margin
# for hold.
create_clock -name clk -period 20 [get_ports clk]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]
