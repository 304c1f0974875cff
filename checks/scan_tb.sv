// Scan flush and load-capture-unload of the layout netlist
`timescale 1ns / 1ps

module scan_tb;

  `include "chains.svh"

  localparam real SHIFT_PERIOD = 40.0;
  localparam int FLUSH_EXTRA = 64;

  logic       clk = 0;
  logic       scan_en = 1;
  logic       scan_mode = 1;
  logic       capture_scan_mode = 1;
  logic [7:0] scan_in = 0;
  wire  [7:0] scan_out;

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  // The tester drives both clock pins from one shift clock.
  hhe dut (
    .clk_core(clk), .clk_fabric(clk), .rst_core_n(1'b1), .rst_fabric_n(1'b1),
    .ring_in_data(40'd0), .ring_in_valid(1'b0), .ring_in_step(1'b0),
    .ring_out_data(), .ring_out_valid(), .ring_out_step(),
    .s_axi_awaddr(16'd0), .s_axi_awvalid(1'b0), .s_axi_awready(),
    .s_axi_wdata(32'd0), .s_axi_wstrb(4'd0), .s_axi_wvalid(1'b0), .s_axi_wready(),
    .s_axi_bresp(), .s_axi_bvalid(), .s_axi_bready(1'b0),
    .s_axi_araddr(16'd0), .s_axi_arvalid(1'b0), .s_axi_arready(),
    .s_axi_rdata(), .s_axi_rresp(), .s_axi_rvalid(), .s_axi_rready(1'b0),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // unloads of both captures, written by the reference run and read by the real one
  bit reference_run = 0;
  logic [7:0] unloaded [2 * LONGEST_CHAIN];
  logic [7:0] expected [2 * LONGEST_CHAIN];

  int failures = 0;
  int flush_errors;
  int mismatched [2];
  bit pattern [8][];

  task automatic fail(string message);
    failures++;
    if (failures <= 20) $display("FAIL %s", message);
  endtask

  // one shift: new bits at the falling edge, outputs read just before it
  task automatic shift(input logic [7:0] bits, output logic [7:0] out);
    @(negedge clk);
    out = scan_out;
    scan_in = bits;
  endtask

  // flush: every chain gives back its input after exactly its own length
  task automatic flush();
    int cycles = LONGEST_CHAIN + FLUSH_EXTRA;
    logic [7:0] out;
    for (int k = 0; k < 8; k++) begin
      pattern[k] = new[cycles];
      foreach (pattern[k][t]) pattern[k][t] = $urandom_range(0, 1);
    end
    for (int t = 0; t <= cycles; t++) begin
      logic [7:0] bits;
      for (int k = 0; k < 8; k++) bits[k] = t < cycles ? pattern[k][t] : 1'b0;
      shift(bits, out);
      for (int k = 0; k < 8; k++) begin
        int sent = t - CHAIN_LENGTH[k];
        if (sent >= 0 && out[k] !== (pattern[k][sent] ^ CHAIN_INVERTS[k]))
          fail($sformatf("flush: chain %0d bit %0d came out as %b", k, sent, out[k]));
      end
    end
  endtask

  // Load a random pattern with each clear driver set to the given value,
  // capture once with scan_en low, then unload.
  task automatic load_capture_unload(input bit driver_value);
    logic [7:0] out;
    int mismatches = 0;
    for (int k = 0; k < 8; k++) begin
      pattern[k] = new[LONGEST_CHAIN];
      foreach (pattern[k][t]) pattern[k][t] = $urandom_range(0, 1);
    end
    for (int d = 0; d < CLEAR_DRIVERS; d++)
      pattern[CLEAR_CHAIN[d]][LONGEST_CHAIN - 1 - CLEAR_POSITION[d]] = driver_value ^ CLEAR_INVERTS[d];
    for (int t = 0; t < LONGEST_CHAIN; t++) begin
      logic [7:0] bits;
      for (int k = 0; k < 8; k++) bits[k] = pattern[k][t];
      shift(bits, out);
    end

    @(negedge clk);
    scan_en = 0;
    scan_mode = capture_scan_mode;
    @(negedge clk);
    scan_en = 1;
    scan_mode = 1;
    out = scan_out;

    for (int t = 0; t < LONGEST_CHAIN; t++) begin
      int index = driver_value * LONGEST_CHAIN + t;
      if (t > 0) shift(8'd0, out);
      unloaded[index] = out;
      if (!reference_run) mismatches += $countones(out ^ expected[index]);
    end
    mismatched[driver_value] = mismatches;
    if (!reference_run) begin
      $display("capture with clear drivers at %0d: %0d unloaded bits differ from the run without clears",
               driver_value, mismatches);
      if (mismatches != 0) fail($sformatf("capture with clear drivers at %0d: a clear acted", driver_value));
    end
  endtask

  initial begin
    string unload_file;
    if (!$value$plusargs("unload=%s", unload_file)) $fatal(1, "scan: no +unload file");
    reference_run = $test$plusargs("reference");
    if ($test$plusargs("capture_without_scan_mode")) capture_scan_mode = 0;
    if (reference_run) hold_clears();
    else $readmemb(unload_file, expected);

    flush();
    flush_errors = failures;
    $display("flush: %0d errors", flush_errors);
    load_capture_unload(0);
    load_capture_unload(1);

    if (reference_run) $writememb(unload_file, unloaded);
    $display("result: 8 chains of %0d to %0d flops, %0d flush errors, %0d and %0d bits off after capture",
             CHAIN_LENGTH.min()[0], CHAIN_LENGTH.max()[0], flush_errors, mismatched[0], mismatched[1]);
    if (failures != 0) $fatal(1, "scan: %0d failures", failures);
    $finish;
  end

endmodule
