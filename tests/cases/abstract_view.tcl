# GENERATOR OF THE ABSTRACT CHECK'S TEST VIEW
# Writes the timing view of the small partition of the flat timing test at
# SS, as the flow writes the partition's (make tests/cases/abstract_view_slow.lib).
foreach lib $::env(CELL_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
link_design flat_partition
read_spef $::env(PARTITION_SPEF)
create_clock -name clk -period 500 [get_ports clk]
set_propagated_clock [all_clocks]
write_timing_model -library_name flat_partition_slow -cell_name flat_partition $::env(OUT)
