define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
source $::env(PARASITICS_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set region_group [$block findGroup VDD_SW]

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    utl::error FLW 920 "No cell $name in the libraries."
  }
  return $found
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc register {inst} {
  return [string match {SDF*} [[$inst getMaster] getName]]
}

proc signal_inputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      lappend found $iterm
    }
  }
  return $found
}

# Registers and ports in the fan-in of a net, through logic.
proc fanin {net} {
  global fanin_found
  set key [$net getName]
  if {![info exists fanin_found($key)]} {
    set source [driver $net]
    if {$source eq ""} {
      set fanin_found($key) [list "port [$net getName]"]
    } elseif {[register [$source getInst]]} {
      set fanin_found($key) [list [[$source getInst] getName]]
    } else {
      set result {}
      foreach iterm [signal_inputs [$source getInst]] {
        lappend result {*}[fanin [$iterm getNet]]
      }
      set fanin_found($key) [lsort -unique $result]
    }
  }
  return $fanin_found($key)
}

# Nets of the logic cone in front of a pin, down to registers and ports.
proc cone {net} {
  set source [driver $net]
  if {$source eq "" || [register [$source getInst]]} {
    return [list $net]
  }
  set nets [list $net]
  foreach iterm [signal_inputs [$source getInst]] {
    lappend nets {*}[cone [$iterm getNet]]
  }
  return [lsort -unique $nets]
}

proc new_inst {master_name name} {
  set inst [odb::dbInst_create [ord::get_db_block] [master $master_name] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 921 "Could not make $name."
  }
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 922 "Could not make net $name."
  }
  return $net
}

