# hhe scan shift mode

# clocks
set shift_period 40.0

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_fabric -period $shift_period [get_ports clk_fabric]

set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.44 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_mode keeps the internal clears inactive while the chains shift, so a
# pattern can never clear a flop on its way through.
set_case_analysis 1 [get_ports scan_mode]

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set ring_out [get_ports {ring_out_data[*] ring_out_valid ring_out_step}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
                        s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set scan_out [get_ports {scan_out[*]}]

set_load 0.010 $ring_out
set_load 0.020 $axi_out
set_load 0.020 $scan_out

# every port gets half the shift period
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]
set budget [expr {0.5 * $shift_period}]

# event ring
set ring_in [get_ports {ring_in_data[*] ring_in_valid ring_in_step}]
set_input_delay {*}$core -max $budget $ring_in
set_input_delay {*}$core -min 0.0 $ring_in
set_output_delay {*}$core -max $budget $ring_out
set_output_delay {*}$core -min 0.0 $ring_out

# AXI4-Lite
set axi_in [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                       s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set_input_delay {*}$fabric -max $budget $axi_in
set_input_delay {*}$fabric -min 0.0 $axi_in
set_output_delay {*}$fabric -max $budget $axi_out
set_output_delay {*}$fabric -min 0.0 $axi_out

# resets
set_input_delay {*}$core -max $budget [get_ports rst_core_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$fabric -max $budget [get_ports rst_fabric_n]
set_input_delay {*}$fabric -min 0.0 [get_ports rst_fabric_n]

# scan ports
# scan_en is left free here, unlike in the functional mode. Capture starts
# one cycle after its fall, so its tree to the scan multiplexers and the
# clock gates' test enables is timed against the same budget as the chains.
set scan_in [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core -max $budget $scan_in
set_input_delay {*}$core -min 0.0 $scan_in
set_output_delay {*}$core -max $budget $scan_out
set_output_delay {*}$core -min 0.0 $scan_out
