set block [ord::get_db_block]

# LOAD
# Peak load, estimated: each 256x64 takes 3 mW and each 64x64 2 mW, and the logic 20 mW, spread
# over the standard cells by area. The analysis runs at 1.25 times that load against 3 %.
set scale 1.25
set supply 0.70
set logic_power 0.020
set macro_power [dict create fakeram_256x64 0.003 fakeregfile_64x64 0.002]

# The M8 and M9 resistances are missing from the kit's technology data.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    set logic_area [expr {$logic_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set total 0.0
set per_net [dict create VDD 0.0 VDD_SW 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set power [dict get $macro_power [$master getName]]
  } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    set power [expr {$logic_power * [$master getWidth] * double([$master getHeight]) / $logic_area}]
  } else {
    continue
  }
  set power [expr {$scale * $power}]
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set net [[[$inst findITerm VDD] getNet] getName]
  dict set per_net $net [expr {[dict get $per_net $net] + $power}]
  set total [expr {$total + $power}]
}
puts [format "ir_load %.1f mW (VDD %.1f, VDD_SW %.1f)" [expr {1000 * $total}] \
  [expr {1000 * [dict get $per_net VDD]}] [expr {1000 * [dict get $per_net VDD_SW]}]]

# SOURCES
# The bump list gives feed points on the M9 straps under each pad.
set bumps [open $::env(BUMPS) r]
set sources [dict create]
while {[gets $bumps line] >= 0} {
  if {[string match #* $line] || [string match net,* $line]} {
    continue
  }
  lassign [split $line ,] net site_x site_y layer x y
  dict lappend sources $net [list $x $y]
}
close $bumps

# ANALYSIS
foreach net {VDD VDD_SW VSS} {
  set volts [expr {$net eq "VSS" ? 0.0 : $supply}]
  set file $::env(FLOW_OUT)/ir_$net.vsrc
  set stream [open $file w]
  foreach point [dict get $sources $net] {
    puts $stream "[lindex $point 0],[lindex $point 1],1.6,$volts"
  }
  close $stream
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $file -voltage_file $::env(FLOW_OUT)/ir_$net.csv
  set worst 0.0
  set csv [open $::env(FLOW_OUT)/ir_$net.csv r]
  gets $csv
  while {[gets $csv line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {abs($voltage - $volts)}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $csv
  puts [format "ir_drop %s %.2f mV %.2f %%" $net [expr {1000 * $worst}] [expr {100 * $worst / $supply}]]
}
