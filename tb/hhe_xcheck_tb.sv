// Four-state start of hhe: control outputs must be known once both resets have acted
`timescale 1ns/1ps

module hhe_xcheck_tb;

  localparam real CORE_PERIOD = 7.272;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 40;
  localparam int WATCH_CYCLES = 400;
  localparam int STROBE_CYCLE = 100;
  localparam int RING_LATENCY = 3;

  logic clk_core = 0;
  logic clk_fabric = 0;
  logic rst_core_n = 0;
  logic rst_fabric_n = 0;
  logic ring_in_step = 0;

  wire [39:0] ring_out_data;
  wire        ring_out_valid;
  wire        ring_out_step;
  wire        s_axi_awready;
  wire        s_axi_wready;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_bvalid;
  wire        s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;
  wire        s_axi_rvalid;
  wire [7:0]  scan_out;

  // Both clocks change in one statement, so every clk_fabric edge is a
  // clk_core edge with no delta between them.
  int core_edges = 0;
  always begin
    #(CORE_PERIOD / 2);
    clk_core = 1;
    if (core_edges % 2 == 0) clk_fabric = 1;
    core_edges++;
    #(CORE_PERIOD / 2);
    clk_core = 0;
    if (core_edges % 2 == 1) clk_fabric = 0;
  end

  // Only the clocks, the resets and one strobe move: every other input is idle.
  hhe dut (
    .clk_core(clk_core), .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n), .rst_fabric_n(rst_fabric_n),
    .ring_in_data(40'd0), .ring_in_valid(1'b0), .ring_in_step(ring_in_step),
    .ring_out_data(ring_out_data), .ring_out_valid(ring_out_valid), .ring_out_step(ring_out_step),
    .s_axi_awaddr(16'd0), .s_axi_awvalid(1'b0), .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'd0), .s_axi_wstrb(4'd0), .s_axi_wvalid(1'b0), .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp), .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(1'b0),
    .s_axi_araddr(16'd0), .s_axi_arvalid(1'b0), .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp), .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(1'b0),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  wire [17:0] control = {ring_out_valid, ring_out_step,
                         s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid,
                         s_axi_arready, s_axi_rresp, s_axi_rvalid, scan_out};

  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(ring_out_valid)) names = {names, " ring_out_valid"};
    if ($isunknown(ring_out_step)) names = {names, " ring_out_step"};
    if ($isunknown(s_axi_awready)) names = {names, " s_axi_awready"};
    if ($isunknown(s_axi_wready)) names = {names, " s_axi_wready"};
    if ($isunknown(s_axi_bresp)) names = {names, " s_axi_bresp"};
    if ($isunknown(s_axi_bvalid)) names = {names, " s_axi_bvalid"};
    if ($isunknown(s_axi_arready)) names = {names, " s_axi_arready"};
    if ($isunknown(s_axi_rresp)) names = {names, " s_axi_rresp"};
    if ($isunknown(s_axi_rvalid)) names = {names, " s_axi_rvalid"};
    for (int k = 0; k < 8; k++)
      if ($isunknown(scan_out[k])) names = {names, $sformatf(" scan_out[%0d]", k)};
    return names;
  endfunction

  int unknown_cycles = 0;
  int strobes_out = 0;
  int strobe_out_cycle = -1;

  initial begin
    // both resets together, then the settling the reset sequence needs
    repeat (RESET_CYCLES) @(posedge clk_fabric);
    @(negedge clk_core);
    rst_core_n = 1;
    rst_fabric_n = 1;
    repeat (SETTLE_CYCLES) @(posedge clk_core);

    if ($isunknown(control)) $display("after reset, unknown:%s", unknown_outputs());

    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk_core);
      ring_in_step = (cycle == STROBE_CYCLE);
      if ($isunknown(control)) begin
        if (unknown_cycles < 10) $display("cycle %0d, unknown:%s", cycle, unknown_outputs());
        unknown_cycles++;
      end
      if (ring_out_step === 1'b1) begin
        strobes_out++;
        strobe_out_cycle = cycle;
      end
    end

    $display("xcheck: %0d of %0d cycles with an unknown control output, %0d strobe out (cycle %0d)",
             unknown_cycles, WATCH_CYCLES, strobes_out, strobe_out_cycle);
    if (unknown_cycles != 0) $error("xcheck: control outputs unknown after both resets");
    if (strobes_out != 1 || strobe_out_cycle != STROBE_CYCLE + RING_LATENCY)
      $error("xcheck: the strobe did not pass the ring in %0d cycles", RING_LATENCY);
    $finish;
  end

endmodule
