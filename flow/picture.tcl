foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Macros, pins and the cell density over the L, without the supply mesh, which would hide them.
save_image -resolution 0.25 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/StdCells/*} false} -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE)
