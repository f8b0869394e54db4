# The top of the abstract check's test: the two copies of the small
# partition in a chain, timed at a period that every path meets.
create_clock -name clk -period 500 [get_ports clk]
set_input_delay 100 -clock clk [get_ports d]
set_output_delay 100 -clock clk [get_ports q]
set_load 2.0 [get_ports q]
