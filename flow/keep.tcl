# ISOLATION CLAMPS
# The clamp of the switched chain's scan output has no load until the chains are stitched, and
# would be taken out as dead logic.
set clamps [get_cells -hierarchical -filter "ref_name =~ AND2x2_ASAP7_75t_* && full_name =~ u_power*clamp*"]
set_dont_touch $clamps
puts "Clamps kept: [llength $clamps]"
