// Two-port memory wrapper. Each port selects its one requesting source of
// three, registers it on the free core clock and drives its side of the macro
// through a clock gate of its own, which opens only in a cycle that carries a
// request. Read data is registered right at the macro's outputs, so a read
// requested in cycle t is on the port's rdata in cycle t+3.
module hhe_sram_2p (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        hold,
  input  logic [2:0]  a_en,
  input  logic [2:0]  a_we,
  input  logic [23:0] a_addr,
  input  logic [95:0] a_wdata,
  input  logic [95:0] a_bm,
  output logic [31:0] a_rdata,
  input  logic [2:0]  b_en,
  input  logic [2:0]  b_we,
  input  logic [23:0] b_addr,
  input  logic [95:0] b_wdata,
  input  logic [95:0] b_bm,
  output logic [31:0] b_rdata
);

  // source select
  logic        a_select_write;
  logic [7:0]  a_select_addr;
  logic [31:0] a_select_wdata;
  logic [31:0] a_select_bm;
  logic        b_select_write;
  logic [7:0]  b_select_addr;
  logic [31:0] b_select_wdata;
  logic [31:0] b_select_bm;

  always_comb begin
    a_select_write = |(a_en & a_we);
    a_select_addr  = '0;
    a_select_wdata = '0;
    a_select_bm    = '0;
    for (int k = 0; k < 3; k++) begin
      if (a_en[k]) begin
        a_select_addr  = a_select_addr | a_addr[8*k +: 8];
        a_select_wdata = a_select_wdata | a_wdata[32*k +: 32];
        a_select_bm    = a_select_bm | a_bm[32*k +: 32];
      end
    end
  end

  always_comb begin
    b_select_write = |(b_en & b_we);
    b_select_addr  = '0;
    b_select_wdata = '0;
    b_select_bm    = '0;
    for (int k = 0; k < 3; k++) begin
      if (b_en[k]) begin
        b_select_addr  = b_select_addr | b_addr[8*k +: 8];
        b_select_wdata = b_select_wdata | b_wdata[32*k +: 32];
        b_select_bm    = b_select_bm | b_bm[32*k +: 32];
      end
    end
  end

  // request registers
  logic        a_men_q;
  logic        a_wen_q;
  logic        a_ren_q;
  logic [7:0]  a_addr_q;
  logic [31:0] a_din_q;
  logic [31:0] a_bm_q;
  logic        b_men_q;
  logic        b_wen_q;
  logic        b_ren_q;
  logic [7:0]  b_addr_q;
  logic [31:0] b_din_q;
  logic [31:0] b_bm_q;

  always_ff @(posedge clk) begin
    a_men_q  <= |a_en;
    a_wen_q  <= a_select_write;
    a_ren_q  <= |a_en && !a_select_write;
    a_addr_q <= a_select_addr;
    a_din_q  <= a_select_wdata;
    a_bm_q   <= a_select_bm;
    b_men_q  <= |b_en;
    b_wen_q  <= b_select_write;
    b_ren_q  <= |b_en && !b_select_write;
    b_addr_q <= b_select_addr;
    b_din_q  <= b_select_wdata;
    b_bm_q   <= b_select_bm;
  end

  // macro clocks
  logic a_clk;
  logic b_clk;

  hhe_clock_gate u_cg_a (
    .clk        (clk),
    .enable     (a_men_q && !hold),
    .test_enable(scan_en),
    .gclk       (a_clk)
  );

  hhe_clock_gate u_cg_b (
    .clk        (clk),
    .enable     (b_men_q && !hold),
    .test_enable(scan_en),
    .gclk       (b_clk)
  );

  // macro
  logic [31:0] a_dout;
  logic [31:0] b_dout;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK      (a_clk),
    .A_MEN      (a_men_q),
    .A_WEN      (a_wen_q),
    .A_REN      (a_ren_q),
    .A_ADDR     (a_addr_q),
    .A_DIN      (a_din_q),
    .A_DLY      (1'b1),
    .A_DOUT     (a_dout),
    .A_BM       (a_bm_q),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'b0),
    .A_BIST_DIN (32'b0),
    .A_BIST_BM  (32'b0),
    .B_CLK      (b_clk),
    .B_MEN      (b_men_q),
    .B_WEN      (b_wen_q),
    .B_REN      (b_ren_q),
    .B_ADDR     (b_addr_q),
    .B_DIN      (b_din_q),
    .B_DLY      (1'b1),
    .B_DOUT     (b_dout),
    .B_BM       (b_bm_q),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(8'b0),
    .B_BIST_DIN (32'b0),
    .B_BIST_BM  (32'b0)
  );

  // read data, no logic between the macro and these registers
  always_ff @(posedge clk) begin
    a_rdata <= a_dout;
    b_rdata <= b_dout;
  end

  // checks
  // They judge nothing until the macro clock has been held at two clock
  // edges in a row, and are off while it is held. A random start can hold
  // the clock for one edge without a clear, but hold only stays for a second
  // edge once the core clears have asserted. Both registers start at 0 in
  // every simulation, since the initial statement runs after the start
  // values are drawn, and have no load in the logic, so synthesis leaves no
  // cell for them.
  logic held;
  logic armed;

  initial begin
    held  = 1'b0;
    armed = 1'b0;
  end

  always @(posedge clk) begin
    held <= hold === 1'b1;
    if (held && hold === 1'b1) armed <= 1'b1;
  end

  // one source per port and cycle
  assert property (@(posedge clk) disable iff (armed !== 1'b1 || hold !== 1'b0) $onehot0(a_en))
    else $error("hhe_sram_2p %m: more than one source requests port A (en %b)", a_en);

  assert property (@(posedge clk) disable iff (armed !== 1'b1 || hold !== 1'b0) $onehot0(b_en))
    else $error("hhe_sram_2p %m: more than one source requests port B (en %b)", b_en);

  // The macro has no collision handling, so a read on one port and a write
  // on the other to one address in the same cycle gives undefined data.
  assert property (@(posedge clk) disable iff (armed !== 1'b1 || hold !== 1'b0)
      !(a_ren_q && b_wen_q && a_addr_q == b_addr_q))
    else $error("hhe_sram_2p %m: port A reads and port B writes address %0d in one cycle", a_addr_q);

  assert property (@(posedge clk) disable iff (armed !== 1'b1 || hold !== 1'b0)
      !(a_wen_q && b_men_q && a_addr_q == b_addr_q))
    else $error("hhe_sram_2p %m: port A writes and port B accesses address %0d in one cycle", a_addr_q);

endmodule
