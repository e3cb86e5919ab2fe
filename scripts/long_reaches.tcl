# Worst setup paths of the derivative's long reaches in func at SS: from the crossbar to each bank's
# fill queue, and from the threshold unit to the output registers of links 0 and 7. It reads the
# placed database (parasitics estimated from placement) or the final one with its SPEF, prints each
# reach's slack, delay and span, and judges nothing.

# DESIGN
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  source $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
  set stage final
} else {
  read_sdc $::env(MODE_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set stage place
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_place {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL"} {
    return {0 0}
  }
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Registers whose names match, as cells, or their data pins
proc registers_matching {pattern {pins 0}} {
  set found {}
  foreach object [expr {$pins ? [all_registers -edge_triggered -data_pins] : [all_registers -edge_triggered -cells]}] {
    if {[string match $pattern [get_full_name $object]]} {
      lappend found $object
    }
  }
  return $found
}

# Data pins of the registers that drive a link's output ports
proc link_register_pins {link} {
  set registers [dict create]
  foreach cell [all_registers -edge_triggered -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set pins {}
  foreach port [get_ports "link${link}_*" -filter "direction == output"] {
    foreach start [get_fanin -to $port -startpoints_only -only_cells] {
      set name [get_full_name $start]
      if {[dict exists $registers $name]} {
        lappend pins {*}[get_pins -of_objects $start -filter "name == D"]
      }
    }
  }
  return [lsort -unique $pins]
}

proc report_reach {name from to} {
  global stage
  if {[llength $from] == 0 || [llength $to] == 0} {
    puts "reach $stage $name none: no start or end found"
    return
  }
  set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "reach $stage $name none: no timed path"
    return
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  lassign [pin_place $start] x0 y0
  lassign [pin_place $end] x1 y1
  puts [format "reach %s %s slack %.1f ps arrival %.1f ps span %.0f um from %s to %s" $stage $name \
    [get_property $path slack] [get_property $path arrival] [expr {abs($x1 - $x0) + abs($y1 - $y0)}] \
    [get_full_name $start] [get_full_name $end]]
}

# REACHES
set crossbar [registers_matching u_crossbar.*]
foreach bank {0 1 2 3} {
  report_reach "crossbar_to_bank${bank}_fill_queue" $crossbar [registers_matching u_bank${bank}.u_fill_queue.* 1]
}
set threshold [registers_matching u_threshold.*]
report_reach "threshold_to_sequencer" $threshold [registers_matching u_cancel.* 1]
foreach link {0 7} {
  report_reach "threshold_to_link${link}" $threshold [link_register_pins $link]
  report_reach "into_link${link}_registers" [all_registers -edge_triggered -cells] [link_register_pins $link]
}
