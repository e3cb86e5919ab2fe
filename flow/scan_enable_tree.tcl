set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SCAN ENABLE TREE
# scan_en reaches every scan flop, so it gets a two-level tree: a BUFx4 for each 32 loads of a 15 um
# tile (one tile set for the VDD_SW region, whose buffers join its group), fed by a BUFx12 for
# each 60 um tile. The buffers are kept from later buffer removal, which would undo the tree.
proc add_buffer {master name loads x y group} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm A] connect [[lindex $loads 0] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  set power VDD
  if {$group ne "NULL"} {
    $group addInst $buffer
    set power VDD_SW
  }
  [$buffer findITerm VDD] connect [$block findNet $power]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc tiles {iterms size} {
  set tiles [dict create]
  foreach iterm $iterms {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set group [$inst getGroup]
    set key "[expr {int($x / $size)}] [expr {int($y / $size)}] [expr {$group ne "NULL"}]"
    dict lappend tiles $key $iterm
  }
  return $tiles
}

set scan_enable [$block findNet scan_en]
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set region_group [$block findGroup VDD_SW]

set leaves {}
set index 0
dict for {key iterms} [tiles $loads [expr {15 * $dbu}]] {
  set group [expr {[lindex $key 2] ? $region_group : "NULL"}]
  set sorted {}
  foreach iterm $iterms {
    lappend sorted [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
  }
  set sorted [lsort -integer -index 0 $sorted]
  set pieces [expr {([llength $sorted] + 31) / 32}]
  for {set p 0} {$p < $pieces} {incr p} {
    set piece {}
    set sum_x 0
    set sum_y 0
    foreach item [lrange $sorted [expr {$p * [llength $sorted] / $pieces}] [expr {($p + 1) * [llength $sorted] / $pieces - 1}]] {
      set iterm [lindex $item 1]
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      lappend piece $iterm
    }
    set leaf [add_buffer BUFx4_ASAP7_75t_L scan_en_leaf_$index $piece \
      [expr {$sum_x / [llength $piece]}] [expr {$sum_y / [llength $piece]}] $group]
    lappend leaves [$leaf findITerm A]
    incr index
  }
}

set trunks 0
dict for {key iterms} [tiles $leaves [expr {60 * $dbu}]] {
  lassign [[[lindex $iterms 0] getInst] getLocation] x y
  add_buffer BUFx12_ASAP7_75t_L scan_en_trunk_$trunks $iterms $x $y NULL
  incr trunks
}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal] && ![string match scan_en_trunk_* [[$iterm getInst] getName]]} {
    utl::error FLW 905 "scan_en still drives [[$iterm getInst] getName]"
  }
}
if {[llength [$scan_enable getITerms]] != $trunks} {
  utl::error FLW 907 "scan_en drives [llength [$scan_enable getITerms]] pins, not the $trunks trunk buffers"
}
foreach inst [$block getInsts] {
  if {[string match scan_en_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
puts "Scan: scan_en tree of $trunks trunk and $index leaf buffers over [llength $loads] loads"
