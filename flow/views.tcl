set step $::env(VIEW_STEP)

# The flow's top module is DESIGN, and a derivative's views name a cell of their own, VIEW_NAME. The
# database cannot rename its block, so each view is renamed as it is written.
set view_name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : $::env(DESIGN)}]
set renamed [expr {$view_name ne $::env(DESIGN)}]

# Only the first line that matches is rewritten and the rest is copied unread, which keeps a
# SPEF cheap.
proc replace_first {input_path output_path pattern replacement} {
  set input [open $input_path]
  set output [open $output_path w]
  fconfigure $input -translation binary
  fconfigure $output -translation binary
  set found 0
  while {!$found && [gets $input line] >= 0} {
    set found [regsub -- $pattern $line $replacement line]
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  if {!$found} {
    file delete $output_path
    error "no line of $input_path matches $pattern"
  }
}

proc rename_statement {path pattern replacement} {
  if {$::renamed} {
    replace_first $path $path.renamed $pattern $replacement
    file rename -force $path.renamed $path
  }
}

# The reader warns of a SPEF whose design is not the block, so a renamed one is read through a copy
# that carries the block's name again.
proc read_view_spef {path} {
  if {!$::renamed} {
    read_spef $path
    return
  }
  set copy $path.[pid]
  replace_first $path $copy "^\\*DESIGN \"$::view_name\"\$" "*DESIGN \"$::env(DESIGN)\""
  read_spef $copy
  file delete $copy
}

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

# Fill, decap, taps and end caps, which the logical netlist leaves out
proc physical_masters {} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical [$master getName]
      }
    }
  }
  return $physical
}

# Commands of a UPF file with their words, read in an interpreter of their own, so that the
# session's own UPF commands do not run.
proc upf_commands {file} {
  set reader [interp create]
  $reader eval {
    set commands {}
    proc unknown {args} {
      lappend ::commands $args
    }
  }
  $reader eval [list source $file]
  set commands [$reader eval {set commands}]
  interp delete $reader
  return $commands
}

proc upf_option {words key} {
  set index [lsearch -exact $words $key]
  if {$index < 0} {
    return ""
  }
  return [lindex $words [expr {$index + 1}]]
}

# The switched domain and its isolation strategy: the domain whose primary supply set has VDD_SW
# for power.
proc upf_switched {commands} {
  set switched_set ""
  set always_on_set ""
  foreach words $commands {
    if {[lindex $words 0] ne "create_supply_set"} {
      continue
    }
    foreach {key value} [lrange $words 2 end] {
      if {$key eq "-function" && [lindex $value 0] eq "power"} {
        switch -- [lindex $value 1] {
          VDD_SW { set switched_set [lindex $words 1] }
          VDD { set always_on_set [lindex $words 1] }
        }
      }
    }
  }
  set domain ""
  set isolation ""
  set cells {}
  foreach words $commands {
    switch -- [lindex $words 0] {
      create_power_domain {
        if {[upf_option $words -supply] eq [list primary $switched_set]} {
          set domain [lindex $words 1]
        }
      }
      set_isolation {
        if {$domain ne "" && [upf_option $words -domain] eq $domain} {
          set isolation $words
        }
      }
      use_interface_cell {
        if {$domain ne "" && [upf_option $words -domain] eq $domain} {
          lappend cells {*}[upf_option $words -lib_cells]
        }
      }
    }
  }
  if {$domain eq "" || $isolation eq ""} {
    error "no domain on the VDD_SW supply set, or no isolation of it"
  }
  return [dict create set $switched_set always_on $always_on_set domain $domain isolation $isolation cells $cells]
}

# The database escapes the brackets of a flat name (u_queue.valid\[3\]), and Verilog writes the
# whole name as an escaped identifier instead, with a backslash and a closing space. The UPF takes
# the names as the netlist writes them.
proc verilog_name {name} {
  regsub -all {\\(.)} $name {\1}
}

proc upf_name {name} {
  set name [verilog_name $name]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
    return $name
  }
  return "\\$name "
}

proc netlist_name {name} {
  if {[regexp {^\\(\S+)\s*$} $name -> plain]} {
    return $plain
  }
  return $name
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq $direction && [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend found $iterm
    }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# The bits of a port, which the UPF names whole
proc port_bterms {block port} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [verilog_name [$bterm getName]]
    if {$name eq $port || [string match "$port\\\[*\\\]" $name]} {
      lappend found $bterm
    }
  }
  return $found
}

