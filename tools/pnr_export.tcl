read_db $::env(EXPORT_ODB)
write_def $::env(EXPORT_DEF)
write_verilog $::env(EXPORT_NETLIST)
