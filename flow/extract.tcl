set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)

# PARASITICS OF A FINAL LAYOUT, AS SIGN-OFF EXTRACTS THEM
# For the partition the SPEF ends at its ports; for the top the partitions
# are abstracts, so it ends at their pins.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/final/$design.def

# VIA RESISTANCE
# The extraction rules hold the wires only, and every cut takes its
# resistance from the kit's RC settings. Those are given in the libraries'
# units (kohm), so a cell library is read first to set them.
read_liberty [lindex $::env(SLOW_LIBS) 0]
set rc_file $platform/setRC.tcl
set rc [open $rc_file]
set vias 0
while {[gets $rc line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via resistance]} {
    set_layer_rc -via $via -resistance $resistance
    incr vias
  }
}
close $rc
if {$vias == 0} {
  error "no via resistance in $rc_file"
}
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts [format "cut %s %.1f ohm" [$layer getName] [$layer getResistance]]
  }
}

# PARASITICS
# The kit has one set of extraction rules, so every corner's SPEF is the
# same extraction under its own name.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $::env(RESULT_DIR)/${design}_$corner.spef
}
