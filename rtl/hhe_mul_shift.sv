// Signed 24 x 24 product with the rounding and saturation of hhe_mul,
// y = sat(rnd(a * b, k), 24) two clock edges after a and b, where k is SHIFT,
// or ALT_SHIFT while alternate is set with the operands. One multiplier can
// then serve two products that never need it in the same cycle.
module hhe_mul_shift #(
  parameter int SHIFT     = 14,
  parameter int ALT_SHIFT = 22
) (
  input  logic        clk,
  input  logic [23:0] a,
  input  logic [23:0] b,
  input  logic        alternate,
  output logic [23:0] y
);

  // |a * b| stays below 2^46, so 48 bits hold the product, its magnitude and
  // the rounding sum without overflow
  localparam int PW = 48;

  logic signed [PW-1:0] product_q;
  logic                 alternate_q;

  always_ff @(posedge clk) begin
    product_q   <= PW'(signed'(a)) * PW'(signed'(b));
    alternate_q <= alternate;
  end

  // round to nearest, ties away from zero
  logic                 negative;
  logic signed [PW-1:0] magnitude;
  logic signed [PW-1:0] rounded_magnitude;
  logic signed [PW-1:0] rounded;

  assign negative  = product_q[PW-1];
  assign magnitude = negative ? -product_q : product_q;

  always_comb begin
    if (alternate_q) begin
      rounded_magnitude = (magnitude + (PW'(1) <<< (ALT_SHIFT - 1))) >>> ALT_SHIFT;
    end else begin
      rounded_magnitude = (magnitude + (PW'(1) <<< (SHIFT - 1))) >>> SHIFT;
    end
  end

  assign rounded = negative ? -rounded_magnitude : rounded_magnitude;

  // clamp to 24 bits
  localparam logic signed [PW-1:0] OMAX = (PW'(1) <<< 23) - 1;
  localparam logic signed [PW-1:0] OMIN = -(PW'(1) <<< 23);

  always_ff @(posedge clk) begin
    if (rounded > OMAX) begin
      y <= OMAX[23:0];
    end else if (rounded < OMIN) begin
      y <= OMIN[23:0];
    end else begin
      y <= rounded[23:0];
    end
  end

endmodule
