source [file join [file dirname [info script]] .. common.tcl]

load_stage detail_place

# PARTITION POWER
# The partitions' timing views carry no power, so each draws the planned
# density over its outline until its own power run gives a figure.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $partition_cell} {
    set area_mm2 [expr {[$master getWidth] * [$master getHeight] / 1e6 / [$block getDbUnitsPerMicron] ** 2}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_power_density * $area_mm2}]
  }
}

# STATIC DROP
# A first look at the mesh on the placed design, fed at the bumps. Top cells
# draw their power at the stage's corner with default activity.
foreach {layer resistance} $ir_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
estimate_parasitics -placement
foreach net_name {VDD VSS} {
  set sources $::env(BUILD_DIR)/power_sources/$net_name.src
  tee -file $report_dir/$net_name.ir.rpt [list analyze_power_grid -net $net_name -vsrc $sources \
    -voltage_file $report_dir/$net_name.voltage.csv]
}
