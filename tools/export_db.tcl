# laypnr: a saved layout as DEF and Verilog, for the tools that can't read its database
read_db $::env(EXPORT_ODB)
if {[info exists ::env(EXPORT_DEF)]} {
    write_def $::env(EXPORT_DEF)
}
if {[info exists ::env(EXPORT_NETLIST)]} {
    write_verilog $::env(EXPORT_NETLIST)
}
