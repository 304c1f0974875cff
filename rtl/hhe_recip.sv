// Reciprocal r = 2^30 / d from a 256-entry seed table and one Newton step,
// bit-exact with the specified recip(d), five cycles from d to r. We work
// with q = 2^31 - mn * seed, which fits 24 bits for every normalized mantissa,
// so the Newton product becomes y = seed + rnd(seed * q, 31) and needs no
// 32-bit operand.
module hhe_recip (
  input  logic        clk,
  input  logic [23:0] d,
  output logic [23:0] r
);

  localparam logic [23:0] RECIP_MAX = 24'h7F_FFFF;

  // negated seeds, -round(2^25 / (2i + 513)), built at elaboration
  function automatic logic [256*17-1:0] build_seed_table();
    logic [256*17-1:0] table_bits;
    int divisor;
    int seed;
    table_bits = '0;
    for (int i = 0; i < 256; i++) begin
      divisor = 2 * i + 513;
      seed = ((1 << 26) + divisor) / (2 * divisor);
      table_bits[i*17 +: 17] = 17'(-seed);
    end
    return table_bits;
  endfunction

  localparam logic [256*17-1:0] SEED_TABLE = build_seed_table();

  // leading one, mantissa and seed
  logic        clamped;
  logic [4:0]  leading;
  logic [15:0] mantissa;

  assign clamped = d[23] || (d[22:7] == '0);

  always_comb begin
    leading = 5'd7;
    for (int bit_index = 7; bit_index <= 22; bit_index++) begin
      if (d[bit_index]) begin
        leading = 5'(bit_index);
      end
    end
  end

  assign mantissa = 16'((d[22:0] << (5'd22 - leading)) >> 7);

  logic [15:0] mantissa_q;
  logic [16:0] negative_seed_q;
  logic [4:0]  leading_q1;
  logic        clamped_q1;

  always_ff @(posedge clk) begin
    mantissa_q      <= mantissa;
    negative_seed_q <= SEED_TABLE[mantissa[14:7]*17 +: 17];
    leading_q1      <= leading;
    clamped_q1        <= clamped;
  end

  // minus the product of mantissa and seed, whose low 24 bits are q
  logic [32:0] negative_product;

  hhe_mul #(
    .AW      (16),
    .BW      (17),
    .ASIGNED (1'b0),
    .BSIGNED (1'b1),
    .SHIFT   (0),
    .OW      (33),
    .OSIGNED (1'b1),
    .STAGES  (1)
  ) u_mul_error (
    .clk (clk),
    .a   (mantissa_q),
    .b   (negative_seed_q),
    .y   (negative_product)
  );

  logic [15:0] seed_q2;
  logic [4:0]  leading_q2;
  logic        clamped_q2;

  always_ff @(posedge clk) begin
    seed_q2    <= 16'(-negative_seed_q);
    leading_q2 <= leading_q1;
    clamped_q2   <= clamped_q1;
  end

  // Newton correction, at most 128 in magnitude
  logic [8:0] correction;

  hhe_mul #(
    .AW      (16),
    .BW      (24),
    .ASIGNED (1'b0),
    .BSIGNED (1'b1),
    .SHIFT   (31),
    .OW      (9),
    .OSIGNED (1'b1),
    .STAGES  (2)
  ) u_mul_newton (
    .clk (clk),
    .a   (seed_q2),
    .b   (negative_product[23:0]),
    .y   (correction)
  );

  logic [15:0] seed_q3;
  logic [15:0] seed_q4;
  logic [4:0]  leading_q3;
  logic [4:0]  leading_q4;
  logic        clamped_q3;
  logic        clamped_q4;

  always_ff @(posedge clk) begin
    seed_q3    <= seed_q2;
    seed_q4    <= seed_q3;
    leading_q3 <= leading_q2;
    leading_q4 <= leading_q3;
    clamped_q3   <= clamped_q2;
    clamped_q4   <= clamped_q3;
  end

  // y and the shift by 14 - e
  logic [16:0] newton;
  logic [23:0] shifted_left;
  logic [16:0] shifted_right;
  logic [17:0] rounding_sum;
  logic [2:0]  left_amount;
  logic [3:0]  right_amount;

  assign newton        = 17'(seed_q4) + 17'({{8{correction[8]}}, correction});
  assign left_amount   = 3'(5'd14 - leading_q4);
  assign right_amount  = 4'(leading_q4 - 5'd14);
  assign shifted_left  = 24'(newton) << left_amount;
  assign rounding_sum  = 18'(newton) + (18'd1 << (right_amount - 4'd1));
  assign shifted_right = 17'(rounding_sum >> right_amount);

  always_ff @(posedge clk) begin
    if (clamped_q4) begin
      r <= RECIP_MAX;
    end else if (leading_q4 <= 5'd14) begin
      r <= shifted_left[23] ? RECIP_MAX : shifted_left;
    end else begin
      r <= 24'(shifted_right);
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] unused_product_bits;
  assign unused_product_bits = negative_product[32:24];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