# Buffers and inverters that the layout puts on a net, by the kit's names
proc repeater {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(INV|CKINV)} $name]} {
    return inverter
  }
  if {[regexp {^(BUF|HB)} $name]} {
    return buffer
  }
  return ""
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

  # The writer blocks every layer but the cuts over a die that is no rectangle, and over a rectangle
  # only the layers that hold a shape of the database. The kit's cell abstracts draw no well, active
  # or gate, so a rectangle's abstract leaves those open although the rows are full of them. Each
  # layer of VIEW_BLOCKED_LAYERS therefore gets an obstruction of the die's box before writing.
  if {[info exists ::env(VIEW_BLOCKED_LAYERS)] && [llength $::env(VIEW_BLOCKED_LAYERS)]} {
    set die [[ord::get_db_block] getDieArea]
    set region [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
    foreach layer $::env(VIEW_BLOCKED_LAYERS) {
      create_obstruction -region $region -layer $layer
    }
    puts "abstract obstructions of the die's box on [join $::env(VIEW_BLOCKED_LAYERS)]"
  }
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
  if {$renamed} {
    set count 0
    set text [lmap line $text {
      incr count [regsub -- "^(MACRO|END|\\s+FOREIGN)\\s+$::env(DESIGN)(\\s|\$)" $line "\\1 $view_name\\2" line]
      set line
    }]
    if {$count != 3} {
      error "$count of the MACRO, FOREIGN and END lines of $::env(DESIGN) found in $::env(VIEW_LEF)"
    }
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
  set physical [physical_masters]
  write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
  write_verilog -include_pwr_gnd $::env(VIEW_PHYSICAL_NETLIST)
  foreach netlist [list $::env(VIEW_NETLIST) $::env(VIEW_PHYSICAL_NETLIST)] {
    rename_statement $netlist "^module $::env(DESIGN) " "module $view_name "
  }
  puts "netlist [llength [[ord::get_db_block] getInsts]] instances, [llength $physical] physical-only masters left out of $::env(VIEW_NETLIST)"
  exit
}

# POWER INTENT OF THE RTL
# The RTL's power intent is handed off as written, but for the design top and the power state
# tables, which take the name of the view's cell. This step runs in a plain Tcl shell.
if {$step eq "rtl_power_intent"} {
  set file [open $::env(RTL_UPF)]
  fconfigure $file -translation binary
  set text [read $file]
  close $file
  if {$renamed} {
    if {[regsub -all -line -- "^(\[ \t\]*set_design_top\[ \t\]+)$::env(DESIGN)\[ \t\]*\$" $text "\\1$view_name" text] != 1} {
      error "$::env(RTL_UPF) has no single set_design_top $::env(DESIGN)"
    }
    foreach {statement table} [regexp -all -line -inline {^[ \t]*create_pst[ \t]+(\S+)} $text] {
      if {[string match $::env(DESIGN)_* $table] || $table eq $::env(DESIGN)} {
        set name $view_name[string range $table [string length $::env(DESIGN)] end]
        regsub -all -- "\\m$table\\M" $text $name text
      }
    }
  }
  set file [open $::env(HANDOFF_UPF) w]
  fconfigure $file -translation binary
  puts -nonewline $file $text
  close $file
  puts "power intent $::env(HANDOFF_UPF): design top $view_name, from $::env(RTL_UPF)"
  exit
}

# Port attributes of the netlist, as the RTL gives them. The read-back holds every receiver and
# driver of each bit to them.
proc netlist_port_attributes {block words} {
  set key [expr {[upf_option $words -receiver_supply] ne "" ? "-receiver_supply" : "-driver_supply"}]
  set ports [upf_option $words -ports]
  foreach port $ports {
    if {![llength [port_bterms $block $port]]} {
      error "port $port of the power intent is no port of the layout"
    }
  }
  return [list "set_port_attributes $key [upf_option $words $key] -ports \{[join $ports]\}"]
}

# POWER INTENT OF THE NETLIST
# The RTL's power intent names u_lane4 to u_lane7 and u_power/clamp_enable, which the flat netlist
# lacks. It is restated with the netlist's own names: the switched domain lists every cell of the
# logical netlist whose supply pin is on VDD_SW, and the isolation signal is the net that drives the
# clamps' enable pins.
if {$step eq "power_intent"} {
  read_db $::env(FINAL_ODB)
  set block [ord::get_db_block]
  set commands [upf_commands $::env(RTL_UPF)]
  set switched [upf_switched $commands]
  set domain [dict get $switched domain]
  set isolation [dict get $switched isolation]
  if {[upf_option $isolation -clamp_value] ne "0" || ![llength [dict get $switched cells]]} {
    error "isolation [lindex $isolation 1] must clamp to 0 with the AND cells it names"
  }
  foreach cell [dict get $switched cells] {
    if {![string match AND2* $cell]} {
      error "isolation cell $cell is not an AND gate"
    }
  }

  # MEMBERS
  set switched_net [$block findNet VDD_SW]
  set physical [physical_masters]
  set members [dict create]
  set grouped 0
  foreach inst [[$block findGroup VDD_SW] getInsts] {
    set power [$inst findITerm VDD]
    if {$power eq "NULL" || [$power getNet] ne $switched_net} {
      error "[$inst getName] of the VDD_SW group is not on VDD_SW"
    }
    if {[[$inst getMaster] getName] ni $physical} {
      dict set members [$inst getName] 1
      incr grouped
    }
  }
  set physical_switched 0
  foreach inst [$block getInsts] {
    set power [$inst findITerm VDD]
    if {$power eq "NULL" || [$power getNet] ne $switched_net} {
      continue
    }
    if {[[$inst getMaster] getName] in $physical} {
      incr physical_switched
    } else {
      dict set members [$inst getName] 1
    }
  }

  # CLAMPS
  # Every cell outside the domain that takes a signal of it must be a clamp, and its other input
  # is its enable.
  set clamps [dict create]
  foreach name [dict keys $members] {
    foreach output [signal_iterms [$block findInst $name] OUTPUT] {
      foreach load [[$output getNet] getITerms] {
        set inst [$load getInst]
        if {[$load getIoType] eq "INPUT" && ![dict exists $members [$inst getName]]} {
          dict lappend clamps [$inst getName] [[$load getMTerm] getName]
        }
      }
    }
  }
  set chains {}
  dict for {name data_pins} $clamps {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ni [dict get $switched cells]} {
      error "$name ([[$inst getMaster] getName]) takes a signal of $domain but is no isolation cell"
    }
    set enables {}
    foreach iterm [signal_iterms $inst INPUT] {
      if {[[$iterm getMTerm] getName] ni $data_pins} {
        lappend enables $iterm
      }
    }
    if {[llength $enables] != 1} {
      error "clamp $name has [llength $enables] enable inputs"
    }

    # Back from the enable pin through buffers and inverters, with the inversions counted
    set net [[lindex $enables 0] getNet]
    set inversions 0
    set chain [dict create [$net getName] 0]
    while {[set driver [net_driver $net]] ne "" && [set kind [repeater [$driver getInst]]] ne ""} {
      if {$kind eq "inverter"} {
        set inversions [expr {1 - $inversions}]
      }
      set net [[lindex [signal_iterms [$driver getInst] INPUT] 0] getNet]
      dict set chain [$net getName] $inversions
    }
    lappend chains $chain
  }
  if {![llength $chains]} {
    error "no signal leaves $domain"
  }

  # The isolation signal is the nearest net that every clamp's enable comes from.
  set signal ""
  foreach candidate [dict keys [lindex $chains 0]] {
    set shared 1
    foreach chain $chains {
      if {![dict exists $chain $candidate]} {
        set shared 0
        break
      }
    }
    if {$shared} {
      set signal $candidate
      break
    }
  }
  if {$signal eq ""} {
    error "the enables of the [dict size $clamps] clamps share no net"
  }
  set parities [lsort -unique [lmap chain $chains { dict get $chain $signal }]]
  if {[llength $parities] != 1} {
    error "net $signal reaches some clamps inverted and others not"
  }

  # An AND clamp holds 0 while its enable pin is low.
  set sense [expr {$parities ? "high" : "low"}]

  # WRITING
  set text [list "# Generated by flow/views.tcl from $::env(RTL_UPF) and the final layout, for $view_name.v and\
    ${view_name}_physical.v"]
  set labels {create_supply_port SUPPLIES create_power_domain {POWER DOMAINS} add_port_state {POWER STATES}
    set_port_attributes BOUNDARY set_isolation ISOLATION}
  set previous ""
  foreach words $commands {
    set command [lindex $words 0]
    if {$command ne $previous} {
      lappend text ""
      if {[dict exists $labels $command]} {
        lappend text "# [dict get $labels $command]"
      }
    }
    set previous $command
    if {$command eq "create_power_domain" && [lindex $words 1] eq $domain} {
      set index [lsearch -exact $words -elements]
      set words [lreplace $words $index [expr {$index + 1}]]
      lappend text "# The domain holds the [dict size $members] cells of the netlist on VDD_SW, which include the $grouped\
        of the VDD_SW group." \
        "# The $physical_switched fill, decap and tap cells on VDD_SW are in the physical netlist alone, which ties\
        their supply pins."
      lappend text "$words -elements \{"
      foreach name [lsort -dictionary [dict keys $members]] {
        lappend text "    [list [upf_name $name]]"
      }
      lappend text "\}"
      continue
    }
    if {$command eq "set_port_attributes"} {
      lappend text {*}[netlist_port_attributes $block $words]
      continue
    }
    if {$command eq "set_isolation" && $words eq $isolation} {
      lappend text "# The clamp enable reaches the [dict size $clamps] clamps as net $signal, which closes them while it is $sense."
      lset words [expr {[lsearch -exact $words -isolation_signal] + 1}] [upf_name $signal]
      lset words [expr {[lsearch -exact $words -isolation_sense] + 1}] $sense
    }
    lappend text $words
  }
  set file [open $::env(NETLIST_UPF) w]
  puts $file [join $text "\n"]
  close $file
  puts "power intent $::env(NETLIST_UPF): $domain has [dict size $members] cells ($grouped of the VDD_SW group),\
    $physical_switched physical cells on VDD_SW left to the physical netlist, isolation signal $signal ($sense)\
    on [dict size $clamps] clamps"
  exit
}

