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
