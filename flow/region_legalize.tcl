set ::flow_dir [file dirname [file normalize [info script]]]

# LEGALIZATION IN THE SWITCHED REGION
# The stock steps legalize right after the tree and the repairs, with no hook in between, so
# every detailed placement first sorts the new cells into or out of the VDD_SW group.
if {[info commands stock_detailed_placement] eq ""} {
  rename detailed_placement stock_detailed_placement
  proc detailed_placement {args} {
    source [file join $::flow_dir region_buffers.tcl]
    uplevel 1 [list stock_detailed_placement {*}$args]
  }
}
