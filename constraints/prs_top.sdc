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

# CHAINS BY STAGGER GROUP
# The chain ports and the bypassed rst_n are also timed on their group's scan
# clock, as in shift and capture, so that hold repair sees them. Engine e
# carries its chains on scan bits from e times its chain count, and the top's
# 20 chains of column g follow all the engines' chains.
set top_chains 20
set engine_chains [expr {([llength [get_ports {scan_in[*]}]] - 4 * $top_chains) / 8}]
foreach group {0 1 2 3} {
  set inputs {}
  set outputs {}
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
  set_input_delay {*}$group_arrival -max 2000 -add_delay [get_ports $inputs]
  set_input_delay {*}$group_arrival -min 0 -add_delay [get_ports $inputs]
  set_output_delay {*}$group_arrival -max 2000 -add_delay [get_ports $outputs]
  set_output_delay {*}$group_arrival -min 0 -add_delay [get_ports $outputs]
  set_input_delay {*}$group_arrival -min 0 -add_delay [get_ports rst_n]
}

# Setup from the chain ports into the control port is dropped here. Timed
# as a crossing from clk it missed by far, and hold repair then left its
# scan inputs short rather than take that setup slack. Functional mode never
# selects a scan input, and the scan clocks above bound these paths.
set_false_path -setup -from [get_ports {scan_in[*]}] -to [get_clocks cfg_clk]

# SCAN ENABLE
# scan_en changes only in test, with the scan clocks running, so it is timed
# against all four of them with the 2.0 ns scan budget, as in capture.
foreach group {0 1 2 3} {
  set group_arrival [at_mean_arrival scan_clk$group]
  set_input_delay {*}$group_arrival -max 2000 -add_delay [get_ports scan_en]
  set_input_delay {*}$group_arrival -min 0 -add_delay [get_ports scan_en]
}

# TEST MODE SELECT
# scan_mode is static: it changes only with every clock stopped, before a
# test starts and after it ends.
set_false_path -from [get_ports scan_mode]
