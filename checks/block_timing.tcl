# The routed block at one corner: libraries, netlist, parasitics and its two clocks

foreach library $::env(BLOCK_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(BLOCK_NETLIST)
link_design hhe
read_spef $::env(BLOCK_SPEF)

create_clock -name clk_core -period 7.272 [get_ports clk_core]
create_clock -name clk_fabric -period 14.544 [get_ports clk_fabric]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
