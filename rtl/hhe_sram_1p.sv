// Single-port memory wrapper. The one requesting source of three is selected
// and registered on the free core clock, and the macro is driven from those
// registers through its own clock gate, which opens only in a cycle that
// carries a request. The read data is registered right at the macro's
// outputs, so a read requested in cycle t is on rdata in cycle t+3.
module hhe_sram_1p (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         hold,
  input  logic [2:0]   en,
  input  logic [2:0]   we,
  input  logic [23:0]  addr,
  input  logic [191:0] wdata,
  input  logic [191:0] bm,
  output logic [63:0]  rdata
);

  // source select
  logic        select_write;
  logic [7:0]  select_addr;
  logic [63:0] select_wdata;
  logic [63:0] select_bm;

  always_comb begin
    select_write = |(en & we);
    select_addr  = '0;
    select_wdata = '0;
    select_bm    = '0;
    for (int k = 0; k < 3; k++) begin
      if (en[k]) begin
        select_addr  = select_addr | addr[8*k +: 8];
        select_wdata = select_wdata | wdata[64*k +: 64];
        select_bm    = select_bm | bm[64*k +: 64];
      end
    end
  end

  // request registers
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [7:0]  addr_q;
  logic [63:0] din_q;
  logic [63:0] bm_q;

  always_ff @(posedge clk) begin
    men_q  <= |en;
    wen_q  <= select_write;
    ren_q  <= |en && !select_write;
    addr_q <= select_addr;
    din_q  <= select_wdata;
    bm_q   <= select_bm;
  end

  // macro clock
  logic macro_clk;

  hhe_clock_gate u_cg (
    .clk        (clk),
    .enable     (men_q && !hold),
    .test_enable(scan_en),
    .gclk       (macro_clk)
  );

  // macro
  logic [63:0] dout;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK      (macro_clk),
    .A_MEN      (men_q),
    .A_WEN      (wen_q),
    .A_REN      (ren_q),
    .A_ADDR     (addr_q),
    .A_DIN      (din_q),
    .A_DLY      (1'b1),
    .A_DOUT     (dout),
    .A_BM       (bm_q),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'b0),
    .A_BIST_DIN (64'b0),
    .A_BIST_BM  (64'b0)
  );

  // read data, no logic between the macro and this register
  always_ff @(posedge clk) begin
    rdata <= dout;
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

  // one source per cycle
  assert property (@(posedge clk) disable iff (armed !== 1'b1 || hold !== 1'b0) $onehot0(en))
    else $error("hhe_sram_1p %m: more than one source requests in one cycle (en %b)", en);

endmodule
