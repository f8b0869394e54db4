source $::env(SETTINGS)

# LIBRARIES
set_thread_count $::env(THREADS)
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

set_dont_use $dont_use

# SOURCES
read_rtl -top $::env(DESIGN) \
  -include $::env(RTL_INCLUDE) \
  -define PRS_NUM_CONTEXTS=$::env(NUM_CONTEXTS) \
  {*}$::env(RTL_FILES)

# REGISTERS
# Every register of the source stays under its own name and polarity, so
# that sign-off's RTL check and the equivalence checker can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# CONSTRAINTS
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC)
set_timing_derate -late $ocv_late
set_timing_derate -early $ocv_early

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(OUT_DIR)/stages

report_results > $::env(OUT_DIR)/results.rpt
report_cell_usage > $::env(OUT_DIR)/cells.rpt
report_estimate > $::env(OUT_DIR)/estimate.rpt
report_checks -path_count 5 > $::env(OUT_DIR)/paths.rpt
write_netlist $::env(OUT_DIR)/$::env(DESIGN).v
