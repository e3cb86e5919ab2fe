read_db $::env(FINAL_INPUT)
source [file join [file dirname [file normalize [info script]]] final_supply.tcl]
write_db $::env(FINAL_ODB)

# FINAL VIEWS
# The notch obstructions only steered the routers; the DEF keeps the L outline. The DEF is written
# ahead of the extraction, which drops the router's patches.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(FINAL_DEF)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FINAL_NETLIST)

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FINAL_SPEF)
