set step $::env(VIEW_STEP)

proc read_libraries {} {
  foreach liberty $::env(LIBS) {
    read_liberty $liberty
  }
}

# Rectangles of the L, cut at each corner's height, in microns
proc outline_rectangles {points} {
  set ys [lsort -real -unique [lmap point $points { lindex $point 1 }]]
  set rectangles {}
  foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
    set middle [expr {($bottom + $top) / 2}]
    set crossings {}
    foreach first $points second [concat [lrange $points 1 end] [lrange $points 0 0]] {
      lassign $first x1 y1
      lassign $second x2 y2
      if {$x1 == $x2 && $middle > min($y1, $y2) && $middle < max($y1, $y2)} {
        lappend crossings $x1
      }
    }
    foreach {left right} [lsort -real $crossings] {
      lappend rectangles [list $left $bottom $right $top]
    }
  }
  return $rectangles
}

# ABSTRACT
# The abstract blocks every layer in use over the bounding box, which would shut the notch that the
# neighbour sits in. Each blockage is therefore cut to the rectangles of the L outline. The bump pads
# belong to the top level and sit on this block's M9 straps, so the pad layer is left open. The
# bottom row's M1 rail and the M9 straps reach 9 nm below the die, so pin shapes are clipped to the box.
if {$step eq "abstract"} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(FINAL_DEF)
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set outline [lmap point [[$block getDieAreaPolygon] getPoints] { lmap value $point { expr {$value / double($dbu)} } }]
  set rectangles [lmap rectangle [outline_rectangles $outline] { format "     RECT  %g %g %g %g ;" {*}$rectangle }]
  set box [$block getDieArea]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }] left bottom right top

  set file [open $::env(VIEW_LEF)]
  set lines [split [read $file] "\n"]
  close $file
  set section ""
  set layer ""
  set blockages 0
  set clipped 0
  set opened 0
  set text {}
  foreach line $lines {
    if {[regexp {^\s*(PIN|OBS)\M} $line -> section]} {
      set layer ""
    } elseif {[regexp {^\s*END\s+\S} $line] && $section eq "PIN"} {
      set section ""
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer] && $section eq "OBS" && $layer eq "Pad"} {
      incr opened
      continue
    }
    if {[scan $line " RECT %f %f %f %f ;" x1 y1 x2 y2] != 4} {
      lappend text $line
    } elseif {$section eq "OBS" && $layer eq "Pad"} {
      continue
    } elseif {$section eq "OBS" && $x1 <= $left && $y1 <= $bottom && $x2 >= $right && $y2 >= $top} {
      lappend text {*}$rectangles
      incr blockages
    } elseif {$section eq "PIN" && ($x1 < $left || $y1 < $bottom || $x2 > $right || $y2 > $top)} {
      lappend text [format "        RECT  %g %g %g %g ;" [expr {max($x1, $left)}] [expr {max($y1, $bottom)}] \
        [expr {min($x2, $right)}] [expr {min($y2, $top)}]]
      incr clipped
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
  puts "abstract $::env(VIEW_LEF): $blockages blockages cut to [llength $rectangles] rectangles,\
    $opened pad layer blockages left out, $clipped pin shapes clipped to the box"
  exit
}

# NETLISTS
# The logical netlist leaves out fill, decap and taps; the physical one keeps every instance and its
# supply pins, for layout versus schematic and power-aware simulation.
if {$step eq "netlist"} {
  read_db $::env(FINAL_ODB)
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
  write_verilog -include_pwr_gnd $::env(VIEW_PHYSICAL_NETLIST)
  puts "netlist [llength [[ord::get_db_block] getInsts]] instances, [llength $physical] physical-only masters left out of $::env(VIEW_NETLIST)"
  exit
}

# TIMING VIEW OF ONE CORNER
# Each corner has a session of its own. With several corners loaded, every view takes the slow
# clock-to-output, which hides hold misses at the top.
if {$step eq "corner"} {
  # The database keeps the layer resistances that the flow set, which the DEF lacks.
  read_libraries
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
  exit
}

