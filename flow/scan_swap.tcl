set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same drive and threshold, which has the same QN output, so
# the function holds with scan_en low. Scan inputs are joined when the chains are stitched.
set scan_enable [$block findNet scan_en]
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QN(x[0-9])(_ASAP7_75t_[A-Z]+)$} $name -> edge drive flavor]} {
    continue
  }
  set twin [$db findMaster SDF$edge$drive$flavor]
  if {$twin eq "NULL"} {
    lappend left [$inst getName]
    continue
  }

  # The scan flop has two pins more, so the instance is made anew under the same name.
  set inst_name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
puts "Scan: $swapped flops replaced by scan flops"
if {[llength $left] > 0} {
  utl::error FLW 904 "Scan: [llength $left] flops have no scan twin, such as [lindex $left 0]"
}

# CLOCK GATE TEST ENABLE
# Synthesis ties the test enable of the clock gates it infers low, which would stop those
# registers' clocks during shift whenever their enable is low. They take scan_en instead, so
# they are open in shift and follow their function in capture. The switched domain's own gate
# keeps test_mode from the RTL.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net ne "NULL" && [$net getName] eq "test_mode"} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr opened
}
puts "Scan: $opened clock gates take scan_en as test enable"
