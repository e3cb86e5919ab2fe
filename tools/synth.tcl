lassign $argv kit out
set sources [lrange $argv 2 end]

# LIBRARIES
# Flops come from the LVT view and bulk logic from RVT, with SLVT where a path needs it. The macros' views
# are read last, because the first library sets the units.
foreach name {SEQ_LVT SEQ_RVT INVBUF_RVT SIMPLE_RVT AO_RVT OA_RVT INVBUF_SLVT SIMPLE_SLVT AO_SLVT OA_SLVT} {
    read_liberty $kit/${name}_SS.lib
}
set macros {fakeram_256x64 fakeregfile_64x64}
if {[info exists ::env(SYNTH_MACROS)]} {
    set macros $::env(SYNTH_MACROS)
}
foreach macro $macros {
    read_liberty $kit/$macro.lib
}

# CELLS
# Every flop must have a scan twin (SDFHx1 to x3) for scan replacement after the floorplan. The
# asynchronous-reset flop stays allowed for the reset synchronizers, which are left out of the chains.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DHL* DLL* SDF* DFFHQN*_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R
    ICGx1_ASAP7_75t_R ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# DESIGN
read_rtl -top zuera_rg {*}$sources
set_thread_count 4

# The lanes stay apart so that every gate of the switched lanes carries its lane's name, by which the
# floorplan finds the switched domain. The unit count keeps every unit apart.
set_keep_hierarchy drop_copy_lane
if {[info exists env(SYNTH_BY_UNIT)]} {
    set_keep_hierarchy fill_crossbar ledger_bank threshold_unit cancel_sequencer csr_bridge register_file power_controller
}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
set_clock_gating -cells ICGx1_ASAP7_75t_L -auto

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Instantiated clock gates and isolation clamps stay as written, also where an enable is constant.
set_dont_touch [get_cells -filter "ref_name == ICGx1_ASAP7_75t_L || ref_name == AND2x2_ASAP7_75t_R" *]

# SYNTHESIS
synthesize -stages $out/stages
write_hints $out/hints
report_results
report_cell_usage > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt
write_netlist -flat -paths $out/zuera_rg.v
