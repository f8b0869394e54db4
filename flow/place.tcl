source [file join [file dirname [info script]] common.tcl]

load_stage scan_swap

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven \
  -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_stage place

save_stage place def