# The flow marks clock and scan enable nets don't-touch; the mark is lifted for the one change.
proc attach {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc detach {iterm} {
  set net [$iterm getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $kept
}

proc connect {inst pin net} {
  attach [$inst findITerm $pin] $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# FILL OUT, ROUTING KEPT
# Fill goes back in at the end around the new cells. Every cell of 1.1 keeps its place, size and
# wires, except the wires of the nets that gain or lose a pin.
remove_fillers
set frozen [$block getInsts]
set frozen_nets [$block getNets]
foreach inst $frozen {
  set in_1_1([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# CHANGE OF EACH LANE
# The input register gains the OR of record bits 46:32. The reject rule of 1.1 reads underlying
# bits 15:8 and the contracts, and synthesis built it into the cones of four registers (decode
# valid, reject, ready and idle), alone or merged with the input valid bit, more than once in some
# lanes and in either polarity. A net of the rule is one in those cones whose fan-in is those fields,
# with or without the valid bit. Where such a net leaves the rule's own logic, the new term joins it
# on the flop side, so that the net reads as for a rejected record while the reserved bit is set.
# Only the power controller reads idle, of lanes 4 to 7, so lanes 0 to 3 have no idle register.
set added {}
set touched {}
set bufferable {}
set lanes {}
set rule_registers {decode_valid$_SDFF_PP0_ reject$_SDFF_PP0_ in_ready$_SDFF_PP0_ idle$_SDFF_PP1_}

# Value of a net for given values at the register outputs of its fan-in, from the cells' functions.
proc logic_value {net values} {
  set source [driver $net]
  set inst [$source getInst]
  if {[register $inst]} {
    return [dict get $values [$inst getName]]
  }
  set function [get_property [lindex [get_lib_pins "[[$inst getMaster] getName]/[[$source getMTerm] getName]"] 0] function]
  if {$function eq ""} {
    utl::error FLW 928 "[[$inst getMaster] getName] has no function for its output."
  }
  set expression [string map {* && + || ^ ^} $function]
  foreach iterm [signal_inputs $inst] {
    set pin [[$iterm getMTerm] getName]
    regsub -all "\\m${pin}\\M" $expression [logic_value [$iterm getNet] $values] expression
  }
  return [expr $expression]
}

# Register outputs (QN) for a record with the given valid bit, underlying bits 15:8 and contracts.
proc field_values {prefix valid underlying contracts} {
  set values [dict create]
  dict set values "$prefix.input_valid\$_SDFF_PP0_" [expr {!$valid}]
  for {set bit 8} {$bit < 16} {incr bit} {
    dict set values "$prefix.input_underlying\\\[$bit\\\]\$_DFF_P_" [expr {!(($underlying >> ($bit - 8)) & 1)}]
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    dict set values "$prefix.input_contracts\\\[$bit\\\]\$_DFF_P_" [expr {!(($contracts >> $bit) & 1)}]
  }
  return $values
}

for {set lane 0} {$lane < 8} {incr lane} {
  set prefix u_lane$lane
  set fields {}
  for {set bit 8} {$bit < 16} {incr bit} {
    lappend fields [$block findInst "$prefix.input_underlying\\\[$bit\\\]\$_DFF_P_"]
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend fields [$block findInst "$prefix.input_contracts\\\[$bit\\\]\$_DFF_P_"]
  }
  if {"NULL" in $fields} {
    utl::error FLW 923 "Lane $lane: an input register bit of the reject rule is missing."
  }
  set field_names [lsort [lmap inst $fields {$inst getName}]]

  # Nets of the rule in the four cones
  set cone_nets {}
  foreach name $rule_registers {
    set inst [$block findInst "$prefix.$name"]
    if {$inst eq "NULL" && $lane < 4 && [string match idle* $name]} {
      continue
    }
    if {$inst eq "NULL"} {
      utl::error FLW 929 "Lane $lane: no register $prefix.$name."
    }
    lappend cone_nets {*}[cone [[$inst findITerm D] getNet]]
  }
  set cone_nets [lsort -unique $cone_nets]
  set with_valid [lsort [concat $field_names [list "$prefix.input_valid\$_SDFF_PP0_"]]]
  set rule_nets {}
  foreach net $cone_nets {
    if {[fanin $net] in [list $field_names $with_valid]} {
      lappend rule_nets $net
    }
  }

  # Loads outside the rule's own logic, and how each net reads with the reserved bit set
  # A net's value is taken for records of each kind, valid or not. With the reserved bit set it
  # must read as for a rejected record: always high (an OR with the bit), always low (an AND with
  # its complement), or high exactly when the record is valid.
  set joins {}
  foreach net $rule_nets {
    set outside {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set output ""
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} {
          set output [$pin getNet]
        }
      }
      if {$output eq "" || [register [$iterm getInst]] || $output ni $rule_nets} {
        if {$output ne "" && ![register [$iterm getInst]] && $output ni $cone_nets} {
          utl::error FLW 930 "Lane $lane: [$net getName] reaches [[$iterm getInst] getName] outside the four cones."
        }
        lappend outside $iterm
      }
    }
    if {[llength $outside] == 0} {
      continue
    }
    set when_rejected {}
    foreach valid {0 1} {
      set seen {}
      foreach {underlying contracts rejected} {0 0 1 0 1 0 128 1 1 0 65535 0 1 65535 1} {
        dict lappend seen $rejected [logic_value $net [field_values $prefix $valid $underlying $contracts]]
      }
      foreach rejected {0 1} {
        if {[llength [lsort -unique [dict get $seen $rejected]]] != 1} {
          utl::error FLW 924 "Lane $lane: [$net getName] reads the rule's fields but not as the rule."
        }
      }
      lappend when_rejected [lindex [dict get $seen 1] 0]
    }
    switch $when_rejected {
      {1 1} { lappend joins [list $net high $outside] }
      {0 0} { lappend joins [list $net low $outside] }
      {0 1} { lappend joins [list $net valid $outside] }
      default {
        utl::error FLW 932 "Lane $lane: [$net getName] reads $when_rejected for a rejected record, invalid and valid."
      }
    }
  }
  if {[llength $joins] == 0} {
    utl::error FLW 931 "Lane $lane: no net of the reject rule found."
  }

  # Receivers, reduction, register
  set cells {}
  set bits {}
  for {set bit 32} {$bit < 47} {incr bit} {
    set port [$block findBTerm "lane${lane}_data\[$bit\]"]
    set port_net [$port getNet]
    if {[llength [$port_net getITerms]] != 0} {
      utl::error FLW 925 "lane${lane}_data\[$bit\] is read already."
    }
    set buffer [new_inst BUFx2_ASAP7_75t_R input_lane${lane}_data$bit]
    connect $buffer A $port_net
    set bit_net [new_net $prefix.reserved_bit$bit]
    connect $buffer Y $bit_net
    lappend bits $bit_net
    lappend cells $buffer
    lappend touched $port_net
  }
  set groups {}
  foreach first {0 5 10} {
    set gate [new_inst OR5x1_ASAP7_75t_R $prefix.reserved_or$first]
    set group_net [new_net $prefix.reserved_any$first]
    foreach pin {A B C D E} bit_net [lrange $bits $first [expr {$first + 4}]] {
      connect $gate $pin $bit_net
    }
    connect $gate Y $group_net
    lappend groups $group_net
    lappend cells $gate
  }
  set gate [new_inst OR3x1_ASAP7_75t_R $prefix.reserved_or]
  set any_net [new_net $prefix.reserved_any]
  foreach pin {A B C} group_net $groups {
    connect $gate $pin $group_net
  }
  connect $gate Y $any_net
  lappend cells $gate
  set flop [new_inst SDFHx1_ASAP7_75t_L "$prefix.input_reserved\$_DFF_P_"]
  set flop_net [new_net $prefix.input_reserved_n]
  connect $flop D $any_net
  connect $flop QN $flop_net
  lappend cells $flop
  set inverter [new_inst INVx1_ASAP7_75t_R $prefix.input_reserved_inv]
  set reserved_net [new_net $prefix.input_reserved]
  connect $inverter A $flop_net
  connect $inverter Y $reserved_net
  lappend cells $inverter

  # Reject term
  set join_count 0
  foreach item $joins {
    lassign $item net reading outside
    incr join_count
    set joined [new_net $prefix.input_rejected$join_count]
    switch $reading {
      high {
        set gate [new_inst OR2x2_ASAP7_75t_R $prefix.input_rejected_or$join_count]
        connect $gate B $reserved_net
      }
      low {
        set gate [new_inst AND2x2_ASAP7_75t_R $prefix.input_rejected_and$join_count]
        connect $gate B $flop_net
      }
      valid {
        # reads high while valid and reserved: OR with NOR(reserved_n, valid_n)
        set valid_n [[[$block findInst "$prefix.input_valid\$_SDFF_PP0_"] findITerm QN] getNet]
        set both [new_inst NOR2x1_ASAP7_75t_R $prefix.input_rejected_nor$join_count]
        set both_net [new_net $prefix.input_reserved_valid$join_count]
        connect $both A $flop_net
        connect $both B $valid_n
        connect $both Y $both_net
        lappend cells $both
        lappend touched $valid_n
        set gate [new_inst OR2x2_ASAP7_75t_R $prefix.input_rejected_or$join_count]
        connect $gate B $both_net
      }
    }
    foreach iterm $outside {
      detach $iterm
      attach $iterm $joined
    }
    connect $gate A $net
    connect $gate Y $joined
    lappend cells $gate
    lappend touched $net
    lappend bufferable $net
    puts "ECO: lane $lane reject term [$net getName] joined for [llength $outside] loads, reading $reading with the reserved bit set"
  }

  # Place and supply
  # The new cells start at the middle of the lane's reject fields and take the nearest free
  # sites. Those of lanes 4 to 7 join the VDD_SW group, which holds them in its region.
  set x 0
  set y 0
  foreach inst $fields {
    lassign [center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  set x [expr {$x / [llength $fields]}]
  set y [expr {$y / [llength $fields]}]
  set switched [expr {$lane >= 4}]
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$switched} {
      $region_group addInst $inst
      connect $inst VDD [$block findNet VDD_SW]
    } else {
      connect $inst VDD [$block findNet VDD]
    }
    connect $inst VSS [$block findNet VSS]
  }
  lappend added {*}$cells
  lappend lanes [list $lane $flop $fields]
  puts "ECO: lane $lane [llength $cells] cells"
}

# PLACEMENT OF THE NEW CELLS
proc place_new {frozen} {
  set held {}
  foreach inst $frozen {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
place_new $frozen

# CLOCK, SCAN ENABLE AND CHAIN
# Each new flop takes the clock and scan enable nets of the nearest flop of its lane's input
# register. It goes into the chain in front of the nearest flop of the lane whose chain link comes
# from another flop of the same lane: that flop's SI net moves to the new flop's SI, and the new
# QN drives its SI.
proc link_source {flop} {
  set net [[$flop findITerm SI] getNet]
  while {1} {
    set source [driver $net]
    if {$source eq ""} {
      return ""
    }
    set inst [$source getInst]
    if {[register $inst]} {
      return $inst
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
}

set chain_inserts {}
foreach item $lanes {
  lassign $item lane flop fields
  set nearest [lindex [lsort -integer -index 0 [lmap inst $fields {list [distance $inst $flop] $inst}]] 0 1]
  connect $flop CLK [[$nearest findITerm CLK] getNet]
  connect $flop SE [[$nearest findITerm SE] getNet]
  lappend touched [[$nearest findITerm CLK] getNet] [[$nearest findITerm SE] getNet]

  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match "u_lane$lane.*" [$inst getName]] || ![register $inst] || $inst eq $flop} {
      continue
    }
    set source [link_source $inst]
    if {$source ne "" && [string match "u_lane$lane.*" [$source getName]]} {
      lappend candidates [list [distance $inst $flop] $inst]
    }
  }
  if {[llength $candidates] == 0} {
    utl::error FLW 926 "Lane $lane: no chain link between two of its flops."
  }
  set next [lindex [lsort -integer -index 0 $candidates] 0 1]
  set link_net [[$next findITerm SI] getNet]
  detach [$next findITerm SI]
  connect $flop SI $link_net
  connect $next SI [[$flop findITerm QN] getNet]
  lappend touched $link_net
  lappend bufferable $link_net
  lappend chain_inserts [list [$next getName] [$flop getName]]
  puts "ECO: lane $lane flop [$flop getName] clocked by [[[$flop findITerm CLK] getNet] getName] ahead of [$next getName] in its chain"
}

# Rewired nets of 1.1 are routed again.
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# HOLD ON THE NEW PATHS
# The reserved inputs have the lane budget's minimum delay of zero, and the input register's clock
# comes late, so the new paths need delay cells like the other lane inputs. Every cell and net of
# 1.1 is left untouched, so the repair buffers only the new nets.
estimate_parasitics -global_routing
foreach inst $frozen {
  $inst setDoNotTouch 1
}
foreach net $frozen_nets {
  set kept_mark([$net getName]) [$net isDoNotTouch]
  if {[$net getSigType] in {SIGNAL CLOCK} && $net ni $bufferable} {
    $net setDoNotTouch 1
  }
}
foreach item $lanes {
  lassign $item lane flop
  report_checks -path_delay min -to [sta::find_pin "[$flop getName]/D"] -format end -digits 1
}
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves -skip_placing_again \
  -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_vt_swap -verbose

set_dont_use $delay_cells
foreach inst $frozen {
  $inst setDoNotTouch 0
}
foreach net $frozen_nets {
  $net setDoNotTouch $kept_mark([$net getName])
}
foreach inst $added {
  set in_change([$inst getName]) 1
}
set repaired {}
foreach inst [$block getInsts] {
  if {![info exists in_1_1([$inst getName])] && ![info exists in_change([$inst getName])]} {
    lappend repaired $inst
  }
}
foreach inst $repaired {
  set switched 0
  foreach iterm [signal_inputs $inst] {
    set source [driver [$iterm getNet]]
    if {$source ne "" && [[$source getInst] getGroup] eq $region_group} {
      set switched 1
    }
    foreach port [[$iterm getNet] getBTerms] {
      if {[regexp {^lane[4-7]_} [$port getName]]} {
        set switched 1
      }
    }
  }
  if {$switched} {
    $region_group addInst $inst
    connect $inst VDD [$block findNet VDD_SW]
  } else {
    connect $inst VDD [$block findNet VDD]
  }
  connect $inst VSS [$block findNet VSS]
}
puts "ECO: hold repair added [llength $repaired] cells"
place_new [concat $frozen $added]
global_route -end_incremental
write_def $::env(ECO_PLACED_DEF)
estimate_parasitics -global_routing
foreach item $lanes {
  lassign $item lane flop
  report_checks -path_delay min -to [sta::find_pin "[$flop getName]/D"] -format end -digits 1
  report_checks -path_delay max -to [sta::find_pin "[$flop getName]/D"] -format end -digits 1
}

# DETAILED ROUTING AND FILL
detailed_route -output_drc $::env(ECO_DRC) -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement

# CHAINS
# The chain file of 1.1 gains each new flop in front of the flop that it now feeds.
set chains_in [open $::env(CHAINS_INPUT)]
set chains_out [open $::env(CHAINS_OUTPUT) w]
puts $chains_out "# Generated by eco/reserved_bits.tcl: the 1.1 scan chains with the new input register bits"
set inserts [dict create]
foreach pair $chain_inserts {
  dict set inserts [lindex $pair 0] [lindex $pair 1]
}
set chain_lines {}
set chain_header ""
proc flush_chain {out header lines} {
  if {$header ne ""} {
    lassign $header word number scan_in scan_out
    puts $out "chain $number $scan_in $scan_out [llength $lines]"
    foreach line $lines {
      puts $out "  $line"
    }
  }
}
foreach line [split [read $chains_in] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[string match "chain *" $line]} {
    flush_chain $chains_out $chain_header $chain_lines
    set chain_header $line
    set chain_lines {}
  } else {
    set name [string trim $line]
    if {[dict exists $inserts $name]} {
      lappend chain_lines [dict get $inserts $name]
    }
    lappend chain_lines $name
  }
}
flush_chain $chains_out $chain_header $chain_lines
close $chains_in
close $chains_out

# SUMMARY
# Every cell of 1.1 must have kept its cell, place and orientation.
set changed 0
foreach inst $frozen {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {$now ne $in_1_1([$inst getName])} {
    if {$changed < 10} {
      puts "ECO: [$inst getName] was $in_1_1([$inst getName]) and is $now"
    }
    incr changed
  }
}
if {$changed > 0} {
  utl::error FLW 927 "$changed cells of 1.1 changed."
}
puts "ECO: [llength $added] cells added for the change, [llength $repaired] for hold, [llength $touched] nets of 1.1 rewired"
write_db $::env(ECO_OUTPUT)
