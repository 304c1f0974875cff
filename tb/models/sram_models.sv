// Kit SRAM macros: the kit's behavioural core with pin checks at every port.

// verilator lint_off DECLFILENAME
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off MULTIDRIVEN

// Pin checks of one macro port at its clock edges and at every core clock
// edge. Edge n reads the values of cycle n, as the macro does. The core
// clock, the hhe_mem_check_pkg::hold and the arming come from hhe_mem_check_pkg.
module hhe_mem_check_port #(
  parameter int DW = 64,
  parameter bit READS = 1'b1
) (
  input  logic          CLK,
  input  logic          MEN,
  input  logic          WEN,
  input  logic          REN,
  input  logic [7:0]    ADDR,
  input  logic [DW-1:0] DIN,
  input  logic          DLY,
  input  logic [DW-1:0] BM,
  input  logic          BIST_CLK,
  input  logic          BIST_EN,
  input  logic          BIST_MEN,
  input  logic          BIST_WEN,
  input  logic          BIST_REN,
  // the other port of a two-port macro, and this one's last access for it
  input  time           other_time,
  input  logic          other_write,
  input  logic [7:0]    other_addr,
  output time           access_time,
  output logic          access_write,
  output logic [7:0]    access_addr
);

  int     id;
  longint pulses = 0;
  longint owed = 0;
  logic   due;
  logic   bad_pins;

  initial begin
    id = hhe_mem_check_pkg::add_port($sformatf("%m"));
    access_time = '1;
    access_write = 1'b0;
    access_addr = '0;
  end

  // clock rises
  always @(posedge CLK) begin
    if (hhe_mem_check_pkg::armed) begin
      pulses = pulses + 1;
      hhe_mem_check_pkg::accesses[id]++;
      if (!(hhe_mem_check_pkg::scan_en || (MEN && !hhe_mem_check_pkg::hold))) begin
        $error("hhe_mem_check %m: clock rose in a cycle with MEN %b, hold %b, scan_en %b",
                 MEN, hhe_mem_check_pkg::hold, hhe_mem_check_pkg::scan_en);
      end
      if (!DLY || BIST_CLK || BIST_EN || BIST_MEN || BIST_WEN || BIST_REN) begin
        $error("hhe_mem_check %m: DLY %b, BIST CLK EN MEN WEN REN %b, expected 1 and 00000",
               DLY, {BIST_CLK, BIST_EN, BIST_MEN, BIST_WEN, BIST_REN});
      end
      if (MEN) begin
        if (WEN) begin
          hhe_mem_check_pkg::writes[id]++;
        end
        if (other_time == $time && (WEN || other_write) && other_addr == ADDR) begin
          $error("hhe_mem_check %m: both ports of the macro access address %0d at one edge, this one %s",
                 ADDR, WEN ? "writing" : "reading");
        end
        access_time = $time;
        access_write = WEN;
        access_addr = ADDR;
      end
    end
  end

  // request pins and missing rises, in the middle of every core cycle
  always @(hhe_mem_check_pkg::core_edge) begin
    if (hhe_mem_check_pkg::armed) begin
      due = hhe_mem_check_pkg::scan_en || (MEN && !hhe_mem_check_pkg::hold);
      owed = owed + longint'(due);
      bad_pins = (WEN && REN) || (MEN != (WEN || REN)) || (!READS && REN)
                 || (!MEN && (ADDR != '0 || DIN != '0 || BM != '0));
      if (bad_pins) begin
        $error("hhe_mem_check %m: MEN %b WEN %b REN %b ADDR %h DIN %h BM %h: expected 000 with all zero, 110%s",
               MEN, WEN, REN, ADDR, DIN, BM, READS ? " or 101" : "");
      end
      if (owed - pulses > longint'(due)) begin
        $error("hhe_mem_check %m: %0d clock rises for %0d cycles with a request outside the hold", pulses, owed);
      end
      if (MEN && hhe_mem_check_pkg::hold) begin
        hhe_mem_check_pkg::held_requests[id]++;
      end
    end
  end

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output wire  [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(64),
    .P_ADDR_WIDTH(8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK      (A_CLK),
    .A_MEN      (A_MEN),
    .A_WEN      (A_WEN),
    .A_REN      (A_REN),
    .A_ADDR     (A_ADDR),
    .A_DLY      (A_DLY),
    .A_DIN      (A_DIN),
    .A_DOUT     (A_DOUT),
    .A_BM       (A_BM),
    .A_BIST_CLK (A_BIST_CLK),
    .A_BIST_EN  (A_BIST_EN),
    .A_BIST_MEN (A_BIST_MEN),
    .A_BIST_WEN (A_BIST_WEN),
    .A_BIST_REN (A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN (A_BIST_DIN),
    .A_BIST_BM  (A_BIST_BM)
  );

  time        a_time;
  logic       a_write;
  logic [7:0] a_addr;

  hhe_mem_check_port #(.DW(64), .READS(1'b1)) u_a (
    .CLK(A_CLK), .MEN(A_MEN), .WEN(A_WEN), .REN(A_REN), .ADDR(A_ADDR), .DIN(A_DIN), .DLY(A_DLY), .BM(A_BM),
    .BIST_CLK(A_BIST_CLK), .BIST_EN(A_BIST_EN), .BIST_MEN(A_BIST_MEN), .BIST_WEN(A_BIST_WEN),
    .BIST_REN(A_BIST_REN),
    .other_time('1), .other_write(1'b0), .other_addr(8'd0),
    .access_time(a_time), .access_write(a_write), .access_addr(a_addr)
  );

endmodule

// Port B only writes, and the ports never access one address at one edge
// with either of them writing, because the macro has no collision handling.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output wire  [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output wire  [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(8)
  ) i_SRAM_2P_behavioral_bm_bist (
    .A_CLK      (A_CLK),
    .A_MEN      (A_MEN),
    .A_WEN      (A_WEN),
    .A_REN      (A_REN),
    .A_ADDR     (A_ADDR),
    .A_DLY      (A_DLY),
    .A_DIN      (A_DIN),
    .A_DOUT     (A_DOUT),
    .A_BM       (A_BM),
    .A_BIST_CLK (A_BIST_CLK),
    .A_BIST_EN  (A_BIST_EN),
    .A_BIST_MEN (A_BIST_MEN),
    .A_BIST_WEN (A_BIST_WEN),
    .A_BIST_REN (A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN (A_BIST_DIN),
    .A_BIST_BM  (A_BIST_BM),
    .B_CLK      (B_CLK),
    .B_MEN      (B_MEN),
    .B_WEN      (B_WEN),
    .B_REN      (B_REN),
    .B_ADDR     (B_ADDR),
    .B_DLY      (B_DLY),
    .B_DIN      (B_DIN),
    .B_DOUT     (B_DOUT),
    .B_BM       (B_BM),
    .B_BIST_CLK (B_BIST_CLK),
    .B_BIST_EN  (B_BIST_EN),
    .B_BIST_MEN (B_BIST_MEN),
    .B_BIST_WEN (B_BIST_WEN),
    .B_BIST_REN (B_BIST_REN),
    .B_BIST_ADDR(B_BIST_ADDR),
    .B_BIST_DIN (B_BIST_DIN),
    .B_BIST_BM  (B_BIST_BM)
  );

  time        a_time;
  logic       a_write;
  logic [7:0] a_addr;
  time        b_time;
  logic       b_write;
  logic [7:0] b_addr;

  hhe_mem_check_port #(.DW(32), .READS(1'b1)) u_a (
    .CLK(A_CLK), .MEN(A_MEN), .WEN(A_WEN), .REN(A_REN), .ADDR(A_ADDR), .DIN(A_DIN), .DLY(A_DLY), .BM(A_BM),
    .BIST_CLK(A_BIST_CLK), .BIST_EN(A_BIST_EN), .BIST_MEN(A_BIST_MEN), .BIST_WEN(A_BIST_WEN),
    .BIST_REN(A_BIST_REN),
    .other_time(b_time), .other_write(b_write), .other_addr(b_addr),
    .access_time(a_time), .access_write(a_write), .access_addr(a_addr)
  );

  hhe_mem_check_port #(.DW(32), .READS(1'b0)) u_b (
    .CLK(B_CLK), .MEN(B_MEN), .WEN(B_WEN), .REN(B_REN), .ADDR(B_ADDR), .DIN(B_DIN), .DLY(B_DLY), .BM(B_BM),
    .BIST_CLK(B_BIST_CLK), .BIST_EN(B_BIST_EN), .BIST_MEN(B_BIST_MEN), .BIST_WEN(B_BIST_WEN),
    .BIST_REN(B_BIST_REN),
    .other_time(a_time), .other_write(a_write), .other_addr(a_addr),
    .access_time(b_time), .access_write(b_write), .access_addr(b_addr)
  );

endmodule

// verilator lint_on MULTIDRIVEN
// verilator lint_on UNUSEDSIGNAL
// verilator lint_on DECLFILENAME
