read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IN_DEF)

# The supply straps would hide the cells and signal wires.
save_image -resolution 0.1 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE)
