set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# PLACED_MACROS names the kit's SRAM macros where a layout has other memories.
set macro_masters {fakeram_256x64 fakeregfile_64x64}
if {[info exists ::env(PLACED_MACROS)] && $::env(PLACED_MACROS) ne ""} {
    set macro_masters $::env(PLACED_MACROS)
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
foreach lib [glob $::env(KIT)/*.lib] {
    read_liberty $lib
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]

# CONSTRAINTS
# The SDC is read as the flow reads it, with scan_en free, so that the scan enables are timed.
# Names that match nothing and the findings of check_setup are counted in the log by the calling script.
set ::free_scan_enable 1
if {[catch {read_sdc constraints/func.sdc} message]} {
    fail "constraints: the SDC stops with $message"
}
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks

# MACROS
set core [$block getCoreArea]
set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
puts "macros checked: [llength $macros]"

# SUPPLIES
set open 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open
            if {$open <= 5} {
                puts "unconnected supply pin [$inst getName]/[[$term getMTerm] getName]"
            }
        }
    }
}
if {$open} {
    fail "supplies: $open supply pins are not on a supply net"
}
foreach name {VDD VDD_SW VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![llength [$net getSWires]]} {
        fail "supplies: $name has no grid"
    }
}

puts "placed checks: $failures failed"
exit [expr {$failures > 0}]
