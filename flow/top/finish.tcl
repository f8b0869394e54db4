source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set ::clock_tree_built 1
load_top_corners route
set_propagated_clock [all_clocks]
load_test_modes

# FILL
# Every row is filled, since the layout deck checks the wells and implants
# across the rows.
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage finish def

# FINAL VIEWS
set final_dir $::env(BUILD_DIR)/final
file mkdir $final_dir
write_db $final_dir/$::env(DESIGN).odb
write_def $final_dir/$::env(DESIGN).def
write_verilog -remove_cells $fill_cells $final_dir/$::env(DESIGN).v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $final_dir/$::env(DESIGN)_pg.v

# TIMING
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage finish
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_dir/finish.rpt
report_top_corners finish
