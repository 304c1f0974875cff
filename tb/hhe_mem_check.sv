// Reference for the memory pin checks in the SRAM models (tb/models).
//
// The checks in the models need the hold of the macro clocks, which is not
// taken from the design: this module models hhe_reset's four registers from
// the clock and reset pins, as the specification states them, and hands the
// hold, the core clock, scan_en and the arming to hhe_mem_check_pkg. The
// testbench instantiates it once, named u_mem_check_ref, on the engine's (or
// pair's) clk_core, clk_fabric, rst_core_n and scan_en.
//
// The checks judge nothing until rst_core_n has been low at six clk_core
// edges, by which time the model and the design hold the same reset state
// from any start. armed starts at 0 from its declaration and an initial
// statement, which run after a random or all-ones start has been drawn.

// verilator lint_off DECLFILENAME

// reset sequencing (spec "Clocks and resets", items 2 and 3): the request
// captured on clk_core, the port close on clk_fabric, then the hold of the
// macro clocks and, one core cycle later, the clears
module hhe_mem_check_ref (
  input logic clk_core,
  input logic clk_fabric,
  input logic rst_core_n,
  input logic scan_en
);

  logic request;
  logic port_close;
  logic hold;
  logic clear;
  bit   armed = 1'b0;
  int   low_edges = 0;

  initial begin
    low_edges = 0;
    armed = 1'b0;
    hhe_mem_check_pkg::armed = 1'b0;
  end

  always @(posedge clk_core) begin
    request <= !rst_core_n || (request && !clear);
    hold    <= (port_close && request) || clear;
    clear   <= hold && request;
    if (rst_core_n === 1'b0 && low_edges < 6) begin
      low_edges <= low_edges + 1;
    end
    if (low_edges >= 6) begin
      armed <= 1'b1;
      hhe_mem_check_pkg::armed <= 1'b1;
    end
    if (armed) begin
      hhe_mem_check_pkg::cycles <= hhe_mem_check_pkg::cycles + 1;
    end
  end

  // The package variables are written here, at the falling edge, and the
  // models then run their per-cycle checks on this event. The simulator did
  // not carry a continuous assignment into a package variable to the models.
  // At the falling edge every request register and the hold hold the values
  // that decide the next rising edge, whatever order the processes of one
  // time step run in.
  always @(negedge clk_core) begin
    hhe_mem_check_pkg::clk_core = clk_core;
    hhe_mem_check_pkg::hold = hold;
    hhe_mem_check_pkg::scan_en = scan_en;
    -> hhe_mem_check_pkg::core_edge;
  end

  always @(posedge clk_fabric) begin
    port_close <= request || clear || hold;
  end

endmodule

// verilator lint_on DECLFILENAME
