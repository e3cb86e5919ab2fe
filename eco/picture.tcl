foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and signal wires over the L, without the supply mesh and the fill, at 0.25 um a
# pixel over the die, so that the used spare groups can be marked over it.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -resolution 0.25 -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/*} false} \
  $::env(PICTURE)
