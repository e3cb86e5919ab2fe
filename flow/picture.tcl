foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Macros, pins and the cell density over the L, without the supply mesh, which would hide them.
# The image spans the die exactly, at 0.25 um a pixel, so that marks can be drawn over it.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -resolution 0.25 -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/StdCells/*} false} -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE)
