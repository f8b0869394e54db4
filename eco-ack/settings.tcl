# ECO OF THE TOP
set eco_hold_margin 8                           ;# ps, at the crossing ends in capture, skew counted
set eco_setup_margin 6                          ;# ps, kept by the hold cells
set eco_fill_window_um 6.0                      ;# fill taken out each side of a new cell or hold end
