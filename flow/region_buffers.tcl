set block [ord::get_db_block]
set region_group [$block findGroup VDD_SW]
set region_box [lindex [[$block findRegion VDD_SW] getBoundaries] 0]
set switched_net [$block findNet VDD_SW]

# Cells made by the tree builder and the repairs, which join no group.
proc new_cell {inst} {
  set master [$inst getMaster]
  if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    return 0
  }
  return [expr {[$master getType] in {CORE CORE_ANTENNACELL CORE_TIEHIGH CORE_TIELOW}}]
}

# Signal pins of one direction with a net.
proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq $direction && [$iterm getNet] ne "NULL" &&
        [$iterm getSigType] ni {POWER GROUND}} {
      lappend found $iterm
    }
  }
  return $found
}

proc driven_from_group {inst group} {
  foreach iterm [signal_iterms $inst INPUT] {
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver getIoType] eq "OUTPUT" && [[$driver getInst] getGroup] eq $group} {
        return 1
      }
    }
  }
  return 0
}

# The inputs of lanes 4 to 7 may float while VDD_SW is off, so every cell that receives one is
# on VDD_SW: an always-on receiver would draw current through its floating input.
proc driven_from_switched_port {inst} {
  foreach iterm [signal_iterms $inst INPUT] {
    foreach bterm [[$iterm getNet] getBTerms] {
      if {[regexp {^lane[4-7]_(valid|data)} [$bterm getName]]} {
        return 1
      }
    }
  }
  return 0
}

proc loads_in_group {inst group} {
  set outputs [signal_iterms $inst OUTPUT]
  if {[llength $outputs] == 0} {
    return 0
  }
  foreach iterm $outputs {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load getIoType] eq "INPUT" && [[$load getInst] getGroup] ne $group} {
        return 0
      }
    }
  }
  return 1
}

# A cell that synthesis named, by a unit's path or by its own number, keeps its domain. It may stand
# in the region after global placement, and is then moved out like any always-on cell.
proc netlist_cell {inst} {
  return [regexp {^(u_|_[0-9]+_$)} [$inst getName]]
}

proc inside {inst box} {
  set cell [$inst getBBox]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
  return [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
}

# CELLS OF THE SWITCHED DOMAIN
# A new buffer whose input comes from the VDD_SW group or from a port of lanes 4 to 7 carries a
# signal of the domain. A new cell in the region whose loads all lie in the group, such as a leaf
# of the domain's clock tree or a hold buffer of its inputs, is part of the domain too. Both join
# the group, so that legalization keeps them in the region and they take VDD_SW.
set joined 1
set total 0
while {$joined > 0} {
  set joined 0
  foreach inst [$block getInsts] {
    if {![new_cell $inst] || [netlist_cell $inst]} {
      continue
    }
    set buffer [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
    if {($buffer && ([driven_from_group $inst $region_group] || [driven_from_switched_port $inst])) ||
        ([inside $inst $region_box] && [loads_in_group $inst $region_group])} {
      $region_group addInst $inst
      incr joined
    }
  }
  incr total $joined
}

# ALWAYS-ON CELLS OUT OF THE REGION
# Any other new cell that stands in the region is set just past its nearer inner edge, because
# the region is exclusive and legalization fails on cells left deep inside it.
set moved 0
set first_row [lindex [$block getRows] 0]
set site [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
foreach inst [$block getInsts] {
  if {![new_cell $inst] || ![inside $inst $region_box]} {
    continue
  }
  set cell [$inst getBBox]
  lassign [$inst getLocation] x y
  set east [expr {[$region_box xMax] - [$cell xMin]}]
  set north [expr {[$region_box yMax] - [$cell yMin]}]
  if {$east <= $north} {
    $inst setLocation [expr {$x + $east + 2 * $site}] $y
  } else {
    $inst setLocation $x [expr {$y + $north + $row_height}]
  }
  incr moved
}

set connected 0
foreach inst [$region_group getInsts] {
  set power [$inst findITerm VDD]
  if {$power ne "NULL" && [$power getNet] ne $switched_net} {
    $power connect $switched_net
    incr connected
  }
}
puts "Power: $total new cells joined the VDD_SW group, $moved always-on cells moved out of its region,\
  $connected cells put on VDD_SW"
