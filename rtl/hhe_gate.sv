// One gate pipeline of the cell update. It takes V and the old gate value,
// reads the rate table word at V's upper byte, interpolates the steady state
// and the decay factor with V's lower byte, and takes one exponential-Euler
// step. The new value leaves 13 cycles after the inputs, one result a cycle.
module hhe_gate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic [15:0] voltage,
  input  logic [11:0] state,
  output logic        rate_en,
  output logic [7:0]  rate_addr,
  input  logic [63:0] rate_rdata,
  output logic [11:0] next_state
);

  // table request, offset binary address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_en   <= 1'b0;
      rate_addr <= '0;
    end else begin
      rate_en   <= valid;
      rate_addr <= valid ? {~voltage[15], voltage[14:8]} : 8'd0;
    end
  end

  // fraction and old gate wait for the table word
  logic [7:0]  frac_pipe  [4];
  logic [11:0] state_pipe [8];

  always_ff @(posedge clk) begin
    frac_pipe[0]  <= voltage[7:0];
    state_pipe[0] <= state;
    for (int i = 1; i < 4; i++) begin
      frac_pipe[i] <= frac_pipe[i-1];
    end
    for (int i = 1; i < 8; i++) begin
      state_pipe[i] <= state_pipe[i-1];
    end
  end

  // slopes across the millivolt step
  logic [15:0]        inf_low;
  logic [15:0]        decay_low;
  logic signed [16:0] inf_slope;
  logic signed [16:0] decay_slope;
  logic [7:0]         slope_frac;
  logic [15:0]        inf_base   [3];
  logic [15:0]        decay_base [3];

  assign inf_low   = rate_rdata[15:0];
  assign decay_low = rate_rdata[31:16];

  always_ff @(posedge clk) begin
    inf_slope     <= $signed({1'b0, rate_rdata[47:32]}) - $signed({1'b0, inf_low});
    decay_slope   <= $signed({1'b0, rate_rdata[63:48]}) - $signed({1'b0, decay_low});
    slope_frac    <= frac_pipe[3];
    inf_base[0]   <= inf_low;
    decay_base[0] <= decay_low;
    for (int i = 1; i < 3; i++) begin
      inf_base[i]   <= inf_base[i-1];
      decay_base[i] <= decay_base[i-1];
    end
  end

  // interpolation
  logic signed [16:0] inf_step;
  logic signed [16:0] decay_step;

  hhe_mul #(
    .AW(17), .BW(8), .ASIGNED(1'b1), .BSIGNED(1'b0),
    .SHIFT(8), .OW(17), .OSIGNED(1'b1), .STAGES(2)
  ) u_inf_mul (
    .clk(clk),
    .a(inf_slope),
    .b(slope_frac),
    .y(inf_step)
  );

  hhe_mul #(
    .AW(17), .BW(8), .ASIGNED(1'b1), .BSIGNED(1'b0),
    .SHIFT(8), .OW(17), .OSIGNED(1'b1), .STAGES(2)
  ) u_decay_mul (
    .clk(clk),
    .a(decay_slope),
    .b(slope_frac),
    .y(decay_step)
  );

  logic signed [17:0] inf_sum;
  logic signed [17:0] decay_sum;
  logic [15:0]        inf;
  logic [15:0]        decay;

  assign inf_sum   = $signed({2'b00, inf_base[2]}) + 18'(inf_step);
  assign decay_sum = $signed({2'b00, decay_base[2]}) + 18'(decay_step);

  always_ff @(posedge clk) begin
    inf   <= inf_sum[17] ? 16'd0 : (inf_sum[16] ? 16'hFFFF : inf_sum[15:0]);
    decay <= decay_sum[17] ? 16'd0 : (decay_sum[16] ? 16'hFFFF : decay_sum[15:0]);
  end

  // distance to the steady state
  logic signed [16:0] distance;
  logic [15:0]        distance_decay;
  logic [15:0]        inf_hold [4];

  always_ff @(posedge clk) begin
    distance       <= $signed({1'b0, state_pipe[7], 4'b0000}) - $signed({1'b0, inf});
    distance_decay <= decay;
    inf_hold[0]    <= inf;
    for (int i = 1; i < 4; i++) begin
      inf_hold[i] <= inf_hold[i-1];
    end
  end

  logic signed [16:0] relaxation;

  hhe_mul #(
    .AW(17), .BW(16), .ASIGNED(1'b1), .BSIGNED(1'b0),
    .SHIFT(16), .OW(17), .OSIGNED(1'b1), .STAGES(3)
  ) u_step_mul (
    .clk(clk),
    .a(distance),
    .b(distance_decay),
    .y(relaxation)
  );

  // y lies between inf and x << 4, so it is never negative and the rounding
  // to 12 bits needs no sign handling
  logic signed [17:0] y;
  logic [13:0]        rounded;

  assign y       = $signed({2'b00, inf_hold[3]}) + 18'(relaxation);
  assign rounded = 14'((y + 18'sd8) >>> 4);

  always_ff @(posedge clk) begin
    next_state <= (rounded > 14'd4095) ? 12'hFFF : rounded[11:0];
  end

endmodule