# TIMING VIEW OF ONE CORNER
# Each corner has a session of its own. With several corners loaded, every view takes the slow
# clock-to-output, which hides hold misses at the top. The functional view's session extracts the
# corner's parasitics, and the scan shift view's session reads them back.
if {$step eq "corner"} {
  # The database keeps the layer resistances that the flow set, which the DEF lacks.
  read_libraries
  read_db $::env(FINAL_ODB)

  # ASAP7 has one set of extraction rules, so every corner's parasitics come from the same model.
  if {[info exists ::env(RCX_RULES)]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(VIEW_SPEF)
    rename_statement $::env(VIEW_SPEF) "^\\*DESIGN \"$::env(DESIGN)\"\$" "*DESIGN \"$view_name\""
  }

  # The constraints come without set_driving_cell. The model would otherwise count the clock port's
  # driver into every arc, which makes hold at the top look better than it is.
  set ::clock_tree_built 1
  source $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]

  # Loads set by the constraints count only once the parasitics are read again.
  read_view_spef $::env(VIEW_SPEF)
  report_parasitic_annotation
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] -cell_name $view_name $::env(VIEW_LIB)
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
  read_view_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
  source $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
  read_view_spef $::env(VIEW_SPEF)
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
  set text [list "# $view_name constraints for mode $::env(MODE) at the $::env(CORNER) corner, as the block was timed." \
    "# Port delays count from the clock ports. The clock arrival at the registers is written into each delay."]
  foreach line $lines {
    if {[regexp {^# (generated-by|libraries):} $line]} {
      continue
    }
    if {$line eq "current_design $::env(DESIGN)"} {
      lappend text "current_design $view_name"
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
  # A rectangle's die area may be given by two corners.
  if {[llength $points] == 2} {
    lassign $points low high
    set points [list $low [list [lindex $low 0] [lindex $high 1]] $high [list [lindex $high 0] [lindex $low 1]]]
  }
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

# READ BACK: POWER INTENT OF THE NETLIST
# The logical netlist is read with OpenROAD's UPF reader, as a power-aware tool would take it, and
# the supply pins are taken from the physical netlist. Every element of the switched domain must
# be an instance, every cell on VDD_SW must be in it and no cell on VDD, and the isolation signal
# must reach exactly the clamps, which must take every signal that leaves the domain.
if {$step eq "check_power_intent"} {
  foreach lef $::env(TECH_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(VIEW_NETLIST)
  link_design $::env(DESIGN)
  set block [ord::get_db_block]
  set faults {}
  proc fault {text} {
    lappend ::faults $text
  }

  set commands [upf_commands $::env(NETLIST_UPF)]
  set switched [upf_switched $commands]
  set domain_name [dict get $switched domain]
  read_upf -file $::env(UPF_SUBSET)
  set domain [$block findPowerDomain $domain_name]
  if {$domain eq "NULL"} {
    error "OpenROAD's UPF reader has no domain $domain_name"
  }

  # Instances of the netlist by their Verilog names
  set instances [dict create]
  foreach inst [$block getInsts] {
    dict set instances [verilog_name [$inst getName]] $inst
  }

  # ELEMENTS
  set members [dict create]
  foreach element [$domain getElements] {
    set name [netlist_name $element]
    if {![dict exists $instances $name]} {
      fault "element $name of $domain_name is no instance of $::env(VIEW_NETLIST)"
      continue
    }
    dict set members $name 1
  }

  # SUPPLY PINS
  set file [open $::env(VIEW_PHYSICAL_NETLIST)]
  set text [read $file]
  close $file
  set ties [dict create]
  foreach {statement master name body} [regexp -all -inline {\n\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(([^;]*)\);} $text] {
    if {$master ne "module" && [regexp {\.VDD\(\s*(\S+?)\s*\)} $body -> supply]} {
      dict set ties [string trimleft $name \\] $supply
    }
  }
  set counts [dict create VDD 0 VDD_SW 0 physical 0]
  dict for {name supply} $ties {
    if {![dict exists $instances $name]} {
      if {$supply eq "VDD_SW"} {
        dict incr counts physical
      }
      continue
    }
    if {$supply ni {VDD VDD_SW}} {
      fault "instance $name is tied to $supply"
      continue
    }
    dict incr counts $supply
    if {$supply eq "VDD_SW" && ![dict exists $members $name]} {
      fault "instance $name is tied to VDD_SW but is not in $domain_name"
    } elseif {$supply eq "VDD" && [dict exists $members $name]} {
      fault "instance $name is in $domain_name but tied to VDD"
    }
  }
  dict for {name inst} $instances {
    if {[$inst findITerm VDD] ne "NULL" && ![dict exists $ties $name]} {
      fault "instance $name has no supply tie in $::env(VIEW_PHYSICAL_NETLIST)"
    }
  }
  puts "check power intent $::env(NETLIST_UPF): $domain_name has [dict size $members] elements, all instances of\
    $::env(VIEW_NETLIST), which has [dict get $counts VDD_SW] cells on VDD_SW and [dict get $counts VDD] on VDD;\
    [dict get $counts physical] physical cells on VDD_SW are in $::env(VIEW_PHYSICAL_NETLIST) alone"

  # ISOLATION
  set isolations [$domain getIsolations]
  if {[llength $isolations] != 1} {
    error "$domain_name has [llength $isolations] isolation strategies"
  }
  set isolation [lindex $isolations 0]
  set signal [netlist_name [$isolation getIsolationSignal]]
  set sense [$isolation getIsolationSense]
  set cells [lmap master [$isolation getIsolationCells] { $master getName }]
  if {[$isolation getClampValue] ne "0" || $sense ni {high low}} {
    error "isolation [$isolation getName] clamps to [$isolation getClampValue] with sense $sense"
  }
  set net ""
  foreach candidate [$block getNets] {
    if {[verilog_name [$candidate getName]] eq $signal} {
      set net $candidate
      break
    }
  }
  if {$net eq ""} {
    error "isolation signal $signal is no net of $::env(VIEW_NETLIST)"
  }

  # Forward from the isolation signal through buffers and inverters. An AND clamp holds 0 while
  # its enable pin is low, so a high sense needs an odd number of inversions.
  set wanted [expr {$sense eq "high"}]
  set clamps [dict create]
  set repeaters 0
  set front [list [list $net 0]]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net inversions
      foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} {
          continue
        }
        set inst [$load getInst]
        set name [verilog_name [$inst getName]]
        if {[dict exists $members $name]} {
          fault "isolation signal $signal reaches $name, which is in $domain_name"
          continue
        }
        set kind [repeater $inst]
        if {$kind ne ""} {
          incr repeaters
          foreach output [signal_iterms $inst OUTPUT] {
            lappend next [list [$output getNet] [expr {$kind eq "inverter" ? 1 - $inversions : $inversions}]]
          }
        } elseif {[[$inst getMaster] getName] ni $cells} {
          fault "isolation signal $signal reaches $name ([[$inst getMaster] getName]), which is no isolation cell"
        } elseif {$inversions != $wanted} {
          fault "clamp $name is open while $signal is at its isolating level"
        } else {
          dict set clamps $name [[$load getMTerm] getName]
        }
      }
    }
    set front $next
  }

  # Every signal that leaves the domain goes into a clamp, and every clamp takes one.
  set crossings 0
  set clamped [dict create]
  foreach name [dict keys $members] {
    foreach output [signal_iterms [dict get $instances $name] OUTPUT] {
      set net [$output getNet]
      foreach port [$net getBTerms] {
        fault "net [$net getName] leaves $domain_name at port [$port getName] without a clamp"
      }
      foreach load [$net getITerms] {
        set target [verilog_name [[$load getInst] getName]]
        if {[$load getIoType] ne "INPUT" || [dict exists $members $target]} {
          continue
        }
        incr crossings
        if {![dict exists $clamps $target]} {
          fault "net [$net getName] leaves $domain_name into $target, which is no clamp on $signal"
        } else {
          dict set clamped $target 1
        }
      }
    }
  }
  # A spare clamp waits for a metal-only fix with its data on a tie cell, and takes no signal yet.
  set spare_clamps 0
  dict for {name pin} $clamps {
    if {[dict exists $clamped $name]} {
      continue
    }
    set tied 0
    foreach input [signal_iterms [dict get $instances $name] INPUT] {
      set net [$input getNet]
      if {[$input getMTerm] ne "NULL" && [[$input getMTerm] getName] ne $pin && $net ne "NULL"} {
        foreach driver [$net getITerms] {
          if {[$driver getIoType] eq "OUTPUT" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
            set tied 1
          }
        }
      }
    }
    if {$tied} {
      incr spare_clamps
    } else {
      fault "clamp $name on $signal takes no signal of $domain_name"
    }
  }
  puts "check isolation [$isolation getName]: net $signal ($sense) reaches [dict size $clamps] clamps through\
    $repeaters buffers and inverters; $crossings signals leave $domain_name, [dict size $clamped] clamps take them,\
    $spare_clamps spare clamps have their data tied low"

  # PORTS
  set received 0
  set driven 0
  foreach words $commands {
    if {[lindex $words 0] ne "set_port_attributes"} {
      continue
    }
    set receiver [upf_option $words -receiver_supply]
    set driver [upf_option $words -driver_supply]
    foreach port [upf_option $words -ports] {
      set bterms [port_bterms $block $port]
      if {![llength $bterms]} {
        fault "port $port of the power intent is no port of $::env(VIEW_NETLIST)"
      }
      foreach bterm $bterms {
        set net [$bterm getNet]
        if {$receiver ne ""} {
          foreach load [$net getITerms] {
            set inside [dict exists $members [verilog_name [[$load getInst] getName]]]
            if {$inside != ($receiver eq [dict get $switched set])} {
              fault "port [$bterm getName] is received by [[$load getInst] getName], not on supply set $receiver"
            }
          }
          incr received
        }
        if {$driver ne ""} {
          set source [net_driver $net]
          if {$source eq "" || [dict exists $members [verilog_name [[$source getInst] getName]]] != ($driver eq [dict get $switched set])} {
            fault "port [$bterm getName] is not driven on supply set $driver"
          }
          incr driven
        }
      }
    }
  }
  puts "check ports: $received inputs received and $driven outputs driven on the supply sets that the power intent gives"

  foreach text [lrange $faults 0 19] {
    puts "POWER INTENT FAIL: $text"
  }
  if {[llength $faults] > 20} {
    puts "POWER INTENT FAIL: [expr {[llength $faults] - 20}] more"
  }
  if {[llength $faults]} {
    exit 1
  }
  puts "POWER INTENT PASS: $::env(NETLIST_UPF) against $::env(VIEW_NETLIST)"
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
