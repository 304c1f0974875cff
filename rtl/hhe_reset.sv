// Reset capture and sequencing. The bus reset is captured on clk_fabric and
// clears only the bus side. A core reset is captured on clk_core and held
// until a clk_fabric register has closed the bus port; the macro clocks then
// stop, and one core cycle later the core clears assert. At release the
// clears go first and the macro clocks start one core cycle later.
module hhe_reset (
  input  logic clk_core,
  input  logic clk_fabric,
  input  logic rst_core_n,
  input  logic rst_fabric_n,
  input  logic scan_mode,
  output logic core_rst_n,
  output logic fabric_rst_n,
  output logic mem_hold,
  output logic core_port_close
);

  // These registers have no clear of their own, since they make the clears.
  // They settle within a few cycles of either reset pin going low.

  // bus side
  logic fabric_capture;

  hhe_sync #(.RESET_VALUE(1'b1)) u_fabric_capture (
    .clk  (clk_fabric),
    .rst_n(1'b1),
    .d    (rst_fabric_n),
    .q    (fabric_capture)
  );

  assign fabric_rst_n = fabric_capture || scan_mode;

  // core request, held until the clears have asserted
  logic core_request;
  logic core_clear;

  hhe_sync #(.RESET_VALUE(1'b0)) u_core_capture (
    .clk  (clk_core),
    .rst_n(1'b1),
    .d    (!rst_core_n || (core_request && !core_clear)),
    .q    (core_request)
  );

  // port close, sampled on the bus clock
  hhe_sync #(.RESET_VALUE(1'b0)) u_port_close (
    .clk  (clk_fabric),
    .rst_n(1'b1),
    .d    (core_request || core_clear || mem_hold),
    .q    (core_port_close)
  );

  // macro clocks stop, then the clears
  // core_clear is the root of the core's clear tree, some thousands of pins
  // across the die, which the layout buffers. It stays a single register,
  // because copies that hold one value from reset on would be joined again
  // by synthesis unless every one were kept by name.
  always_ff @(posedge clk_core) begin
    mem_hold   <= (core_port_close && core_request) || core_clear;
    core_clear <= mem_hold && core_request;
  end

  assign core_rst_n = !core_clear || scan_mode;

  // order
  assert property (@(posedge clk_core) !mem_hold |=> !core_clear)
    else $error("hhe_reset: core clears asserted while the macro clocks ran in the cycle before");

  assert property (@(posedge clk_core) core_clear |=> mem_hold)
    else $error("hhe_reset: macro clocks restarted while the core clears were asserted");

endmodule
