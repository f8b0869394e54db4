# SCAN CLOCK PIN SKEW
# In capture the chip may deliver the four scan clocks up to 50 ps apart at
# the pins (Integration, Test). Every path from one scan clock to another
# takes that skew on top of the clocks' own uncertainty, in either direction.
set pin_skew 50
foreach from {0 1 2 3} {
  foreach to {0 1 2 3} {
    if {$from == $to} continue
    set_clock_uncertainty -from [get_clocks scan_clk$from] -to [get_clocks scan_clk$to] -setup [expr {28 + $pin_skew}]
    set_clock_uncertainty -from [get_clocks scan_clk$from] -to [get_clocks scan_clk$to] -hold [expr {8 + $pin_skew}]
  }
}
