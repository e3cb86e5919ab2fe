foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and signal wires over the L, without the supply mesh and the fill.
save_image -width 900 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/*} false} \
  $::env(PICTURE)
