source [file join [file dirname [info script]] common.tcl]

load_stage scan_stitch

# ELECTRICAL REPAIR
# scan_en now reaches every flop and clock gate, so this also builds its
# buffer tree.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length \
  -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage detail_place
report_checks -path_delay max -group_path_count 20 -format end \
  > $report_dir/detail_place_ends.rpt

save_stage detail_place def netlist
