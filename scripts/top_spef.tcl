# PARASITICS OF THE TOP
# The partitions are abstracts here, so the SPEF holds the top's own wires
# and ends at the partition pins.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IN_DEF)

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
