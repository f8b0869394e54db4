# The layout flow times functional mode with the test pins left free, so that
# the reset bypass, the chains and the scan_en tree get repaired too.
# Sign-off's modes hold them by case analysis.
set ::scan_free 1
source [file join [file dirname [info script]] prs_top_func.sdc]

# SCAN CLOCKS
# With scan_mode free each group mux passes both its inputs, so the scan
# clocks are defined here as in capture, all rising at 0.
foreach group {0 1 2 3} {
  create_clock -name scan_clk$group -period 5000 -waveform {0 2500} [get_ports "scan_clk\[$group\]"]
}
set_clock_uncertainty -setup 28 [get_clocks scan_clk*]
set_clock_uncertainty -hold 8 [get_clocks scan_clk*]

# The group muxes pass either clk and cfg_clk or the scan clocks, never both.
set_clock_groups -physically_exclusive -group {clk cfg_clk} -group {scan_clk0 scan_clk1 scan_clk2 scan_clk3}

# TEST MODES
# No port is timed on the scan clocks here. From the clock tree on, the flow
# also times shift and capture with their own constraints, and before the
# tree the scan paths have no clock latency to meet.

# Setup from the chain ports is dropped here, as in sign-off's functional
# mode, where scan_en is 0 and no flop takes its scan input. Shift and
# capture time these paths on the scan clocks.
set_false_path -setup -from [get_ports {scan_in[*]}]

# TEST MODE SELECT
# scan_mode is static: it changes only with every clock stopped, before a
# test starts and after it ends.
set_false_path -from [get_ports scan_mode]