# HAND-OFF CONSTRAINTS OF ONE MODE AND CORNER
# The mode's constraints are read as sign-off reads them, drivers included, with each port budget
# tied to the register nearest the mean clock arrival of this layout at this corner. The written
# file gives that arrival as a number, so that it reads without the sign-off installation.
if {$step eq "constraints"} {
  read_libraries
  read_db $::env(FINAL_ODB)

  # The reference register is chosen while the constraints are read, so the wires come first.
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
  source $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  set draft $::env(HANDOFF_SDC).draft
  write_sdc -digits 4 $draft
  set file [open $draft]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  file delete $draft

  # A delay against a reference pin counts from that pin's clock arrival, early or late as the check
  # takes it. Inputs launch late for setup and early for hold; outputs capture early for setup and
  # late for hold, so their delays shrink by the arrival.
  set arrivals [dict create]
  set resolved 0
  set text [list "# $::env(DESIGN) constraints for mode $::env(MODE) at the $::env(CORNER) corner, as the block was timed." \
    "# Port delays count from the clock ports. The clock arrival at the registers is written into each delay."]
  foreach line $lines {
    if {[regexp {^# (generated-by|libraries):} $line]} {
      continue
    }
    if {![regexp {^(set_input_delay|set_output_delay) (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
          $line -> command delay clock middle pin ports]} {
      if {[string match *reference_pin* $line]} {
        error "reference pin not resolved: $line"
      }
      lappend text $line
      continue
    }
    if {![dict exists $arrivals $clock,$pin]} {
      with_output_to_variable report {report_arrival -digits 6 [get_pins $pin]}
      if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $report -> early late]} {
        error "no rising arrival of $clock at $pin: $report"
      }
      dict set arrivals $clock,$pin [list $early $late]
      puts [format "reference %s %s %s %s early %.1f late %.1f" $::env(MODE) $::env(CORNER) $clock $pin $early $late]
    }
    lassign [dict get $arrivals $clock,$pin] early late
    set setup [string match {*-max *} $middle]
    if {$command eq "set_input_delay"} {
      set delay [expr {$delay + ($setup ? $late : $early)}]
    } else {
      set delay [expr {$delay - ($setup ? $early : $late)}]
    }
    lappend text [format "%s %.4f -clock \[get_clocks \{%s\}\] %s%s" $command $delay $clock $middle $ports]
    incr resolved
  }
  set file [open $::env(HANDOFF_SDC) w]
  puts $file [join $text "\n"]
  close $file
  puts "constraints $::env(HANDOFF_SDC): $resolved port delays resolved"
  exit
}

# READ BACK: ABSTRACT
# The placer's database reads the abstract, and no obstruction or pin of the master may cover the
# notch of the die area.
if {$step eq "check_lef"} {
  foreach lef $::env(TECH_LEFS) {
    read_lef $lef
  }
  read_lef $::env(VIEW_LEF)
  set master [[ord::get_db] findMaster $::env(DESIGN)]
  if {$master eq "NULL"} {
    error "$::env(VIEW_LEF) holds no macro $::env(DESIGN)"
  }
  if {![$master isBlock]} {
    error "$::env(DESIGN) is not of class BLOCK in $::env(VIEW_LEF)"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

  set file [open $::env(FINAL_DEF)]
  set head [read $file 4000]
  close $file
  if {![regexp {DISTANCE MICRONS (\d+)} $head -> def_units] || ![regexp {DIEAREA ([^;]*);} $head -> area]} {
    error "no units or die area in $::env(FINAL_DEF)"
  }
  set points [lmap {x y} [regexp -all -inline {\-?\d+} $area] { list [expr {$x / double($def_units)}] [expr {$y / double($def_units)}] }]
  set xs [lmap point $points { lindex $point 0 }]
  set width [tcl::mathfunc::max {*}$xs]
  set rectangles [outline_rectangles $points]

  # Anything inside the box but outside every rectangle of the L lies in the notch.
  proc in_notch {box rectangles dbu} {
    set x1 [expr {[$box xMin] / double($dbu)}]
    set y1 [expr {[$box yMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    set y2 [expr {[$box yMax] / double($dbu)}]
    set covered 0.0
    foreach rectangle $rectangles {
      lassign $rectangle left bottom right top
      set overlap_x [expr {min($x2, $right) - max($x1, $left)}]
      set overlap_y [expr {min($y2, $top) - max($y1, $bottom)}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        set covered [expr {$covered + $overlap_x * $overlap_y}]
      }
    }
    expr {($x2 - $x1) * ($y2 - $y1) - $covered > 1e-6}
  }

  set intruders 0
  set obstructions [$master getObstructions]
  foreach box $obstructions {
    incr intruders [in_notch $box $rectangles $dbu]
  }
  set shapes 0
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr shapes
        incr intruders [in_notch $box $rectangles $dbu]
      }
    }
  }
  puts [format "check lef %s: class BLOCK, %.2f x %.2f um, %d pins with %d shapes, %d obstructions, %d in the notch" \
    $::env(VIEW_LEF) [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
    [llength [$master getMTerms]] $shapes [llength $obstructions] $intruders]
  if {$intruders} {
    error "$intruders shapes of $::env(DESIGN) lie in the notch"
  }
  exit
}

# READ BACK: PHYSICAL NETLIST AND POWER INTENT
# The physical netlist links against the cells' LEF, and its instances must be the layout's. The
# power intent is read as far as OpenROAD's UPF reader goes: domains and isolation.
if {$step eq "check_netlist"} {
  foreach lef $::env(TECH_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(VIEW_PHYSICAL_NETLIST)
  link_design $::env(DESIGN)
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [[$inst getMaster] getType]
  }
  puts "check netlist $::env(VIEW_PHYSICAL_NETLIST): [llength [[ord::get_db_block] getInsts]] instances, $counts"
  set expected $::env(LAYOUT_INSTANCES)
  if {[llength [[ord::get_db_block] getInsts]] != $expected} {
    error "$::env(VIEW_PHYSICAL_NETLIST) has [llength [[ord::get_db_block] getInsts]] instances, the layout $expected"
  }

  read_upf -file $::env(UPF_SUBSET)
  foreach domain [[ord::get_db_block] getPowerDomains] {
    puts "check upf domain [$domain getName]: [$domain getElements]"
  }
  foreach isolation [[ord::get_db_block] getIsolations] {
    puts "check upf isolation [$isolation getName]: [$isolation getAppliesTo] of [[$isolation getPowerDomain] getName] clamped to\
      [$isolation getClampValue] by [$isolation getIsolationSignal] ([$isolation getIsolationSense]), location [$isolation getLocation]"
  }
  if {![llength [[ord::get_db_block] getIsolations]]} {
    error "no isolation strategy read from $::env(UPF_SUBSET)"
  }
  exit
}

# READ BACK: TIMING MODELS
# Each model is linked as one instance in a wrapper and must carry its arcs.
if {$step eq "check_models"} {
  set arcs [dict create]
  foreach liberty $::env(VIEW_LIBS) {
    read_liberty $liberty
  }
  set wrapper [file join [file dirname [lindex $::env(VIEW_LIBS) 0]] wrapper.v]
  set library [file rootname [file tail [lindex $::env(VIEW_LIBS) 0]]]
  set ports [lmap pin [get_lib_pins $library/$::env(DESIGN)/*] { get_property $pin name }]
  set file [open $wrapper w]
  puts $file "module wrapper ();\n  $::env(DESIGN) u_block ();\nendmodule"
  close $file
  read_verilog $wrapper
  link_design wrapper
  foreach liberty $::env(VIEW_LIBS) {
    set library [file rootname [file tail $liberty]]
    set cell [get_lib_cells $library/$::env(DESIGN)]
    if {$cell eq ""} {
      error "$liberty holds no cell $::env(DESIGN)"
    }
    set count 0
    set kinds [dict create]
    foreach arc_set [$cell timing_arc_sets] {
      incr count
      dict incr kinds [$arc_set role]
    }
    set pins [llength [get_lib_pins $library/$::env(DESIGN)/*]]
    puts "check liberty $liberty: $pins pins, $count arc sets ([join [lmap {kind number} $kinds { format "%s %d" $kind $number }] {, }])"
    if {$pins != [llength $ports] || !$count} {
      error "$liberty: $pins pins and $count arc sets"
    }
  }
  exit
}

# READ BACK: NETLIST, PARASITICS AND HAND-OFF CONSTRAINTS OF ONE CORNER
# A plain timer reads the logical netlist on the kit's cells, the corner's parasitics and each mode's
# constraints. The sign-off installation is out of reach: a source from it stops the session, and
# none of its procedures may appear. The first file is timed; each later one replaces it.
if {$step eq "check_timing"} {
  rename source source_anywhere
  proc source {args} {
    if {[string match /opt/signoff* [file normalize [lindex $args end]]]} {
      error "[lindex $args end] belongs to the sign-off installation"
    }
    uplevel 1 [list source_anywhere {*}$args]
  }

  read_libraries
  read_verilog $::env(VIEW_NETLIST)
  link_design $::env(DESIGN)
  read_spef $::env(VIEW_SPEF)
  report_parasitic_annotation

  set first 1
  foreach sdc $::env(HANDOFF_SDCS) {
    if {!$first} {
      set_mode [file rootname [file tail $sdc]]
    }
    read_sdc $sdc
    foreach procedure {at_mean_arrival mean_clock_arrival} {
      if {[info procs $procedure] ne ""} {
        error "$sdc defines $procedure"
      }
    }
    puts "check sdc $sdc: clocks [lmap clock [all_clocks] { get_name $clock }]"
    if {![llength [all_clocks]]} {
      error "$sdc defines no clock"
    }
    if {$first} {
      report_worst_slack -max -digits 1
      report_worst_slack -min -digits 1
      set first 0
    }
  }
  exit
}
