read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SPARE GROUPS
# The placement's list gives each group's cells by kind, its domain and its place.
set kinds_of {inv {inv0 inv1} nand {nand0 nand1} nor {nor0 nor1} aoi22 aoi22 oai22 oai22 xor xor buf buf flop flop}
set output_of {inv Y nand Y nor Y aoi22 Y oai22 Y xor Y buf Y flop QN}
set groups [dict create]
set stream [open $::env(SPARES_CSV)]
while {[gets $stream line] >= 0} {
  if {[string match #* $line] || [string match group,* $line]} {
    continue
  }
  lassign [split $line ,] number name master x y orient domain
  set kind [lindex [split $name _] end]
  dict set groups $number domain $domain
  dict set groups $number cell $kind $name
  if {$kind eq "inv0"} {
    dict set groups $number x $x
    dict set groups $number y $y
  }
}
close $stream

# INSTANCES AND PINS BY QUERY
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 930 "Fix: no instance $name."
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 931 "Fix: [$inst getName] has no pin $pin."
  }
  return $iterm
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 932 "Fix: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected."
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 933 "Fix: net [$net getName] has no driving cell."
}

# INSTANCE/PIN, then >PIN (pin of the net's driver), <MASTER/PIN (pin of the one load whose cell
# matches) and .PIN (another pin of the same cell)
proc query_pin {query} {
  if {![regexp {^([^/]+)/([A-Za-z0-9]+)(.*)$} $query -> name pin steps]} {
    utl::error FLW 934 "Fix: cannot read the query $query."
  }
  set step_list [regexp -all -inline {[>.][A-Za-z0-9]+|<[^/<>.]+/[A-Za-z0-9]+} $steps]
  if {[join $step_list ""] ne $steps} {
    utl::error FLW 936 "Fix: cannot read the steps of $query."
  }
  set iterm [find_iterm [find_inst $name] $pin]
  foreach step $step_list {
    switch -- [string index $step 0] {
      ">" {
        set iterm [find_iterm [[driver_of [net_of $iterm]] getInst] [string range $step 1 end]]
      }
      "." {
        set iterm [find_iterm [$iterm getInst] [string range $step 1 end]]
      }
      "<" {
        lassign [split [string range $step 1 end] /] pattern load_pin
        set found {}
        foreach load [[net_of $iterm] getITerms] {
          set load_inst [$load getInst]
          if {[string match $pattern [[$load_inst getMaster] getName]] && [lsearch -exact $found $load_inst] < 0} {
            lappend found $load_inst
          }
        }
        if {[llength $found] != 1} {
          utl::error FLW 935 "Fix: $query finds [llength $found] loads like $pattern in step $step."
        }
        set iterm [find_iterm [lindex $found 0] $load_pin]
      }
    }
  }
  return $iterm
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc domain_of {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL" && [$group getName] eq "VDD_SW"} {
    return VDD_SW
  }
  return VDD
}

# TABLE
# Every query is resolved before the first edit, so that a load list is that of the 1.5 netlist.
set gates {}
set stream [open $::env(FIX_TABLE)]
while {[gets $stream line] >= 0} {
  if {[string match #* $line] || [string match gate,* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line ,] gate kind group inputs loads
  if {![dict exists $kinds_of $kind]} {
    utl::error FLW 937 "Fix: $gate has an unknown kind $kind."
  }
  set sources {}
  foreach connection $inputs {
    lassign [split $connection =] pin source
    if {$source eq "tie" || [string index $source 0] eq "@"} {
      lappend sources $pin $source
    } else {
      lappend sources $pin [net_of [query_pin $source]]
    }
  }
  set moved {}
  foreach query $loads {
    if {[string match all:* $query]} {
      set net [net_of [query_pin [string range $query 4 end]]]
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend moved $load
        }
      }
    } else {
      lappend moved [query_pin $query]
    }
  }
  dict set gates $gate [dict create kind $kind group $group sources $sources loads $moved]
  lappend order $gate
}
close $stream

