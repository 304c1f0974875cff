// Product with rounding to nearest (ties away from zero) and saturation,
// y = clamp(rnd(a * b, SHIFT)) after STAGES clock edges. With three stages
// the product is split into two half products, so that no stage holds a
// whole wide multiplier; with two the rounding gets its own stage.
module hhe_mul #(
  parameter int AW      = 16,
  parameter int BW      = 16,
  parameter bit ASIGNED = 1'b1,
  parameter bit BSIGNED = 1'b1,
  parameter int SHIFT   = 0,
  parameter int OW      = 16,
  parameter bit OSIGNED = 1'b1,
  parameter int STAGES  = 2
) (
  input  logic          clk,
  input  logic [AW-1:0] a,
  input  logic [BW-1:0] b,
  output logic [OW-1:0] y
);

  localparam int PW = AW + BW + 2;
  localparam int LW = BW / 2;
  localparam int HW = BW - LW;

  // operands widened so that unsigned inputs stay positive
  logic signed [AW:0] a_ext;
  logic signed [BW:0] b_ext;

  assign a_ext = ASIGNED ? {a[AW-1], a} : {1'b0, a};
  assign b_ext = BSIGNED ? {b[BW-1], b} : {1'b0, b};

  logic signed [PW-1:0] product;

  generate
    if (STAGES >= 3) begin : g_split
      // half products: b's low half is unsigned, its high half carries the sign
      logic signed [PW-1:0] low_q;
      logic signed [PW-1:0] high_q;
      logic signed [LW:0]   b_low;
      logic signed [HW:0]   b_high;

      assign b_low  = {1'b0, b_ext[LW-1:0]};
      assign b_high = b_ext[BW:LW];

      always_ff @(posedge clk) begin
        low_q  <= PW'(a_ext * b_low);
        high_q <= PW'(a_ext * b_high) <<< LW;
      end

      // extra stages beyond three only delay the sum
      logic signed [PW-1:0] sum_pipe [STAGES-2];

      always_ff @(posedge clk) begin
        sum_pipe[0] <= low_q + high_q;
        for (int i = 1; i < STAGES - 2; i++) begin
          sum_pipe[i] <= sum_pipe[i-1];
        end
      end

      assign product = sum_pipe[STAGES-3];
    end else if (STAGES == 2) begin : g_whole
      logic signed [PW-1:0] product_q;

      always_ff @(posedge clk) begin
        product_q <= PW'(a_ext * b_ext);
      end

      assign product = product_q;
    end else begin : g_single
      assign product = PW'(a_ext * b_ext);
    end
  endgenerate

  // round to nearest, ties away from zero
  logic                 negative;
  logic signed [PW-1:0] magnitude;
  logic signed [PW-1:0] rounded_magnitude;
  logic signed [PW-1:0] rounded;

  assign negative  = product[PW-1];
  assign magnitude = negative ? -product : product;

  generate
    if (SHIFT == 0) begin : g_exact
      assign rounded_magnitude = magnitude;
    end else begin : g_round
      assign rounded_magnitude = (magnitude + (PW'(1) <<< (SHIFT - 1))) >>> SHIFT;
    end
  endgenerate

  assign rounded = negative ? -rounded_magnitude : rounded_magnitude;

  // clamp to the output range
  localparam logic signed [PW-1:0] OMAX = OSIGNED ? ((PW'(1) <<< (OW - 1)) - 1) : ((PW'(1) <<< OW) - 1);
  localparam logic signed [PW-1:0] OMIN = OSIGNED ? -(PW'(1) <<< (OW - 1)) : '0;

  always_ff @(posedge clk) begin
    if (rounded > OMAX) begin
      y <= OMAX[OW-1:0];
    end else if (rounded < OMIN) begin
      y <= OMIN[OW-1:0];
    end else begin
      y <= rounded[OW-1:0];
    end
  end

endmodule
