# Ring and AXI4-Lite port arcs of hhe at one corner, from its Liberty view
# or from its routed netlist, written as one line per arc

set source $::env(ARCS_SOURCE)
if {$source eq "view"} {
    foreach library $::env(BLOCK_LIBERTY) {
        read_liberty $library
    }
    read_liberty $::env(ARCS_VIEW)
    read_verilog [file join [file dirname [info script]] hhe_view_top.v]
    link_design hhe_view_top
    create_clock -name clk_core -period 7.272 [get_ports clk_core]
    create_clock -name clk_fabric -period 14.544 [get_ports clk_fabric]
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
} else {
    source [file join [file dirname [info script]] block_timing.tcl]

    # The chip's own analysis derates a view's delay arcs but not its setup
    # and hold, so the input arcs must already hold the block's on-chip
    # variation and the output arcs must not. The input arcs are therefore
    # measured with the derating of the functional constraints, and the
    # output arcs without. Only those lines are taken, because the
    # constraints' port delays can't be replaced by the zero ones below.
    foreach line [split [read [open $::env(ARCS_SDC)]] "\n"] {
        if {[string match "set_timing_derate *" $line]} {
            eval $line
        }
    }
}

# Both sources see the same ports: no uncertainty, zero port delays and
# slews, and the loads of the functional constraints.
set ring_in [get_ports {ring_in_*}]
set ring_out [get_ports {ring_out_*}]
set axi_in [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                       s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
                        s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_transition 0 [concat $ring_in $axi_in]
set_input_delay 0 -clock clk_core $ring_in
set_input_delay 0 -clock clk_fabric $axi_in
set_output_delay 0 -clock clk_core $ring_out
set_output_delay 0 -clock clk_fabric $axi_out
set_load 0.010 $ring_out
set_load 0.020 $axi_out

# Input arcs are the setup and hold they ask at the port, output arcs the
# clock-to-output delay, each the worst over the port's paths.
proc worst_path {direction port delay} {
    return [lindex [find_timing_paths -$direction [get_ports $port] -path_delay $delay] 0]
}

set out [open $::env(ARCS_OUT) w]
foreach port [concat $ring_in $axi_in] {
    set name [get_full_name $port]
    set path [worst_path from $name max]
    if {$path ne ""} {
        set period [sta::time_sta_ui [[$path target_clk] period]]
        puts $out [format "%s setup %.4f" $name [expr {$period - [sta::time_sta_ui [$path slack]]}]]
    }
    set path [worst_path from $name min]
    if {$path ne ""} {
        puts $out [format "%s hold %.4f" $name [expr {-[sta::time_sta_ui [$path slack]]}]]
    }
}
if {$source ne "view"} {
    unset_timing_derate
}
foreach port [concat $ring_out $axi_out] {
    set name [get_full_name $port]
    foreach {delay arc} {max clock_to_output_max min clock_to_output_min} {
        set path [worst_path to $name $delay]
        if {$path ne ""} {
            puts $out [format "%s %s %.4f" $name $arc [sta::time_sta_ui [$path data_arrival_time]]]
        }
    }
}
close $out
