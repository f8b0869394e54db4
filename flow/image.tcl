read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IN_DEF)

# The supply straps would hide the cells and signal wires.
set resolution 0.1
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE)