# PLACE OF EACH GATE
# A gate's point is the mean of the cells it reads and drives, the new gates among them at their
# own points, which a few rounds settle. Its domain is that of the cells of the 1.5 netlist it
# touches.
dict for {gate fields} $gates {
  set points {}
  set domains {}
  dict for {pin source} [dict get $fields sources] {
    if {$source ne "tie" && [string index $source 0] ne "@"} {
      set inst [[driver_of $source] getInst]
      lappend points [center $inst]
      lappend domains [domain_of $inst]
    }
  }
  foreach load [dict get $fields loads] {
    lappend points [center [$load getInst]]
    lappend domains [domain_of [$load getInst]]
  }
  set domains [lsort -unique $domains]
  if {[llength $domains] > 1} {
    utl::error FLW 938 "Fix: $gate touches cells of both domains."
  }
  dict set gates $gate fixed $points
  dict set gates $gate domain [expr {[llength $domains] ? [lindex $domains 0] : ""}]
  set neighbours {}
  dict for {pin source} [dict get $fields sources] {
    if {[string index $source 0] eq "@"} {
      lappend neighbours [string range $source 1 end]
    }
  }
  dict set gates $gate neighbours $neighbours
}
dict for {gate fields} $gates {
  foreach other [dict get $fields neighbours] {
    if {![dict exists $gates $other]} {
      utl::error FLW 939 "Fix: $gate reads @$other, which the table does not make."
    }
    dict set gates $other neighbours [concat [dict get $gates $other neighbours] $gate]
  }
}
set die [$block getDieArea]
dict for {gate fields} $gates {
  dict set gates $gate point [list [expr {([$die xMin] + [$die xMax]) / 2.0}] [expr {([$die yMin] + [$die yMax]) / 2.0}]]
}
for {set round 0} {$round < 20} {incr round} {
  dict for {gate fields} $gates {
    set points [dict get $fields fixed]
    foreach other [dict get $fields neighbours] {
      lappend points [dict get $gates $other point]
    }
    set sx 0.0
    set sy 0.0
    foreach point $points {
      set sx [expr {$sx + [lindex $point 0]}]
      set sy [expr {$sy + [lindex $point 1]}]
    }
    dict set gates $gate point [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
  }
}

# A gate with no cell of the 1.5 netlist among its pins takes the domain of its neighbours.
foreach gate $order {
  if {[dict get $gates $gate domain] eq ""} {
    set domains {}
    foreach other [dict get $gates $gate neighbours] {
      lappend domains [dict get $gates $other domain]
    }
    set domains [lsort -unique [lsearch -all -inline -not -exact $domains ""]]
    if {[llength $domains] != 1} {
      utl::error FLW 940 "Fix: the domain of $gate cannot be told."
    }
    dict set gates $gate domain [lindex $domains 0]
  }
}

# SPARES CHOSEN
# Each gate, in the table's order, takes a free cell of its kind from the nearest group of its
# domain, unless the table names the group.
set taken {}
foreach gate $order {
  set kind [dict get $gates $gate kind]
  lassign [dict get $gates $gate point] px py
  set best ""
  set best_distance 1e30
  dict for {number fields} $groups {
    if {[dict get $fields domain] ne [dict get $gates $gate domain]} {
      continue
    }
    if {[dict get $gates $gate group] ne "" && [dict get $gates $gate group] != $number} {
      continue
    }
    foreach cell [dict get $kinds_of $kind] {
      if {![dict exists $fields cell $cell] || [lsearch -exact $taken [dict get $fields cell $cell]] >= 0} {
        continue
      }
      set distance [expr {hypot([dict get $fields x] * $dbu - $px, [dict get $fields y] * $dbu - $py)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $number [dict get $fields cell $cell]]
      }
      break
    }
  }
  if {$best eq ""} {
    utl::error FLW 941 "Fix: no free $kind spare for $gate."
  }
  lassign $best number name
  lappend taken $name
  dict set gates $gate group $number
  dict set gates $gate inst [find_inst $name]
  puts [format "Fix: %-20s %-6s spare %s, %.1f um from its point" $gate $kind $name [expr {$best_distance / $dbu}]]
}

# EDITS
# Each used spare and its group's ties are freed, rewired and kept again. The database refuses to
# take a pin off a dont_touch net, so the tie nets are freed with the cells. Only the rewired nets
# are routed again, on the layers of the 1.5 flow.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.20
global_route -start_incremental

set touched {}
foreach gate $order {
  set inst [dict get $gates $gate inst]
  set kind [dict get $gates $gate kind]
  set output [find_iterm $inst [dict get $output_of $kind]]
  if {$kind eq "flop"} {
    set net [net_of $output]
  } else {
    if {[$output getNet] ne "NULL"} {
      utl::error FLW 942 "Fix: the spare [$inst getName] already drives [[$output getNet] getName]."
    }
    set net [odb::dbNet_create $block $gate]
    if {$net eq "NULL"} {
      utl::error FLW 943 "Fix: a net named $gate already stands in the design."
    }
    $net setSigType SIGNAL
  }
  dict set gates $gate net $net
}

set freed {}
foreach gate $order {
  set inst [dict get $gates $gate inst]
  set prefix [format "spare_%03d" [dict get $gates $gate group]]
  foreach tie {tiehi tielo} {
    set tie_net [$block findNet ${prefix}_${tie}_net]
    if {$tie_net ne "NULL" && [lsearch -exact $freed $tie_net] < 0} {
      lappend freed $tie_net
      $tie_net setDoNotTouch 0
    }
  }
  $inst setDoNotTouch 0
}

foreach gate $order {
  set inst [dict get $gates $gate inst]
  set kind [dict get $gates $gate kind]
  set output [find_iterm $inst [dict get $output_of $kind]]
  if {$kind ne "flop"} {
    $output connect [dict get $gates $gate net]
    lappend touched [dict get $gates $gate net]
  }
  dict for {pin source} [dict get $gates $gate sources] {
    if {$source eq "tie"} {
      continue
    }
    if {[string index $source 0] eq "@"} {
      set source [dict get $gates [string range $source 1 end] net]
    }
    set iterm [find_iterm $inst $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend touched [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect $source
    lappend touched $source
  }
  foreach load [dict get $gates $gate loads] {
    lappend touched [$load getNet]
    $load disconnect
    $load connect [dict get $gates $gate net]
  }
  lappend touched [dict get $gates $gate net]
}

foreach gate $order {
  [dict get $gates $gate inst] setDoNotTouch 1
}
foreach tie_net $freed {
  $tie_net setDoNotTouch 1
}

set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Fix: [llength $order] spares used, [llength $touched] nets rewired"

# LIST OF USED SPARES
# One row for each pin of a used spare, with the net it is on after the fix, and one for each tie
# of a used group, whose net the stage freed and kept again
set stream [open $::env(USED_CSV) w]
puts $stream "# Generated by eco/reject_trip.tcl: the spares that the fix uses, pin by pin"
puts $stream "gate,kind,group,instance,pin,net"
foreach gate $order {
  set inst [dict get $gates $gate inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    puts $stream [join [list $gate [dict get $gates $gate kind] [dict get $gates $gate group] [$inst getName] \
      [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]] ,]
  }
}
foreach number [lsort -integer -unique [lmap gate $order {dict get $gates $gate group}]] {
  foreach tie {tiehi tielo} {
    set inst [$block findInst [format "spare_%03d_%s" $number $tie]]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        puts $stream [join [list - $tie $number [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]] ,]
      }
    }
  }
}
close $stream

# ROUTING
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

write_db $::env(ECO_OUTPUT)
