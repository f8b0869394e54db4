source [file join [file dirname [info script]] .. common.tcl]

load_stage floorplan

# WELL TAPS
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage taps
