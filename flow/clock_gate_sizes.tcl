# CLOCK GATE SIZES
# Every gate is LVT and sized to its own load, so that its delay and slew are those of a leaf
# buffer. Each takes the smallest size whose rising output slew at SS stays within 40 ps behind a
# 40 ps input slew, which is the median slew of the buffer-driven register pins in the first 909 ps
# trial. The loads below are read off the kit's SS Liberty at that input slew. The load is the pin
# capacitance plus the signal wire capacitance of the half perimeter of the pins. A gate whose load
# is beyond the largest size gets a buffer tree of its own and is sized to that once it is built.
proc size_clock_gates {skip} {
  set sizes {
    ICGx1_ASAP7_75t_L 3.06 ICGx2_ASAP7_75t_L 6.12 ICGx3_ASAP7_75t_L 8.85 ICGx4_ASAP7_75t_L 11.61
    ICGx5_ASAP7_75t_L 13.82 ICGx6p67DC_ASAP7_75t_L 20.35 ICGx8DC_ASAP7_75t_L 24.40
  }
  set wire_capacitance 0.173
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $skip} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
    set pins [expr {1e15 * [[get_nets [$net getName]] pin_capacitance [sta::cmd_corner] max]}]
    set load [expr {$pins + $wire_capacitance * $span}]
    foreach {size reach} $sizes {
      if {$load <= $reach} {
        break
      }
    }
    if {[[$inst getMaster] getName] ne $size} {
      replace_cell [get_cells [$inst getName]] $size
    }
    dict incr counts $size
  }
  puts "Clock: gate sizes $counts"
}
