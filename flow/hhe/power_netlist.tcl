# gate netlist of the routed block with its supply pins

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Written under a temporary name first, so that a session that stops
# halfway leaves no netlist behind.
set netlist $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $netlist.part
file rename -force $netlist.part $netlist
