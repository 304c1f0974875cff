// Conductances and matrix terms of one compartment a cycle. The new gates
// give m^3 h and n^4, which scale the class's peak conductances, and these
// build the diagonal d and the right-hand side b with the sums saturating
// in the order of the specification. Operands enter together, except the
// synaptic current, which is taken 15 cycles later in the cycle of the last
// sum. The diagonal leaves after 10 cycles and the right-hand side after 16.
module hhe_cond (
  input  logic         clk,
  input  logic [15:0]  voltage,
  input  logic [11:0]  gate_m,
  input  logic [11:0]  gate_h,
  input  logic [11:0]  gate_n,
  input  logic [1:0]   class_id,
  input  logic [23:0]  asum,
  input  logic [447:0] class_coef,
  input  logic [19:0]  isyn,
  output logic [23:0]  diagonal,
  output logic [23:0]  rhs
);

  // class coefficients by class and index
  localparam int GNA = 0;
  localparam int GK  = 1;
  localparam int GL  = 2;
  localparam int ENA = 3;
  localparam int EK  = 4;
  localparam int EL  = 5;
  localparam int CDT = 6;

  // saturating 24-bit sum
  function automatic logic [23:0] sat24(input logic signed [24:0] value);
    if (value > 25'sh7F_FFFF) begin
      sat24 = 24'h7F_FFFF;
    end else if (value < -25'sh80_0000) begin
      sat24 = 24'h80_0000;
    end else begin
      sat24 = value[23:0];
    end
  endfunction

  function automatic logic signed [24:0] wide(input logic [23:0] value);
    wide = 25'(signed'(value));
  endfunction

  logic [1:0] class_pipe [10];

  always_ff @(posedge clk) begin
    class_pipe[0] <= class_id;
    for (int i = 1; i < 10; i++) begin
      class_pipe[i] <= class_pipe[i-1];
    end
  end

  logic [15:0] coef_table [4][7];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 7; j++) begin
        coef_table[k][j] = class_coef[16 * (7 * k + j) +: 16];
      end
    end
  end

  // coefficient registers
  // Each is selected a cycle before its use with the class of the previous
  // stage, so the register adds no latency and the 4:1 selection and its
  // fan-out stay out of the products.
  logic [15:0] gk_coef;
  logic [15:0] gna_coef;
  logic [15:0] diag_cdt_coef;
  logic [15:0] diag_gl_coef;
  logic [15:0] cdt_coef;
  logic [15:0] ena_coef;
  logic [15:0] ek_coef;
  logic [15:0] gl_coef;
  logic [15:0] el_coef;

  always_ff @(posedge clk) begin
    gk_coef       <= coef_table[class_pipe[2]][GK];
    gna_coef      <= coef_table[class_pipe[4]][GNA];
    diag_cdt_coef <= coef_table[class_pipe[5]][CDT];
    diag_gl_coef  <= coef_table[class_pipe[5]][GL];
    cdt_coef      <= coef_table[class_pipe[7]][CDT];
    ena_coef      <= coef_table[class_pipe[7]][ENA];
    ek_coef       <= coef_table[class_pipe[8]][EK];
    gl_coef       <= coef_table[class_pipe[9]][GL];
    el_coef       <= coef_table[class_pipe[9]][EL];
  end

  // operand delays
  logic [11:0] m_hold [2];
  logic [11:0] h_hold [4];
  logic [15:0] voltage_hold [9];
  logic [23:0] asum_hold [9];

  always_ff @(posedge clk) begin
    m_hold[0]       <= gate_m;
    h_hold[0]       <= gate_h;
    voltage_hold[0] <= voltage;
    asum_hold[0]    <= asum;
    m_hold[1]       <= m_hold[0];
    for (int i = 1; i < 4; i++) begin
      h_hold[i] <= h_hold[i-1];
    end
    for (int i = 1; i < 9; i++) begin
      voltage_hold[i] <= voltage_hold[i-1];
      asum_hold[i]    <= asum_hold[i-1];
    end
  end

  // gate powers
  logic [11:0] m2;
  logic [11:0] n2;
  logic [11:0] m3;
  logic [11:0] n4;
  logic [11:0] m3h;

  hhe_mul #(
    .AW(12), .BW(12), .ASIGNED(1'b0), .BSIGNED(1'b0),
    .SHIFT(12), .OW(12), .OSIGNED(1'b0), .STAGES(2)
  ) u_m2_mul (
    .clk(clk),
    .a(gate_m),
    .b(gate_m),
    .y(m2)
  );

  hhe_mul #(
    .AW(12), .BW(12), .ASIGNED(1'b0), .BSIGNED(1'b0),
    .SHIFT(12), .OW(12), .OSIGNED(1'b0), .STAGES(2)
  ) u_n2_mul (
    .clk(clk),
    .a(gate_n),
    .b(gate_n),
    .y(n2)
  );

  hhe_mul #(
    .AW(12), .BW(12), .ASIGNED(1'b0), .BSIGNED(1'b0),
    .SHIFT(12), .OW(12), .OSIGNED(1'b0), .STAGES(2)
  ) u_m3_mul (
    .clk(clk),
    .a(m2),
    .b(m_hold[1]),
    .y(m3)
  );

  hhe_mul #(
    .AW(12), .BW(12), .ASIGNED(1'b0), .BSIGNED(1'b0),
    .SHIFT(12), .OW(12), .OSIGNED(1'b0), .STAGES(2)
  ) u_n4_mul (
    .clk(clk),
    .a(n2),
    .b(n2),
    .y(n4)
  );

  hhe_mul #(
    .AW(12), .BW(12), .ASIGNED(1'b0), .BSIGNED(1'b0),
    .SHIFT(12), .OW(12), .OSIGNED(1'b0), .STAGES(2)
  ) u_m3h_mul (
    .clk(clk),
    .a(m3),
    .b(h_hold[3]),
    .y(m3h)
  );

  // conductances
  logic [15:0] gna;
  logic [15:0] gk;
  logic [15:0] gk_hold [3];

  hhe_mul #(
    .AW(16), .BW(12), .ASIGNED(1'b0), .BSIGNED(1'b0),
    .SHIFT(12), .OW(16), .OSIGNED(1'b0), .STAGES(3)
  ) u_gk_mul (
    .clk(clk),
    .a(gk_coef),
    .b(n4),
    .y(gk)
  );

  hhe_mul #(
    .AW(16), .BW(12), .ASIGNED(1'b0), .BSIGNED(1'b0),
    .SHIFT(12), .OW(16), .OSIGNED(1'b0), .STAGES(3)
  ) u_gna_mul (
    .clk(clk),
    .a(gna_coef),
    .b(m3h),
    .y(gna)
  );

  always_ff @(posedge clk) begin
    gk_hold[0] <= gk;
    gk_hold[1] <= gk_hold[0];
    gk_hold[2] <= gk_hold[1];
  end

  // diagonal
  // C/dt, gk and gL are summed while gna is still in its product. The four
  // conductances stay below 2^18, so only the sum with asum can saturate and
  // one saturation at the end gives the specified result.
  logic [17:0]        conductance_part;
  logic [17:0]        conductance_hold;
  logic signed [24:0] diagonal_sum;

  always_ff @(posedge clk) begin
    conductance_part <= 18'(diag_cdt_coef) + 18'(diag_gl_coef) + 18'(gk);
    conductance_hold <= conductance_part;
  end

  assign diagonal_sum = $signed({7'b0, conductance_hold}) + $signed({9'b0, gna})
                        + 25'(signed'(asum_hold[8]));

  always_ff @(posedge clk) begin
    diagonal <= sat24(diagonal_sum);
  end

  // right-hand side terms
  logic [23:0] capacitive_term;
  logic [23:0] sodium_term;
  logic [23:0] potassium_term;
  logic [23:0] leak_term;

  hhe_mul #(
    .AW(16), .BW(16), .ASIGNED(1'b0), .BSIGNED(1'b1),
    .SHIFT(8), .OW(24), .OSIGNED(1'b1), .STAGES(3)
  ) u_capacitive_mul (
    .clk(clk),
    .a(cdt_coef),
    .b(voltage_hold[8]),
    .y(capacitive_term)
  );

  hhe_mul #(
    .AW(16), .BW(16), .ASIGNED(1'b0), .BSIGNED(1'b1),
    .SHIFT(8), .OW(24), .OSIGNED(1'b1), .STAGES(3)
  ) u_sodium_mul (
    .clk(clk),
    .a(gna),
    .b(ena_coef),
    .y(sodium_term)
  );

  hhe_mul #(
    .AW(16), .BW(16), .ASIGNED(1'b0), .BSIGNED(1'b1),
    .SHIFT(8), .OW(24), .OSIGNED(1'b1), .STAGES(3)
  ) u_potassium_mul (
    .clk(clk),
    .a(gk_hold[2]),
    .b(ek_coef),
    .y(potassium_term)
  );

  hhe_mul #(
    .AW(16), .BW(16), .ASIGNED(1'b0), .BSIGNED(1'b1),
    .SHIFT(8), .OW(24), .OSIGNED(1'b1), .STAGES(3)
  ) u_leak_mul (
    .clk(clk),
    .a(gl_coef),
    .b(el_coef),
    .y(leak_term)
  );

  // right-hand side, one saturating sum a cycle
  logic [23:0] rhs_sodium;
  logic [23:0] rhs_potassium;
  logic [23:0] rhs_leak;

  always_ff @(posedge clk) begin
    rhs_sodium    <= sat24(wide(capacitive_term) + wide(sodium_term));
    rhs_potassium <= sat24(wide(rhs_sodium) + wide(potassium_term));
    rhs_leak      <= sat24(wide(rhs_potassium) + wide(leak_term));
    rhs           <= sat24(wide(rhs_leak) + 25'(signed'(isyn)));
  end

endmodule
