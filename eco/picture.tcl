foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The west end of the L, where the lanes' input registers stand, with the new cells marked by
# kind: input buffers, the reserved bit's flop and inverter, its reduction, and the joins.
select -type Inst -name "input_lane*_data*" -highlight 0
select -type Inst -name "u_lane*.input_reserved*" -highlight 1
select -type Inst -name "u_lane*.reserved_*" -highlight 2
select -type Inst -name "u_lane*.input_rejected_*" -highlight 3
save_image -resolution 0.05 -area {0 0 60 66} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Instances/Physical/*} false} \
  $::env(PICTURE)
exit
