set step $::env(VIEW_STEP)

# READ BACK
# The written views are read by a plain timer, with nothing of the layout session.
if {$step eq "check"} {
  foreach lef $::env(TECH_LEFS) {
    read_lef $lef
  }
  read_lef $::env(VIEW_LEF)
  set master [[ord::get_db] findMaster $::env(DESIGN)]
  if {$master eq "NULL"} {
    error "$::env(VIEW_LEF) holds no macro $::env(DESIGN)"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  puts [format "check lef %s %.2f x %.2f um, %d pins" $::env(VIEW_LEF) \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] [llength [$master getMTerms]]]

  foreach liberty $::env(VIEW_LIBS) {
    read_liberty $liberty
    set pins [get_lib_pins [file rootname [file tail $liberty]]/$::env(DESIGN)/*]
    if {![llength $pins]} {
      error "$liberty holds no cell $::env(DESIGN)"
    }
    puts [format "check liberty %s %d pins" $liberty [llength $pins]]
  }

  # The netlist, the slow parasitics and the hand-off constraints together, on the kit's cells
  foreach liberty $::env(LIBS) {
    read_liberty $liberty
  }
  read_verilog $::env(VIEW_NETLIST)
  link_design $::env(DESIGN)
  read_sdc $::env(VIEW_SDC)
  read_spef $::env(VIEW_SPEF)
  report_parasitic_annotation
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  exit
}

# ABSTRACT
# The abstract blocks every layer in use over the bounding box, which would shut the notch that the
# neighbour sits in. Each blockage is therefore cut to the rectangles of the L outline.
if {$step eq "abstract"} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(FINAL_DEF)
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set outline [lmap point [[$block getDieAreaPolygon] getPoints] { lmap value $point { expr {$value / double($dbu)} } }]
  set ys [lsort -real -unique [lmap point $outline { lindex $point 1 }]]
  set rectangles {}
  foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
    set middle [expr {($bottom + $top) / 2}]
    set crossings {}
    foreach first $outline second [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
      lassign $first x1 y1
      lassign $second x2 y2
      if {$x1 == $x2 && $middle > min($y1, $y2) && $middle < max($y1, $y2)} {
        lappend crossings $x1
      }
    }
    foreach {left right} [lsort -real $crossings] {
      lappend rectangles [format "     RECT  %g %g %g %g ;" $left $bottom $right $top]
    }
  }

  set box [$block getDieArea]
  set file [open $::env(VIEW_LEF)]
  set lines [split [read $file] "\n"]
  close $file
  set blockages 0
  set obstructions 0
  set text {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstructions 1
    }
    if {$obstructions && [scan $line " RECT %f %f %f %f ;" x1 y1 x2 y2] == 4
        && $x1 * $dbu <= [$box xMin] + 1 && $y1 * $dbu <= [$box yMin] + 1
        && $x2 * $dbu >= [$box xMax] - 1 && $y2 * $dbu >= [$box yMax] - 1} {
      lappend text {*}$rectangles
      incr blockages
    } else {
      lappend text $line
    }
  }
  if {!$blockages} {
    error "no blockage over the whole die in $::env(VIEW_LEF)"
  }
  set file [open $::env(VIEW_LEF) w]
  puts -nonewline $file [join $text "\n"]
  close $file
  puts "abstract $::env(VIEW_LEF): $blockages blockages cut to [llength $rectangles] rectangles"
  exit
}

# TIMING VIEW OF ONE CORNER
# Each corner has a session of its own. With several corners loaded, every view takes the slow
# clock-to-output, which hides hold misses at the top.

# The database keeps the layer resistances that the flow set, which the DEF lacks.
foreach liberty $::env(LIBS) {
  read_liberty $liberty
}
read_db $::env(FINAL_ODB)

# ASAP7 has one set of extraction rules, so every corner's parasitics come from the same model.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_SPEF)

# The constraints come without set_driving_cell. The model would otherwise count the clock port's
# driver into every arc, which makes hold at the top look better than it is.
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Loads set by the constraints count only once the parasitics are read again.
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] -cell_name $::env(DESIGN) $::env(VIEW_LIB)

# HAND-OFF CONSTRAINTS
# The functional constraints as the block was timed, drivers included, with each port budget tied
# to the register nearest the mean clock arrival of this layout.
if {[info exists ::env(HANDOFF_SDC)]} {
  source $::env(VIEW_DRIVERS)
  write_sdc -digits 4 $::env(HANDOFF_SDC)
}
