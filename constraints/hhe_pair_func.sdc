# hhe_pair functional mode

# clocks
set core_period 7.272
set fabric_period 14.544

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]

set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.44 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan shift is off in functional use. scan_en also holds the clock gates'
# test enables low, so the gates open only on their functional enables.
set_case_analysis 0 [get_ports scan_en]

# scan_mode holds the internal clears inactive, so it must be low for the
# resets to reach the logic.
set_case_analysis 0 [get_ports scan_mode]

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set ring_out [get_ports {ring_out_data[*] ring_out_valid ring_out_step}]
set s0_out [get_ports {s0_axi_awready s0_axi_wready s0_axi_bresp[*] s0_axi_bvalid
                       s0_axi_arready s0_axi_rdata[*] s0_axi_rresp[*] s0_axi_rvalid}]
set s1_out [get_ports {s1_axi_awready s1_axi_wready s1_axi_bresp[*] s1_axi_bvalid
                       s1_axi_arready s1_axi_rdata[*] s1_axi_rresp[*] s1_axi_rvalid}]
set scan_out [get_ports {scan_out[*]}]

set_load 0.010 $ring_out
set_load 0.020 $s0_out
set_load 0.020 $s1_out
set_load 0.020 $scan_out

# Port budgets are the engine's, counted from the clock's arrival at the
# engines' registers. In the array the neighbours west and east and the
# chip's fabric, reset and scan logic south of the pair all sit on the tree
# that clocks those registers.
source constraints/hhe_pair_ports.tcl

# event ring
set ring_in [get_ports {ring_in_data[*] ring_in_valid ring_in_step}]
hhe_input_budget u_hhe0 clk_core 2.55 0.0 $ring_in
hhe_output_budget u_hhe1 clk_core 2.55 0.0 $ring_out

# AXI4-Lite, one port per engine
set s0_in [get_ports {s0_axi_awaddr[*] s0_axi_awvalid s0_axi_wdata[*] s0_axi_wstrb[*] s0_axi_wvalid
                      s0_axi_bready s0_axi_araddr[*] s0_axi_arvalid s0_axi_rready}]
set s1_in [get_ports {s1_axi_awaddr[*] s1_axi_awvalid s1_axi_wdata[*] s1_axi_wstrb[*] s1_axi_wvalid
                      s1_axi_bready s1_axi_araddr[*] s1_axi_arvalid s1_axi_rready}]
hhe_input_budget u_hhe0 clk_fabric 7.3 0.0 $s0_in
hhe_output_budget u_hhe0 clk_fabric 7.3 0.0 $s0_out
hhe_input_budget u_hhe1 clk_fabric 7.3 0.0 $s1_in
hhe_output_budget u_hhe1 clk_fabric 7.3 0.0 $s1_out

# resets, each against its own clock
hhe_input_budget u_hhe0 clk_core 3.6 0.0 [get_ports rst_core_n]
hhe_input_budget u_hhe0 clk_fabric 3.6 0.0 [get_ports rst_fabric_n]

# scan ports, half the core period
set scan_in [get_ports {scan_en scan_mode scan_in[*]}]
set scan_budget [expr {0.5 * $core_period}]
hhe_input_budget u_hhe0 clk_core $scan_budget 0.0 $scan_in
hhe_output_budget u_hhe1 clk_core $scan_budget 0.0 $scan_out
