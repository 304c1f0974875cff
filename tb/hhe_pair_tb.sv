// Self-checking testbench of hhe_pair, driven by generated command files
`timescale 1ns/1ps
// verilator lint_off ZERODLY

package hhe_pair_tb_types;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int TXN_WRITE = 0;
  localparam int TXN_READ  = 1;
  localparam int TXN_PAIR  = 2;

  typedef struct {
    int          kind;
    logic [15:0] addr;
    logic [15:0] read_addr;
    logic [31:0] data;
    logic [3:0]  strb;
    logic [31:0] expect_data;
    logic [31:0] alt_data;
    logic [31:0] mask;
    logic [1:0]  resp;
    bit          either;
    bit          drop;
    bit          use_alt;
    bit          alt_if_error;
    bit          track;
    bit          poll;
    bit          step_read;
    int          w_delay;
    int          aw_delay;
    int          lead;
    bit          read_first;
    int          line;
  } txn_t;

endpackage

// One AXI4-Lite master with its own queue and monitor. It checks every response
// itself and keeps the length of the steps it reads.
module hhe_pair_tb_bus #(
  parameter string NAME = "s0"
) (
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  input  logic        judging,
  input  int          section,
  input  longint      core_edges,
  input  longint      fabric_edges,
  output logic [15:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [15:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);
  import hhe_pair_tb_types::*;

  localparam int TIMEOUT = 1500;
  localparam int STEP_LIMIT = 1250;
  localparam realtime DRIVE_NS = 1.0;

  txn_t        queue [$];
  bit          busy;
  int          errors;
  logic [31:0] poll_data;
  longint      poll_handshake_cycle;
  longint      poll_response_cycle;
  logic [1:0]  tracked_resp;
  bit          read_outstanding;
  bit          write_outstanding;
  int          ready_delay_max;
  logic [31:0] lfsr;
  longint      step_length;
  longint      step_cycles_max;
  int          steps_measured;

  function automatic void mismatch(input string text);
    errors = errors + 1;
    if (errors <= 100) begin
      $display("MISMATCH [%0t %s section %0d fabric edge %0d] %s", $realtime, NAME, section, fabric_edges, text);
    end
  endfunction

  function automatic string describe(input txn_t t);
    if (t.kind == TXN_WRITE) begin
      return $sformatf("write %h data %h strb %h (cmd %0d)", t.addr, t.data, t.strb, t.line);
    end
    if (t.kind == TXN_READ) begin
      return $sformatf("read %h (cmd %0d)", t.addr, t.line);
    end
    return $sformatf("write %h with read %h (cmd %0d)", t.addr, t.read_addr, t.line);
  endfunction

  function automatic int ready_wait();
    if (ready_delay_max == 0) begin
      return 0;
    end
    lfsr = lfsr ^ (lfsr << 13);
    lfsr = lfsr ^ (lfsr >> 17);
    lfsr = lfsr ^ (lfsr << 5);
    return lfsr % (ready_delay_max + 1);
  endfunction

  function automatic void idle_outputs();
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
    awaddr = '0;
    wdata = '0;
    wstrb = '0;
    araddr = '0;
  endfunction

  function automatic void note_step_cycles(input logic [31:0] value, input logic [1:0] resp);
    if (resp !== OKAY || $isunknown(value)) begin
      mismatch($sformatf("STEP_CYCLES read gave %h with response %b", value, resp));
      return;
    end
    if (value[31:16] != 16'h0 || value == 32'h0 || value > STEP_LIMIT) begin
      mismatch($sformatf("STEP_CYCLES is %0d, expected 1 to %0d", value, STEP_LIMIT));
    end
    step_length = longint'(value);
    steps_measured = steps_measured + 1;
    if (longint'(value) > step_cycles_max) begin
      step_cycles_max = longint'(value);
    end
  endfunction

  task automatic check(input txn_t t, input logic [1:0] resp, input bit is_read, input logic [31:0] value);
    logic [31:0] other;
    if (t.drop) begin
      mismatch($sformatf("%s: response %b, expected the fabric reset to drop it", describe(t), resp));
      return;
    end
    if (!(resp === t.resp || (t.either && (resp === OKAY || resp === SLVERR)))) begin
      mismatch($sformatf("%s: response %b, expected %b%s", describe(t), resp, t.resp,
                         t.either ? " or SLVERR" : ""));
    end
    if (!is_read) begin
      return;
    end
    if (resp !== OKAY) begin
      if (value !== 32'h0) begin
        mismatch($sformatf("%s: response %b with data %h, expected zero", describe(t), resp, value));
      end
      return;
    end
    if (t.use_alt || (t.alt_if_error && tracked_resp !== OKAY)) begin
      other = t.alt_data;
    end else begin
      other = t.expect_data;
    end
    if (((value ^ t.expect_data) & t.mask) !== 32'h0 && ((value ^ other) & t.mask) !== 32'h0) begin
      if (other !== t.expect_data) begin
        mismatch($sformatf("%s: data %h, expected %h or %h (mask %h)", describe(t), value, t.expect_data,
                           other, t.mask));
      end else begin
        mismatch($sformatf("%s: data %h, expected %h (mask %h)", describe(t), value, t.expect_data, t.mask));
      end
    end
  endtask

  // A fabric reset drops the transaction in flight.
  function automatic bit dropped(input txn_t t);
    if (rst_fabric_n !== 1'b0) begin
      return 1'b0;
    end
    idle_outputs();
    read_outstanding = 1'b0;
    write_outstanding = 1'b0;
    if (!t.drop) begin
      mismatch($sformatf("%s dropped by the fabric reset", describe(t)));
    end
    return 1'b1;
  endfunction

  task automatic run_write(input txn_t t);
    bit aw_done;
    bit w_done;
    int waited;
    int delay;
    awaddr = t.addr;
    wdata = t.data;
    wstrb = t.strb;
    awvalid = (t.aw_delay == 0);
    wvalid = (t.w_delay == 0);
    aw_done = 1'b0;
    w_done = 1'b0;
    waited = 0;
    while (!(aw_done && w_done)) begin
      @(posedge clk_fabric);
      if (dropped(t)) begin
        return;
      end
      if (awvalid && awready === 1'b1) begin
        aw_done = 1'b1;
      end
      if (wvalid && wready === 1'b1) begin
        w_done = 1'b1;
      end
      if (aw_done != w_done && awvalid && wvalid) begin
        mismatch($sformatf("%s: awready %b and wready %b differ with both valids high", describe(t), awready,
                           wready));
      end
      waited = waited + 1;
      if (waited > TIMEOUT) begin
        mismatch($sformatf("%s: no handshake in %0d fabric cycles", describe(t), TIMEOUT));
        idle_outputs();
        return;
      end
      #(DRIVE_NS);
      awvalid = !aw_done && (waited >= t.aw_delay);
      wvalid = !w_done && (waited >= t.w_delay);
    end
    write_outstanding = 1'b1;
    delay = ready_wait();
    bready = (delay == 0);
    waited = 0;
    forever begin
      @(posedge clk_fabric);
      if (dropped(t)) begin
        return;
      end
      if (bvalid === 1'b1 && bready) begin
        if (t.track) begin
          tracked_resp = bresp;
        end
        check(t, bresp, 1'b0, '0);
        #(DRIVE_NS);
        write_outstanding = 1'b0;
        bready = 1'b0;
        return;
      end
      waited = waited + 1;
      if (waited > TIMEOUT) begin
        mismatch($sformatf("%s: no response in %0d fabric cycles", describe(t), TIMEOUT));
        write_outstanding = 1'b0;
        idle_outputs();
        return;
      end
      #(DRIVE_NS);
      if (delay > 0) begin
        delay = delay - 1;
      end
      bready = (delay == 0);
    end
  endtask

  task automatic run_read(input txn_t t);
    int waited;
    int delay;
    araddr = t.addr;
    arvalid = 1'b1;
    waited = 0;
    forever begin
      @(posedge clk_fabric);
      if (dropped(t)) begin
        return;
      end
      if (arready === 1'b1) begin
        break;
      end
      waited = waited + 1;
      if (waited > TIMEOUT) begin
        mismatch($sformatf("%s: no handshake in %0d fabric cycles", describe(t), TIMEOUT));
        idle_outputs();
        return;
      end
    end
    poll_handshake_cycle = core_edges;
    read_outstanding = 1'b1;
    #(DRIVE_NS);
    arvalid = 1'b0;
    delay = ready_wait();
    rready = (delay == 0);
    waited = 0;
    forever begin
      @(posedge clk_fabric);
      if (dropped(t)) begin
        return;
      end
      if (rvalid === 1'b1 && rready) begin
        poll_data = rdata;
        poll_response_cycle = core_edges;
        if (t.step_read) begin
          note_step_cycles(rdata, rresp);
        end
        if (!t.poll) begin
          check(t, rresp, 1'b1, rdata);
        end else if (rresp !== OKAY) begin
          mismatch($sformatf("%s: response %b while polling", describe(t), rresp));
        end
        #(DRIVE_NS);
        read_outstanding = 1'b0;
        rready = 1'b0;
        return;
      end
      waited = waited + 1;
      if (waited > TIMEOUT) begin
        mismatch($sformatf("%s: no response in %0d fabric cycles", describe(t), TIMEOUT));
        read_outstanding = 1'b0;
        idle_outputs();
        return;
      end
      #(DRIVE_NS);
      if (delay > 0) begin
        delay = delay - 1;
      end
      rready = (delay == 0);
    end
  endtask

  // A write and a read presented together or t.lead fabric cycles apart. The one
  // presented first is taken first (the write when they arrive together), and the
  // other only after the first one's response.
  task automatic run_pair(input txn_t t);
    bit write_taken;
    bit read_taken;
    bit b_done;
    bit r_done;
    bit read_goes_first;
    longint write_edge;
    longint read_edge;
    longint b_edge;
    longint r_edge;
    int waited;
    read_goes_first = t.read_first && t.lead > 0;
    awaddr = t.addr;
    wdata = t.data;
    wstrb = t.strb;
    araddr = t.read_addr;
    awvalid = !read_goes_first;
    wvalid = !read_goes_first;
    arvalid = read_goes_first || t.lead == 0;
    bready = 1'b1;
    rready = 1'b1;
    write_taken = 1'b0;
    read_taken = 1'b0;
    b_done = 1'b0;
    r_done = 1'b0;
    write_edge = 0;
    read_edge = 0;
    b_edge = 0;
    r_edge = 0;
    waited = 0;
    while (!(b_done && r_done)) begin
      @(posedge clk_fabric);
      if (dropped(t)) begin
        return;
      end
      if (!write_taken && awvalid && awready === 1'b1 && wready === 1'b1) begin
        write_taken = 1'b1;
        write_edge = fabric_edges;
        write_outstanding = 1'b1;
      end
      if (!read_taken && arvalid && arready === 1'b1) begin
        read_taken = 1'b1;
        read_edge = fabric_edges;
        read_outstanding = 1'b1;
      end
      if (write_taken && !b_done && bvalid === 1'b1) begin
        b_done = 1'b1;
        b_edge = fabric_edges;
        check(t, bresp, 1'b0, '0);
      end
      if (read_taken && !r_done && rvalid === 1'b1) begin
        r_done = 1'b1;
        r_edge = fabric_edges;
        check(t, rresp, 1'b1, rdata);
      end
      waited = waited + 1;
      if (waited > 2 * TIMEOUT) begin
        mismatch($sformatf("%s: incomplete after %0d fabric cycles", describe(t), 2 * TIMEOUT));
        idle_outputs();
        return;
      end
      #(DRIVE_NS);
      if (b_done) begin
        write_outstanding = 1'b0;
      end
      if (r_done) begin
        read_outstanding = 1'b0;
      end
      if (write_taken) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
      end else if (waited >= t.lead) begin
        awvalid = 1'b1;
        wvalid = 1'b1;
      end
      if (read_taken) begin
        arvalid = 1'b0;
      end else if (waited >= t.lead) begin
        arvalid = 1'b1;
      end
      if (b_done) begin
        bready = 1'b0;
      end
      if (r_done) begin
        rready = 1'b0;
      end
    end
    if (read_goes_first) begin
      if (write_edge <= r_edge) begin
        mismatch($sformatf("%s: write taken at fabric edge %0d, before the read presented %0d cycles earlier was answered at %0d",
                           describe(t), write_edge, t.lead, r_edge));
      end
    end else if (read_edge <= b_edge) begin
      mismatch($sformatf("%s: read taken at fabric edge %0d, before the write answered at %0d", describe(t),
                         read_edge, b_edge));
    end
  endtask

  initial begin
    txn_t t;
    errors = 0;
    busy = 1'b0;
    poll_data = '0;
    poll_handshake_cycle = 0;
    poll_response_cycle = 0;
    tracked_resp = OKAY;
    read_outstanding = 1'b0;
    write_outstanding = 1'b0;
    ready_delay_max = 0;
    lfsr = (NAME == "s0") ? 32'h2545F491 : 32'h9E3779B9;
    step_length = 0;
    step_cycles_max = -1;
    steps_measured = 0;
    idle_outputs();
    forever begin
      @(posedge clk_fabric);
      if (queue.size() != 0) begin
        t = queue.pop_front();
        busy = 1'b1;
        #(DRIVE_NS);
        case (t.kind)
          TXN_WRITE: run_write(t);
          TXN_READ:  run_read(t);
          default:   run_pair(t);
        endcase
        idle_outputs();
        busy = 1'b0;
      end
    end
  end

  // monitor
  bit     fabric_reset_seen;
  bit     port_taken;
  longint port_taken_edge;
  bit     guard_on;
  longint guard_start;
  longint guard_end;
  longint reference_edge;
  bit     reopen_armed;
  longint reopen_deadline;

  initial begin
    fabric_reset_seen = 1'b0;
    port_taken = 1'b0;
    port_taken_edge = 0;
    guard_on = 1'b0;
    guard_start = 0;
    guard_end = 0;
    reference_edge = 0;
    reopen_armed = 1'b0;
    reopen_deadline = 0;
  end

  always @(posedge clk_fabric) begin
    if (judging) begin
      if ($isunknown({awready, wready, arready, bvalid, rvalid})) begin
        mismatch($sformatf("bus control output unknown: awready %b wready %b arready %b bvalid %b rvalid %b",
                           awready, wready, arready, bvalid, rvalid));
      end
      if (fabric_reset_seen && (awready || wready || arready || bvalid || rvalid)) begin
        mismatch($sformatf("bus output active in fabric reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                           awready, wready, arready, bvalid, rvalid));
      end
      if (!fabric_reset_seen && rvalid === 1'b1 && !read_outstanding) begin
        mismatch($sformatf("read response with no read outstanding: data %h resp %b", rdata, rresp));
      end
      if (!fabric_reset_seen && bvalid === 1'b1 && !write_outstanding) begin
        mismatch($sformatf("write response with no write outstanding: resp %b", bresp));
      end
      if (!fabric_reset_seen && port_taken && (awready === 1'b1 || wready === 1'b1 || arready === 1'b1)) begin
        mismatch($sformatf("ready before the response of the transaction taken at fabric edge %0d: awready %b wready %b arready %b",
                           port_taken_edge, awready, wready, arready));
      end
      if (reopen_armed && ((awvalid && awready) || (arvalid && arready))) begin
        reopen_armed = 1'b0;
      end else if (reopen_armed && fabric_edges >= reopen_deadline) begin
        mismatch($sformatf("port still closed %0d fabric cycles after the reset ended, with a request waiting",
                           reopen_deadline - reference_edge));
        reopen_armed = 1'b0;
      end
      if (guard_on && fabric_edges >= guard_start && fabric_edges <= guard_end && (awready || wready || arready)) begin
        mismatch($sformatf("port open after the core reset was captured (fabric edge %0d, reference %0d): awready %b wready %b arready %b",
                           fabric_edges, reference_edge, awready, wready, arready));
      end
    end
    fabric_reset_seen = (rst_fabric_n === 1'b0);

    // One transaction at a time: from a handshake until its response is taken,
    // no ready may rise.
    if (rst_fabric_n !== 1'b1) begin
      port_taken = 1'b0;
    end else begin
      if ((bvalid === 1'b1 && bready) || (rvalid === 1'b1 && rready)) begin
        port_taken = 1'b0;
      end
      if ((arvalid && arready === 1'b1) || (awvalid && awready === 1'b1)) begin
        port_taken = 1'b1;
        port_taken_edge = fabric_edges;
      end
    end
  end

endmodule

module hhe_pair_tb;
  import hhe_pair_tb_types::*;

  // command set, the same numbers as in tests/gen_cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WAIT = 8'h01;
  localparam logic [7:0] OP_WAIT_STEP = 8'h02;
  localparam logic [7:0] OP_WAIT_REL = 8'h03;
  localparam logic [7:0] OP_WAIT_DONE = 8'h04;
  localparam logic [7:0] OP_STROBE = 8'h05;
  localparam logic [7:0] OP_RING = 8'h06;
  localparam logic [7:0] OP_FILL = 8'h07;
  localparam logic [7:0] OP_WRITE = 8'h08;
  localparam logic [7:0] OP_READ = 8'h09;
  localparam logic [7:0] OP_SYNC = 8'h0A;
  localparam logic [7:0] OP_WBLK = 8'h0B;
  localparam logic [7:0] OP_RBLK = 8'h0C;
  localparam logic [7:0] OP_MASK = 8'h0D;
  localparam logic [7:0] OP_SPIKE = 8'h0E;
  localparam logic [7:0] OP_SPIKE_SYNC = 8'h0F;
  localparam logic [7:0] OP_SPIKE_FLUSH = 8'h10;
  localparam logic [7:0] OP_PIN = 8'h11;
  localparam logic [7:0] OP_MODE = 8'h12;
  localparam logic [7:0] OP_GUARD = 8'h13;
  localparam logic [7:0] OP_READY_DELAY = 8'h14;
  localparam logic [7:0] OP_PAIR = 8'h15;
  localparam logic [7:0] OP_WATCHDOG = 8'h16;
  localparam logic [7:0] OP_SECTION = 8'h18;
  localparam logic [7:0] OP_STEP_READ = 8'h19;
  localparam logic [7:0] OP_PORT = 8'h1A;

  localparam int MODE_STRICT = 0;
  localparam int MODE_QUIET  = 1;
  localparam int MODE_IGNORE = 2;
  localparam int MODE_CLEAR  = 3;

  localparam int CMD_DEPTH = 65536;
  localparam int DATA_DEPTH = 65536;
  localparam int TABLE_DEPTH = 1536;
  localparam int RING_LATENCY = 6;
  localparam int MEM_PORTS = 24;
  localparam realtime DRIVE_NS = 1.0;

  // ports
  logic        clk_core;
  logic        clk_fabric;
  logic        rst_core_n;
  logic        rst_fabric_n;
  logic [39:0] ring_in_data;
  logic        ring_in_valid;
  logic        ring_in_step;
  wire  [39:0] ring_out_data;
  wire         ring_out_valid;
  wire         ring_out_step;
  wire  [15:0] s0_axi_awaddr;
  wire         s0_axi_awvalid;
  wire         s0_axi_awready;
  wire  [31:0] s0_axi_wdata;
  wire  [3:0]  s0_axi_wstrb;
  wire         s0_axi_wvalid;
  wire         s0_axi_wready;
  wire  [1:0]  s0_axi_bresp;
  wire         s0_axi_bvalid;
  wire         s0_axi_bready;
  wire  [15:0] s0_axi_araddr;
  wire         s0_axi_arvalid;
  wire         s0_axi_arready;
  wire  [31:0] s0_axi_rdata;
  wire  [1:0]  s0_axi_rresp;
  wire         s0_axi_rvalid;
  wire         s0_axi_rready;
  wire  [15:0] s1_axi_awaddr;
  wire         s1_axi_awvalid;
  wire         s1_axi_awready;
  wire  [31:0] s1_axi_wdata;
  wire  [3:0]  s1_axi_wstrb;
  wire         s1_axi_wvalid;
  wire         s1_axi_wready;
  wire  [1:0]  s1_axi_bresp;
  wire         s1_axi_bvalid;
  wire         s1_axi_bready;
  wire  [15:0] s1_axi_araddr;
  wire         s1_axi_arvalid;
  wire         s1_axi_arready;
  wire  [31:0] s1_axi_rdata;
  wire  [1:0]  s1_axi_rresp;
  wire         s1_axi_rvalid;
  wire         s1_axi_rready;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  hhe_pair dut (
    .clk_core       (clk_core),
    .clk_fabric     (clk_fabric),
    .rst_core_n     (rst_core_n),
    .rst_fabric_n   (rst_fabric_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_step   (ring_in_step),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_step  (ring_out_step),
    .s0_axi_awaddr  (s0_axi_awaddr),
    .s0_axi_awvalid (s0_axi_awvalid),
    .s0_axi_awready (s0_axi_awready),
    .s0_axi_wdata   (s0_axi_wdata),
    .s0_axi_wstrb   (s0_axi_wstrb),
    .s0_axi_wvalid  (s0_axi_wvalid),
    .s0_axi_wready  (s0_axi_wready),
    .s0_axi_bresp   (s0_axi_bresp),
    .s0_axi_bvalid  (s0_axi_bvalid),
    .s0_axi_bready  (s0_axi_bready),
    .s0_axi_araddr  (s0_axi_araddr),
    .s0_axi_arvalid (s0_axi_arvalid),
    .s0_axi_arready (s0_axi_arready),
    .s0_axi_rdata   (s0_axi_rdata),
    .s0_axi_rresp   (s0_axi_rresp),
    .s0_axi_rvalid  (s0_axi_rvalid),
    .s0_axi_rready  (s0_axi_rready),
    .s1_axi_awaddr  (s1_axi_awaddr),
    .s1_axi_awvalid (s1_axi_awvalid),
    .s1_axi_awready (s1_axi_awready),
    .s1_axi_wdata   (s1_axi_wdata),
    .s1_axi_wstrb   (s1_axi_wstrb),
    .s1_axi_wvalid  (s1_axi_wvalid),
    .s1_axi_wready  (s1_axi_wready),
    .s1_axi_bresp   (s1_axi_bresp),
    .s1_axi_bvalid  (s1_axi_bvalid),
    .s1_axi_bready  (s1_axi_bready),
    .s1_axi_araddr  (s1_axi_araddr),
    .s1_axi_arvalid (s1_axi_arvalid),
    .s1_axi_arready (s1_axi_arready),
    .s1_axi_rdata   (s1_axi_rdata),
    .s1_axi_rresp   (s1_axi_rresp),
    .s1_axi_rvalid  (s1_axi_rvalid),
    .s1_axi_rready  (s1_axi_rready),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Memory macro pins: the SRAM models check every port of both engines, and
  // this model of the reset sequencing gives them the hold of the macro
  // clocks from the pins, through hhe_mem_check_pkg.
  hhe_mem_check_ref u_mem_check_ref (
    .clk_core  (clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .scan_en   (scan_en)
  );

  // run state
  string   test_name;
  int      errors;
  int      section;
  int      cmd_index;
  bit      judging;
  int      port;
  longint  watchdog_limit;
  longint  step_origin;
  logic [31:0] read_mask;
  logic [95:0] commands [CMD_DEPTH];
  logic [31:0] data_words [DATA_DEPTH];
  logic [31:0] table_words [TABLE_DEPTH];

  // clocks
  realtime period_ns;
  longint  fabric_phase;
  longint  core_edges;
  longint  fabric_edges;

  initial begin
    period_ns = 7.272;
    fabric_phase = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("fabric_phase=%d", fabric_phase));
    clk_core = 1'b0;
    clk_fabric = 1'b0;
    core_edges = 0;
    fabric_edges = 0;
    forever begin
      #(period_ns / 2.0);
      core_edges = core_edges + 1;
      if ((core_edges % 2) == fabric_phase) begin
        fabric_edges = fabric_edges + 1;
      end
      clk_fabric = ((core_edges % 2) == fabric_phase);
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // buses
  hhe_pair_tb_bus #(.NAME("s0")) u_bus0 (
    .clk_fabric(clk_fabric), .rst_fabric_n(rst_fabric_n), .judging(judging), .section(section),
    .core_edges(core_edges), .fabric_edges(fabric_edges),
    .awaddr(s0_axi_awaddr), .awvalid(s0_axi_awvalid), .awready(s0_axi_awready),
    .wdata(s0_axi_wdata), .wstrb(s0_axi_wstrb), .wvalid(s0_axi_wvalid), .wready(s0_axi_wready),
    .bresp(s0_axi_bresp), .bvalid(s0_axi_bvalid), .bready(s0_axi_bready),
    .araddr(s0_axi_araddr), .arvalid(s0_axi_arvalid), .arready(s0_axi_arready),
    .rdata(s0_axi_rdata), .rresp(s0_axi_rresp), .rvalid(s0_axi_rvalid), .rready(s0_axi_rready)
  );

  hhe_pair_tb_bus #(.NAME("s1")) u_bus1 (
    .clk_fabric(clk_fabric), .rst_fabric_n(rst_fabric_n), .judging(judging), .section(section),
    .core_edges(core_edges), .fabric_edges(fabric_edges),
    .awaddr(s1_axi_awaddr), .awvalid(s1_axi_awvalid), .awready(s1_axi_awready),
    .wdata(s1_axi_wdata), .wstrb(s1_axi_wstrb), .wvalid(s1_axi_wvalid), .wready(s1_axi_wready),
    .bresp(s1_axi_bresp), .bvalid(s1_axi_bvalid), .bready(s1_axi_bready),
    .araddr(s1_axi_araddr), .arvalid(s1_axi_arvalid), .arready(s1_axi_arready),
    .rdata(s1_axi_rdata), .rresp(s1_axi_rresp), .rvalid(s1_axi_rvalid), .rready(s1_axi_rready)
  );

  // the cycle now being driven, counting the strobe's cycle at the west pin as 1
  function automatic longint step_cycle();
    return core_edges - step_origin + 2;
  endfunction

  task automatic mismatch(input string text);
    errors = errors + 1;
    if (errors <= 100) begin
      $display("MISMATCH [%0t cmd %0d section %0d cycle %0d step cycle %0d] %s", $realtime, cmd_index,
               section, core_edges, step_cycle(), text);
    end
  endtask

  // the pseudo-random fill of memory blocks, the same sequence as in the generator
  function automatic logic [31:0] xorshift(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  // ring driver
  bit          fill_on;
  logic [37:0] fill_count;
  logic [1:0]  ring_in_consumer;

  task automatic drive_ring_idle();
    ring_in_step = 1'b0;
    ring_in_consumer = 2'b00;
    if (fill_on) begin
      fill_count = fill_count + 38'h1_0000_0101;
      ring_in_valid = 1'b1;
      ring_in_data = {fill_count[0] ? 2'b11 : 2'b00, fill_count};
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = '0;
    end
  endtask

  task automatic core_tick();
    @(posedge clk_core);
    #(DRIVE_NS);
    drive_ring_idle();
  endtask

  // With the ring idle the inputs stay as they are, which saves a timed event per cycle.
  task automatic core_ticks(input longint count);
    if (!fill_on && count > 1) begin
      repeat (count - 1) @(posedge clk_core);
      core_tick();
    end else begin
      for (longint i = 0; i < count; i++) begin
        core_tick();
      end
    end
  endtask

  // Ring monitor. A packet that neither engine consumes comes out at the east pins
  // six cycles after the west pins, as does every strobe. Other output slots carry
  // spikes, in order for each source engine. While a core reset takes hold, the
  // output follows the input as before until it falls quiet, and stays quiet.
  int          ring_mode;
  bit          ring_cleared;
  logic [39:0] spikes_expected [2][$];
  logic [39:0] history_data [RING_LATENCY];
  logic        history_valid [RING_LATENCY];
  logic        history_step [RING_LATENCY];
  logic [1:0]  history_consumer [RING_LATENCY];
  longint      packets_forwarded;
  longint      spikes_seen [2];

  function automatic bit ring_follows_input();
    bit forwarded;
    forwarded = history_valid[RING_LATENCY-1] && history_consumer[RING_LATENCY-1] == 2'b00;
    return ring_out_step === history_step[RING_LATENCY-1] && ring_out_valid === forwarded
           && (!forwarded || ring_out_data === history_data[RING_LATENCY-1]);
  endfunction

  always @(posedge clk_core) begin
    bit quiet;
    if (judging) begin
      if ($isunknown({ring_out_valid, ring_out_step})) begin
        mismatch($sformatf("ring output control unknown: valid %b step %b", ring_out_valid, ring_out_step));
      end else if (ring_out_valid && $isunknown(ring_out_data)) begin
        mismatch($sformatf("ring output data unknown: %h", ring_out_data));
      end
    end

    if (judging && ring_mode == MODE_QUIET && (ring_out_valid !== 1'b0 || ring_out_step !== 1'b0)) begin
      mismatch($sformatf("ring output during core reset: valid %b step %b data %h", ring_out_valid,
                         ring_out_step, ring_out_data));
    end

    if (judging && ring_mode == MODE_CLEAR) begin
      quiet = ring_out_valid === 1'b0 && ring_out_step === 1'b0;
      if (!quiet && (ring_cleared || !ring_follows_input())) begin
        mismatch($sformatf("ring output as the core reset takes hold: valid %b step %b data %h, expected quiet%s",
                           ring_out_valid, ring_out_step, ring_out_data,
                           ring_cleared ? " again" : " or the input of six cycles before"));
      end else if (quiet && !ring_follows_input()) begin
        ring_cleared = 1'b1;
      end
    end else begin
      ring_cleared = 1'b0;
    end

    if (judging && ring_mode == MODE_STRICT) begin
      if (ring_out_step !== history_step[RING_LATENCY-1]) begin
        mismatch($sformatf("ring_out_step %b, expected %b six cycles after ring_in_step", ring_out_step,
                           history_step[RING_LATENCY-1]));
      end
      if (history_valid[RING_LATENCY-1] && history_consumer[RING_LATENCY-1] == 2'b00) begin
        packets_forwarded = packets_forwarded + 1;
        if (ring_out_valid !== 1'b1 || ring_out_data !== history_data[RING_LATENCY-1]) begin
          mismatch($sformatf("forwarded packet: saw valid %b data %h, expected %h", ring_out_valid,
                             ring_out_data, history_data[RING_LATENCY-1]));
        end
      end else if (ring_out_valid === 1'b1) begin
        if (spikes_expected[0].size() != 0 && ring_out_data === spikes_expected[0][0]) begin
          void'(spikes_expected[0].pop_front());
          spikes_seen[0] = spikes_seen[0] + 1;
        end else if (spikes_expected[1].size() != 0 && ring_out_data === spikes_expected[1][0]) begin
          void'(spikes_expected[1].pop_front());
          spikes_seen[1] = spikes_seen[1] + 1;
        end else begin
          mismatch($sformatf("packet %h in a free slot, expected the next spike of u_hhe0 (%h, %0d left) or of u_hhe1 (%h, %0d left)",
                             ring_out_data, spikes_expected[0].size() != 0 ? spikes_expected[0][0] : 40'h0,
                             spikes_expected[0].size(), spikes_expected[1].size() != 0 ? spikes_expected[1][0] : 40'h0,
                             spikes_expected[1].size()));
        end
      end
    end

    for (int i = RING_LATENCY - 1; i > 0; i--) begin
      history_data[i] = history_data[i-1];
      history_valid[i] = history_valid[i-1];
      history_step[i] = history_step[i-1];
      history_consumer[i] = history_consumer[i-1];
    end
    history_data[0] = ring_in_data;
    history_valid[0] = ring_in_valid;
    history_step[0] = ring_in_step;
    history_consumer[0] = ring_in_consumer;
  end

  // bus access from the commands
  function automatic txn_t blank_txn();
    txn_t t;
    t.kind = TXN_READ;
    t.addr = '0;
    t.read_addr = '0;
    t.data = '0;
    t.strb = 4'hF;
    t.expect_data = '0;
    t.alt_data = '0;
    t.mask = '1;
    t.resp = OKAY;
    t.either = 1'b0;
    t.drop = 1'b0;
    t.use_alt = 1'b0;
    t.alt_if_error = 1'b0;
    t.track = 1'b0;
    t.poll = 1'b0;
    t.step_read = 1'b0;
    t.w_delay = 0;
    t.aw_delay = 0;
    t.lead = 0;
    t.read_first = 1'b0;
    t.line = cmd_index;
    return t;
  endfunction

  task automatic push(input int target, input txn_t t);
    if (target == 0) begin
      u_bus0.queue.push_back(t);
    end else begin
      u_bus1.queue.push_back(t);
    end
  endtask

  function automatic bit bus_idle(input int target);
    if (target == 0) begin
      return u_bus0.queue.size() == 0 && !u_bus0.busy;
    end
    return u_bus1.queue.size() == 0 && !u_bus1.busy;
  endfunction

  task automatic bus_sync();
    while (!(bus_idle(0) && bus_idle(1))) begin
      core_tick();
    end
  endtask

  task automatic poll_read(input int target, input logic [15:0] addr, output logic [31:0] value);
    txn_t t;
    t = blank_txn();
    t.addr = addr;
    t.poll = 1'b1;
    push(target, t);
    while (!bus_idle(target)) begin
      core_tick();
    end
    value = (target == 0) ? u_bus0.poll_data : u_bus1.poll_data;
  endtask

  // Wait for the engine's running step to finish by polling STATUS, then read its
  // length. The polls bracket the moment the step ended, which checks STEP_CYCLES
  // independently. The east engine sees the strobe three cycles after the west pin.
  task automatic wait_step_done(input int target);
    logic [31:0] status;
    logic [31:0] length;
    longint busy_seen;
    longint idle_seen;
    longint handshake;
    longint response;
    longint offset;
    int polls;
    bus_sync();
    while (step_cycle() < 10) begin
      core_tick();
    end
    offset = (target == 0) ? 0 : 3;
    busy_seen = -1;
    idle_seen = 0;
    polls = 0;
    forever begin
      poll_read(target, 16'h0004, status);
      handshake = (target == 0) ? u_bus0.poll_handshake_cycle : u_bus1.poll_handshake_cycle;
      response = (target == 0) ? u_bus0.poll_response_cycle : u_bus1.poll_response_cycle;
      if (status[0] === 1'b0) begin
        idle_seen = response - step_origin - offset + 1;
        break;
      end
      busy_seen = handshake - step_origin - offset + 1;
      polls = polls + 1;
      if (polls > 400) begin
        mismatch($sformatf("u_hhe%0d: STATUS busy still set after 400 polls", target));
        return;
      end
    end
    poll_read(target, 16'h000C, length);
    if (target == 0) begin
      u_bus0.note_step_cycles(length, OKAY);
    end else begin
      u_bus1.note_step_cycles(length, OKAY);
    end
    if (busy_seen >= 0 && longint'(length) + 4 < busy_seen) begin
      mismatch($sformatf("u_hhe%0d: STEP_CYCLES %0d, but STATUS showed busy at step cycle %0d", target, length,
                         busy_seen));
    end
    if (longint'(length) > idle_seen) begin
      mismatch($sformatf("u_hhe%0d: STEP_CYCLES %0d, but STATUS showed idle by step cycle %0d", target, length,
                         idle_seen));
    end
  endtask

  task automatic set_pin(input int pin, input logic value);
    case (pin)
      0: rst_core_n = value;
      1: rst_fabric_n = value;
      2: scan_mode = value;
      3: scan_en = value;
      default: mismatch($sformatf("bad pin number %0d", pin));
    endcase
  endtask

  // command interpreter
  longint reference_edge;

  task automatic run_command(input logic [95:0] word, output bit done);
    logic [7:0]  op;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    txn_t t;
    longint target;
    logic [31:0] random_word;
    op = word[95:88];
    a = word[87:64];
    b = word[63:32];
    c = word[31:0];
    done = 1'b0;
    case (op)
      OP_END: begin
        done = 1'b1;
      end

      OP_WAIT: begin
        core_ticks(longint'(a));
      end

      OP_WAIT_STEP, OP_WAIT_REL: begin
        if (op == OP_WAIT_STEP) begin
          target = longint'(a);
        end else begin
          target = ((port == 0) ? u_bus0.step_length : u_bus1.step_length) + longint'($signed(a));
        end
        if (step_cycle() > target) begin
          mismatch($sformatf("already past step cycle %0d", target));
        end
        core_ticks(target - step_cycle());
      end

      OP_WAIT_DONE: begin
        wait_step_done(int'(a[0]));
      end

      OP_STROBE: begin
        if (b[0]) begin
          step_origin = core_edges + 1;
        end
        ring_in_step = 1'b1;
        core_tick();
      end

      OP_RING: begin
        if (a[23:12] != 12'h0) begin
          target = longint'(a[23:12]);
          if (step_cycle() > target) begin
            mismatch($sformatf("already past step cycle %0d", target));
          end
          core_ticks(target - step_cycle());
        end
        if (a[4]) begin
          step_origin = core_edges + 1;
        end
        ring_in_valid = a[0];
        ring_in_step = a[1];
        ring_in_consumer = a[8] ? 2'b11 : a[3:2];
        ring_in_data = {b[7:0], c};
        core_tick();
      end

      OP_FILL: begin
        fill_on = a[0];
      end

      OP_PORT: begin
        port = int'(a[0]);
      end

      OP_WRITE: begin
        t = blank_txn();
        t.kind = TXN_WRITE;
        t.addr = a[15:0];
        t.resp = a[17:16];
        t.either = a[18];
        t.drop = a[19];
        t.track = a[20];
        t.strb = b[3:0];
        t.w_delay = int'(b[7:4]);
        t.aw_delay = int'(b[11:8]);
        t.data = c;
        push(port, t);
      end

      OP_READ: begin
        t = blank_txn();
        t.addr = a[15:0];
        t.resp = a[17:16];
        t.either = a[18];
        t.drop = a[19];
        t.use_alt = a[20];
        t.alt_if_error = a[21];
        if (a[20] || a[21]) begin
          t.alt_data = b;
        end else begin
          t.mask = b;
        end
        t.expect_data = c;
        push(port, t);
      end

      OP_SYNC: begin
        bus_sync();
      end

      OP_WBLK: begin
        random_word = c;
        for (int i = 0; i < int'(b[15:0]); i++) begin
          t = blank_txn();
          t.kind = TXN_WRITE;
          t.addr = a[15:0] + 16'(4 * i);
          random_word = xorshift(random_word);
          if (b[29]) begin
            t.data = c;
          end else if (b[30]) begin
            t.data = random_word;
          end else if (b[31]) begin
            t.data = table_words[int'(c) + i];
          end else begin
            t.data = data_words[int'(c) + i];
          end
          push(port, t);
        end
      end

      OP_RBLK: begin
        random_word = c;
        for (int i = 0; i < int'(b[15:0]); i++) begin
          t = blank_txn();
          t.addr = a[15:0] + 16'(4 * i);
          random_word = xorshift(random_word);
          t.mask = read_mask;
          if (a[21]) begin
            t.expect_data = random_word;
          end else if (a[22]) begin
            // voltages only, two to a data word
            t.expect_data = {16'h0, data_words[int'(c) + i / 2][16 * (i % 2) +: 16]};
            t.mask = 32'h0000FFFF;
          end else if (a[23]) begin
            t.expect_data = table_words[int'(c) + i];
          end else begin
            t.expect_data = data_words[int'(c) + i];
          end
          if (b[31:16] != 16'h0) begin
            t.use_alt = 1'b1;
            t.alt_data = data_words[int'(b[31:16]) - 1 + i];
          end
          push(port, t);
        end
      end

      OP_MASK: begin
        read_mask = c;
      end

      OP_SPIKE: begin
        spikes_expected[a[0]].push_back({b[7:0], c});
      end

      OP_SPIKE_SYNC: begin
        for (int i = 0; i < int'(a) && spikes_expected[0].size() + spikes_expected[1].size() != 0; i++) begin
          core_tick();
        end
        for (int k = 0; k < 2; k++) begin
          if (spikes_expected[k].size() != 0) begin
            mismatch($sformatf("%0d spikes of u_hhe%0d never came out, first %h", spikes_expected[k].size(), k,
                               spikes_expected[k][0]));
            spikes_expected[k].delete();
          end
        end
      end

      OP_SPIKE_FLUSH: begin
        spikes_expected[0].delete();
        spikes_expected[1].delete();
      end

      OP_PIN: begin
        // Count core edges up to the reference edge, keeping the ring inputs moving.
        target = longint'(a[11:8]);
        forever begin
          @(posedge clk_core);
          if (!a[4] || (core_edges % 2) == fabric_phase) begin
            if (target == 0) begin
              break;
            end
            target = target - 1;
          end
          #(DRIVE_NS);
          drive_ring_idle();
        end
        reference_edge = fabric_edges;
        u_bus0.reference_edge = reference_edge;
        u_bus1.reference_edge = reference_edge;
        if (b[4]) begin
          u_bus0.reopen_armed = !bus_idle(0);
          u_bus1.reopen_armed = !bus_idle(1);
          u_bus0.reopen_deadline = reference_edge + longint'(a[23:16]);
          u_bus1.reopen_deadline = reference_edge + longint'(a[23:16]);
        end
        if (c * 1ps <= DRIVE_NS) begin
          #(c * 1ps);
          set_pin(int'(a[3:0]), b[0]);
          #(DRIVE_NS - c * 1ps);
          drive_ring_idle();
        end else begin
          #(DRIVE_NS);
          drive_ring_idle();
          #(c * 1ps - DRIVE_NS);
          set_pin(int'(a[3:0]), b[0]);
        end
      end

      OP_MODE: begin
        ring_mode = int'(a);
      end

      OP_GUARD: begin
        u_bus0.guard_on = a[0];
        u_bus1.guard_on = a[0];
        u_bus0.guard_start = reference_edge + longint'(a[11:8]);
        u_bus1.guard_start = reference_edge + longint'(a[11:8]);
        u_bus0.guard_end = (b == 0) ? 64'h7FFF_FFFF_FFFF_FFFF : reference_edge + longint'(a[11:8]) + longint'(b) - 1;
        u_bus1.guard_end = u_bus0.guard_end;
      end

      OP_READY_DELAY: begin
        u_bus0.ready_delay_max = int'(a);
        u_bus1.ready_delay_max = int'(a);
      end

      OP_PAIR: begin
        t = blank_txn();
        t.kind = TXN_PAIR;
        t.addr = a[15:0];
        t.data = c;
        t.read_addr = b[15:0];
        t.expect_data = data_words[b[31:16]];
        t.lead = int'(a[19:16]);
        t.read_first = a[20];
        push(port, t);
      end

      OP_STEP_READ: begin
        t = blank_txn();
        t.addr = 16'h000C;
        t.poll = 1'b1;
        t.step_read = 1'b1;
        push(port, t);
      end

      OP_WATCHDOG: begin
        watchdog_limit = longint'(a) * 1024;
      end

      OP_SECTION: begin
        section = int'(a);
      end

      default: begin
        mismatch($sformatf("unknown command %h", word));
        done = 1'b1;
      end
    endcase
  endtask

  // watchdog
  initial begin
    watchdog_limit = 64'd2_000_000;
    forever begin
      @(posedge clk_core);
      if (core_edges > watchdog_limit) begin
        $display("MISMATCH [%0t cmd %0d section %0d] watchdog: %0d core cycles", $realtime, cmd_index, section,
                 watchdog_limit);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  initial begin : main
    bit done;
    int total;
    longint step_cycles_max;

    errors = 0;
    section = 0;
    cmd_index = 0;
    judging = 1'b0;
    port = 0;
    step_origin = 0;
    read_mask = '1;
    reference_edge = 0;
    ring_mode = MODE_IGNORE;
    ring_cleared = 1'b0;
    fill_on = 1'b0;
    fill_count = '0;
    packets_forwarded = 0;
    spikes_seen[0] = 0;
    spikes_seen[1] = 0;
    for (int i = 0; i < RING_LATENCY; i++) begin
      history_data[i] = '0;
      history_valid[i] = 1'b0;
      history_step[i] = 1'b0;
      history_consumer[i] = 2'b00;
    end

    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    drive_ring_idle();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "pair_steps";
    end
    for (int i = 0; i < CMD_DEPTH; i++) begin
      commands[i] = '0;
    end
    $readmemh({"tests/cases/", test_name, ".cmd"}, commands);
    $readmemh({"tests/cases/", test_name, ".dat"}, data_words);
    $readmemh("tests/cases/tables.dat", table_words);
    if (commands[0][95:88] != OP_WATCHDOG) begin
      $display("MISMATCH no command file for test %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    $display("test %s, core clock %0.3f ns, clk_fabric on %s core edges", test_name, period_ns,
             fabric_phase == 1 ? "odd" : "even");

    // Outputs are judged once both resets have been held and released, because a
    // netlist starts from random state.
    done = 1'b0;
    while (!done) begin
      run_command(commands[cmd_index], done);
      if (!judging && rst_core_n === 1'b1 && rst_fabric_n === 1'b1 && core_edges > 8) begin
        judging = 1'b1;
      end
      if (!done) begin
        cmd_index = cmd_index + 1;
      end
      if (cmd_index >= CMD_DEPTH) begin
        mismatch("command file has no end");
        done = 1'b1;
      end
    end

    bus_sync();
    core_ticks(8);
    for (int k = 0; k < 2; k++) begin
      if (spikes_expected[k].size() != 0) begin
        mismatch($sformatf("%0d spikes of u_hhe%0d never came out", spikes_expected[k].size(), k));
      end
    end
    if (hhe_mem_check_pkg::ports() != MEM_PORTS) begin
      mismatch($sformatf("%0d memory ports checked, expected %0d", hhe_mem_check_pkg::ports(), MEM_PORTS));
    end
    if (!hhe_mem_check_pkg::armed) begin
      mismatch("memory pin checks never armed");
    end
    if ($test$plusargs("mem_summary")) begin
      hhe_mem_check_pkg::summary();
    end
    total = errors + u_bus0.errors + u_bus1.errors;
    step_cycles_max = (u_bus0.step_cycles_max > u_bus1.step_cycles_max) ? u_bus0.step_cycles_max
                                                                          : u_bus1.step_cycles_max;
    $display("test %s: %0d commands, %0d core cycles, %0d packets forwarded, spikes %0d from u_hhe0 and %0d from u_hhe1, %0d steps measured",
             test_name, cmd_index, core_edges, packets_forwarded, spikes_seen[0], spikes_seen[1],
             u_bus0.steps_measured + u_bus1.steps_measured);
    if (step_cycles_max >= 0) begin
      $display("FIGURE step_cycles %0d", step_cycles_max);
    end
    if (total != 0) begin
      $display("%0d mismatches", total);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
