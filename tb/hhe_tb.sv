// Self-checking top-level testbench of hhe, driven by generated command files
`timescale 1ns/1ps
// verilator lint_off ZERODLY

module hhe_tb;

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
  localparam logic [7:0] OP_REPEAT = 8'h17;
  localparam logic [7:0] OP_SECTION = 8'h18;
  localparam logic [7:0] OP_STEP_READ = 8'h19;

  localparam int MODE_STRICT = 0;
  localparam int MODE_QUIET  = 1;
  localparam int MODE_IGNORE = 2;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int CMD_DEPTH  = 65536;
  localparam int DATA_DEPTH = 65536;
  localparam int TABLE_DEPTH = 1536;
  localparam int AXI_TIMEOUT = 1500;
  localparam int STEP_LIMIT  = 1250;
  localparam int DEFAULT_REPORTS = 200;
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
  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  hhe dut (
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
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Memory macro pins: the SRAM models check every port, and this model of
  // the reset sequencing gives them the hold of the macro clocks from the
  // pins, through hhe_mem_check_pkg.
  localparam int MEM_PORTS = 12;

  hhe_mem_check_ref u_mem_check_ref (
    .clk_core  (clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .scan_en   (scan_en)
  );

  // run state
  string   test_name;
  int      errors;
  int      reported;
  int      max_reports;
  int      section;
  int      cmd_index;
  bit      judging;
  longint  watchdog_limit;
  longint  step_origin;
  longint  step_length;
  longint  step_cycles_max;
  int      steps_measured;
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

  // The cycle now being driven, counted from the strobe's cycle at the pin as 1. A
  // step origin is the edge that samples that strobe.
  function automatic longint step_cycle();
    return core_edges - step_origin + 2;
  endfunction

  function automatic string where();
    return $sformatf("[%0t cmd %0d section %0d cycle %0d step cycle %0d]",
                     $realtime, cmd_index, section, core_edges, step_cycle());
  endfunction

  task automatic mismatch(input string text);
    errors = errors + 1;
    if (reported < max_reports) begin
      $display("MISMATCH %s %s", where(), text);
    end else if (reported == max_reports) begin
      $display("MISMATCH further mismatches not printed");
    end
    reported = reported + 1;
  endtask

  // random numbers for ready delays, the same in every simulator
  logic [31:0] lfsr;

  function automatic int unsigned next_random();
    lfsr = lfsr ^ (lfsr << 13);
    lfsr = lfsr ^ (lfsr >> 17);
    lfsr = lfsr ^ (lfsr << 5);
    return lfsr;
  endfunction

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
  logic        ring_in_consumed;

  task automatic drive_ring_idle();
    ring_in_step = 1'b0;
    ring_in_consumed = 1'b0;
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

  // ring monitor
  int          ring_mode;
  logic [39:0] expected_spikes [$];
  logic [39:0] history_data [3];
  logic        history_valid [3];
  logic        history_step [3];
  logic        history_consumed [3];
  longint      spikes_seen;
  longint      packets_forwarded;

  always @(posedge clk_core) begin
    if (judging) begin
      if ($isunknown({ring_out_valid, ring_out_step})) begin
        mismatch($sformatf("ring output control unknown: valid %b step %b", ring_out_valid, ring_out_step));
      end else if (ring_out_valid && $isunknown(ring_out_data)) begin
        mismatch($sformatf("ring output data unknown: %h", ring_out_data));
      end
    end

    if (judging && ring_mode == MODE_QUIET) begin
      if (ring_out_valid !== 1'b0 || ring_out_step !== 1'b0) begin
        mismatch($sformatf("ring output during core reset: valid %b step %b data %h",
                           ring_out_valid, ring_out_step, ring_out_data));
      end
    end

    if (judging && ring_mode == MODE_STRICT) begin
      if (ring_out_step !== history_step[2]) begin
        mismatch($sformatf("ring_out_step %b, expected %b three cycles after ring_in_step",
                           ring_out_step, history_step[2]));
      end
      if (history_valid[2] && !history_consumed[2]) begin
        packets_forwarded = packets_forwarded + 1;
        if (ring_out_valid !== 1'b1 || ring_out_data !== history_data[2]) begin
          mismatch($sformatf("forwarded packet: saw valid %b data %h, expected %h",
                             ring_out_valid, ring_out_data, history_data[2]));
        end
      end else if (ring_out_valid === 1'b1) begin
        spikes_seen = spikes_seen + 1;
        if (expected_spikes.size() == 0) begin
          mismatch($sformatf("unexpected packet in an idle slot: %h (input slot valid %b consumed %b data %h)",
                             ring_out_data, history_valid[2], history_consumed[2], history_data[2]));
        end else begin
          if (ring_out_data !== expected_spikes[0]) begin
            mismatch($sformatf("spike packet %h, expected %h (%0d still expected)",
                               ring_out_data, expected_spikes[0], expected_spikes.size()));
          end
          void'(expected_spikes.pop_front());
        end
      end
    end

    history_data[2] = history_data[1];
    history_valid[2] = history_valid[1];
    history_step[2] = history_step[1];
    history_consumed[2] = history_consumed[1];
    history_data[1] = history_data[0];
    history_valid[1] = history_valid[0];
    history_step[1] = history_step[0];
    history_consumed[1] = history_consumed[0];
    history_data[0] = ring_in_data;
    history_valid[0] = ring_in_valid;
    history_step[0] = ring_in_step;
    history_consumed[0] = ring_in_consumed;
  end

  // bus transactions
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

  localparam int TXN_WRITE = 0;
  localparam int TXN_READ  = 1;
  localparam int TXN_PAIR  = 2;

  txn_t        axi_queue [$];
  bit          axi_busy;
  int          ready_delay_max;
  logic [31:0] poll_data;
  longint      poll_handshake_cycle;
  longint      poll_response_cycle;
  logic [1:0]  tracked_resp;
  bit          read_outstanding;
  bit          write_outstanding;

  task automatic axi_idle_outputs();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_araddr = '0;
  endtask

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
    return next_random() % (ready_delay_max + 1);
  endfunction

  task automatic check_response(input txn_t t, input logic [1:0] resp, input bit is_read,
                                input logic [31:0] rdata);
    bit resp_ok;
    logic [31:0] other;
    resp_ok = (resp === t.resp) || (t.either && (resp === OKAY || resp === SLVERR));
    if (t.drop) begin
      mismatch($sformatf("%s: response %b, expected the fabric reset to drop it", describe(t), resp));
      return;
    end
    if (!resp_ok) begin
      mismatch($sformatf("%s: response %b, expected %b%s", describe(t), resp, t.resp,
                         t.either ? " or SLVERR" : ""));
    end
    if (!is_read) begin
      return;
    end
    if (resp !== OKAY) begin
      if (rdata !== 32'h0) begin
        mismatch($sformatf("%s: response %b with data %h, expected zero", describe(t), resp, rdata));
      end
      return;
    end
    if (t.use_alt || (t.alt_if_error && tracked_resp !== OKAY)) begin
      other = t.alt_data;
    end else begin
      other = t.expect_data;
    end
    if (((rdata ^ t.expect_data) & t.mask) !== 32'h0 && ((rdata ^ other) & t.mask) !== 32'h0) begin
      if (other !== t.expect_data) begin
        mismatch($sformatf("%s: data %h, expected %h or %h (mask %h)", describe(t), rdata,
                           t.expect_data, other, t.mask));
      end else begin
        mismatch($sformatf("%s: data %h, expected %h (mask %h)", describe(t), rdata,
                           t.expect_data, t.mask));
      end
    end
  endtask

  task automatic abandon(input txn_t t, output bit stop);
    stop = 1'b0;
    if (rst_fabric_n === 1'b0) begin
      stop = 1'b1;
      axi_idle_outputs();
      read_outstanding = 1'b0;
      write_outstanding = 1'b0;
      if (!t.drop) begin
        mismatch($sformatf("%s dropped by the fabric reset", describe(t)));
      end
    end
  endtask

  task automatic run_write(input txn_t t);
    bit aw_done;
    bit w_done;
    bit stop;
    int waited;
    int delay;
    s_axi_awaddr = t.addr;
    s_axi_wdata = t.data;
    s_axi_wstrb = t.strb;
    s_axi_awvalid = (t.aw_delay == 0);
    s_axi_wvalid = (t.w_delay == 0);
    aw_done = 1'b0;
    w_done = 1'b0;
    waited = 0;
    while (!(aw_done && w_done)) begin
      @(posedge clk_fabric);
      abandon(t, stop);
      if (stop) begin
        return;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        aw_done = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        w_done = 1'b1;
      end
      if (aw_done != w_done && (s_axi_awvalid && s_axi_wvalid)) begin
        mismatch($sformatf("%s: awready %b and wready %b differ with both valids high",
                           describe(t), s_axi_awready, s_axi_wready));
      end
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) begin
        mismatch($sformatf("%s: no handshake in %0d fabric cycles", describe(t), AXI_TIMEOUT));
        axi_idle_outputs();
        return;
      end
      #(DRIVE_NS);
      s_axi_awvalid = !aw_done && (waited >= t.aw_delay);
      s_axi_wvalid = !w_done && (waited >= t.w_delay);
    end
    write_outstanding = 1'b1;
    delay = ready_wait();
    s_axi_bready = (delay == 0);
    waited = 0;
    forever begin
      @(posedge clk_fabric);
      abandon(t, stop);
      if (stop) begin
        return;
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        if (t.track) begin
          tracked_resp = s_axi_bresp;
        end
        check_response(t, s_axi_bresp, 1'b0, '0);
        #(DRIVE_NS);
        write_outstanding = 1'b0;
        s_axi_bready = 1'b0;
        return;
      end
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) begin
        mismatch($sformatf("%s: no response in %0d fabric cycles", describe(t), AXI_TIMEOUT));
        write_outstanding = 1'b0;
        axi_idle_outputs();
        return;
      end
      #(DRIVE_NS);
      if (delay > 0) begin
        delay = delay - 1;
      end
      s_axi_bready = (delay == 0);
    end
  endtask

  task automatic run_read(input txn_t t);
    bit stop;
    int waited;
    int delay;
    s_axi_araddr = t.addr;
    s_axi_arvalid = 1'b1;
    waited = 0;
    forever begin
      @(posedge clk_fabric);
      abandon(t, stop);
      if (stop) begin
        return;
      end
      if (s_axi_arready === 1'b1) begin
        break;
      end
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) begin
        mismatch($sformatf("%s: no handshake in %0d fabric cycles", describe(t), AXI_TIMEOUT));
        axi_idle_outputs();
        return;
      end
    end
    poll_handshake_cycle = core_edges;
    read_outstanding = 1'b1;
    #(DRIVE_NS);
    s_axi_arvalid = 1'b0;
    delay = ready_wait();
    s_axi_rready = (delay == 0);
    waited = 0;
    forever begin
      @(posedge clk_fabric);
      abandon(t, stop);
      if (stop) begin
        return;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        poll_data = s_axi_rdata;
        poll_response_cycle = core_edges;
        if (t.step_read) begin
          note_step_cycles(s_axi_rdata, s_axi_rresp);
        end
        if (!t.poll) begin
          check_response(t, s_axi_rresp, 1'b1, s_axi_rdata);
        end else if (s_axi_rresp !== OKAY) begin
          mismatch($sformatf("%s: response %b while polling", describe(t), s_axi_rresp));
        end
        #(DRIVE_NS);
        read_outstanding = 1'b0;
        s_axi_rready = 1'b0;
        return;
      end
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) begin
        mismatch($sformatf("%s: no response in %0d fabric cycles", describe(t), AXI_TIMEOUT));
        read_outstanding = 1'b0;
        axi_idle_outputs();
        return;
      end
      #(DRIVE_NS);
      if (delay > 0) begin
        delay = delay - 1;
      end
      s_axi_rready = (delay == 0);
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
    bit stop;
    bit read_goes_first;
    longint write_edge;
    longint read_edge;
    longint b_edge;
    longint r_edge;
    int waited;
    read_goes_first = t.read_first && t.lead > 0;
    s_axi_awaddr = t.addr;
    s_axi_wdata = t.data;
    s_axi_wstrb = t.strb;
    s_axi_araddr = t.read_addr;
    s_axi_awvalid = !read_goes_first;
    s_axi_wvalid = !read_goes_first;
    s_axi_arvalid = read_goes_first || t.lead == 0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    write_taken = 1'b0;
    read_taken = 1'b0;
    b_done = 1'b0;
    r_done = 1'b0;
    waited = 0;
    while (!(b_done && r_done)) begin
      @(posedge clk_fabric);
      abandon(t, stop);
      if (stop) begin
        return;
      end
      if (!write_taken && s_axi_awvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
        write_taken = 1'b1;
        write_edge = fabric_edges;
        write_outstanding = 1'b1;
      end
      if (!read_taken && s_axi_arvalid && s_axi_arready === 1'b1) begin
        read_taken = 1'b1;
        read_edge = fabric_edges;
        read_outstanding = 1'b1;
      end
      if (write_taken && !b_done && s_axi_bvalid === 1'b1) begin
        b_done = 1'b1;
        b_edge = fabric_edges;
        check_response(t, s_axi_bresp, 1'b0, '0);
      end
      if (read_taken && !r_done && s_axi_rvalid === 1'b1) begin
        r_done = 1'b1;
        r_edge = fabric_edges;
        check_response(t, s_axi_rresp, 1'b1, s_axi_rdata);
      end
      waited = waited + 1;
      if (waited > 2 * AXI_TIMEOUT) begin
        mismatch($sformatf("%s: incomplete after %0d fabric cycles", describe(t), 2 * AXI_TIMEOUT));
        axi_idle_outputs();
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
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end else if (waited >= t.lead) begin
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
      end
      if (read_taken) begin
        s_axi_arvalid = 1'b0;
      end else if (waited >= t.lead) begin
        s_axi_arvalid = 1'b1;
      end
      if (b_done) begin
        s_axi_bready = 1'b0;
      end
      if (r_done) begin
        s_axi_rready = 1'b0;
      end
    end
    if (read_goes_first) begin
      if (write_edge <= r_edge) begin
        mismatch($sformatf("%s: write taken at fabric edge %0d, before the read presented %0d cycles earlier was answered at %0d",
                           describe(t), write_edge, t.lead, r_edge));
      end
    end else begin
      if (read_edge <= b_edge) begin
        mismatch($sformatf("%s: read taken at fabric edge %0d, before the write answered at %0d; the write must go first",
                           describe(t), read_edge, b_edge));
      end
    end
  endtask

  initial begin : axi_master
    txn_t t;
    axi_idle_outputs();
    axi_busy = 1'b0;
    forever begin
      @(posedge clk_fabric);
      if (axi_queue.size() != 0) begin
        t = axi_queue.pop_front();
        axi_busy = 1'b1;
        #(DRIVE_NS);
        case (t.kind)
          TXN_WRITE: run_write(t);
          TXN_READ:  run_read(t);
          default:   run_pair(t);
        endcase
        axi_busy = 1'b0;
      end
    end
  end

  function automatic bit axi_idle();
    return axi_queue.size() == 0 && !axi_busy;
  endfunction

  task automatic axi_sync();
    while (!axi_idle()) begin
      core_tick();
    end
  endtask

  // +trace prints the bus at every fabric edge
  bit trace;

  initial begin
    trace = $test$plusargs("trace");
  end

  always @(posedge clk_fabric) begin
    if (trace) begin
      $display("%0t fabric %0d rst %b aw %b%b w %b%b b %b%b %b ar %b%b r %b%b %b %h", $realtime, fabric_edges,
               rst_fabric_n, s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_bvalid,
               s_axi_bready, s_axi_bresp, s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rready,
               s_axi_rresp, s_axi_rdata);
    end
  end

  // bus monitor
  bit     fabric_reset_seen;
  bit     port_taken;
  longint port_taken_edge;
  bit     guard_on;
  longint guard_start;
  longint guard_end;
  longint pin_reference_edge;
  bit     reopen_armed;
  longint reopen_deadline;

  always @(posedge clk_fabric) begin
    if (judging) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
        mismatch($sformatf("bus control output unknown: awready %b wready %b arready %b bvalid %b rvalid %b",
                           s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
      if (fabric_reset_seen && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
        mismatch($sformatf("bus output active in fabric reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                           s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
      if (!fabric_reset_seen && s_axi_rvalid === 1'b1 && !read_outstanding) begin
        mismatch($sformatf("read response with no read outstanding: data %h resp %b", s_axi_rdata, s_axi_rresp));
      end
      if (!fabric_reset_seen && port_taken
          && (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1)) begin
        mismatch($sformatf("ready before the response of the transaction taken at fabric edge %0d: awready %b wready %b arready %b",
                           port_taken_edge, s_axi_awready, s_axi_wready, s_axi_arready));
      end
      if (!fabric_reset_seen && s_axi_bvalid === 1'b1 && !write_outstanding) begin
        mismatch($sformatf("write response with no write outstanding: resp %b", s_axi_bresp));
      end
      if (reopen_armed && ((s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready))) begin
        reopen_armed = 1'b0;
      end else if (reopen_armed && fabric_edges >= reopen_deadline) begin
        mismatch($sformatf("port still closed %0d fabric cycles after the reset ended, with a request waiting",
                           reopen_deadline - pin_reference_edge));
        reopen_armed = 1'b0;
      end
      if (guard_on && fabric_edges >= guard_start && fabric_edges <= guard_end) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready) begin
          mismatch($sformatf("port open after the core reset was captured (fabric edge %0d, reference %0d): awready %b wready %b arready %b",
                             fabric_edges, pin_reference_edge, s_axi_awready, s_axi_wready, s_axi_arready));
        end
      end
    end
    fabric_reset_seen = (rst_fabric_n === 1'b0);

    // One transaction at a time: from a handshake until its response is taken,
    // no ready may rise.
    if (rst_fabric_n !== 1'b1) begin
      port_taken = 1'b0;
    end else begin
      if ((s_axi_bvalid === 1'b1 && s_axi_bready) || (s_axi_rvalid === 1'b1 && s_axi_rready)) begin
        port_taken = 1'b0;
      end
      if ((s_axi_arvalid && s_axi_arready === 1'b1) || (s_axi_awvalid && s_axi_awready === 1'b1)) begin
        port_taken = 1'b1;
        port_taken_edge = fabric_edges;
      end
    end
  end

  // step length
  task automatic note_step_cycles(input logic [31:0] value, input logic [1:0] resp);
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
  endtask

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

  task automatic poll_read(input logic [15:0] addr, output logic [31:0] value);
    txn_t t;
    t = blank_txn();
    t.addr = addr;
    t.poll = 1'b1;
    axi_queue.push_back(t);
    axi_sync();
    value = poll_data;
  endtask

  // Wait for the running step to finish by polling STATUS, then read its length. The
  // polls bracket the moment the step ended, which checks STEP_CYCLES independently.
  task automatic wait_step_done();
    logic [31:0] status;
    logic [31:0] length;
    longint busy_seen;
    longint idle_seen;
    int polls;
    axi_sync();
    while (step_cycle() < 10) begin
      core_tick();
    end
    busy_seen = -1;
    polls = 0;
    forever begin
      poll_read(16'h0004, status);
      if (status[0] === 1'b0) begin
        idle_seen = poll_response_cycle - step_origin + 1;
        break;
      end
      busy_seen = poll_handshake_cycle - step_origin + 1;
      polls = polls + 1;
      if (polls > 400) begin
        mismatch("STATUS busy still set after 400 polls");
        return;
      end
    end
    poll_read(16'h000C, length);
    note_step_cycles(length, OKAY);
    if (busy_seen >= 0 && longint'(length) + 4 < busy_seen) begin
      mismatch($sformatf("STEP_CYCLES %0d, but STATUS showed busy at step cycle %0d", length, busy_seen));
    end
    if (longint'(length) > idle_seen) begin
      mismatch($sformatf("STEP_CYCLES %0d, but STATUS showed idle by step cycle %0d", length, idle_seen));
    end
  endtask

  // pins the commands may move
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
  logic [31:0] read_mask;
  int          repeat_count;
  int          repeat_first;
  int          repeat_last;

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
          target = step_length + longint'($signed(a));
        end
        if (step_cycle() > target) begin
          mismatch($sformatf("already past step cycle %0d", target));
        end
        core_ticks(target - step_cycle());
      end

      OP_WAIT_DONE: begin
        wait_step_done();
      end

      OP_STROBE: begin
        if (b[0]) begin
          step_origin = core_edges + 1;
        end
        for (int i = 0; i < int'(a); i++) begin
          ring_in_step = 1'b1;
          @(posedge clk_core);
          #(DRIVE_NS);
          drive_ring_idle();
        end
      end

      OP_RING: begin
        if (a[23:12] != 12'h0) begin
          target = longint'(a[23:12]);
          if (step_cycle() > target) begin
            mismatch($sformatf("already past step cycle %0d", target));
          end
          core_ticks(target - step_cycle());
        end
        if (a[3]) begin
          step_origin = core_edges + 1;
        end
        ring_in_valid = a[0];
        ring_in_step = a[1];
        ring_in_consumed = a[2];
        ring_in_data = {b[7:0], c};
        @(posedge clk_core);
        #(DRIVE_NS);
        drive_ring_idle();
      end

      OP_FILL: begin
        fill_on = a[0];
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
        axi_queue.push_back(t);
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
        axi_queue.push_back(t);
      end

      OP_SYNC: begin
        axi_sync();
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
          axi_queue.push_back(t);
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
          axi_queue.push_back(t);
        end
      end

      OP_MASK: begin
        read_mask = c;
      end

      OP_SPIKE: begin
        expected_spikes.push_back({b[7:0], c});
      end

      OP_SPIKE_SYNC: begin
        for (int i = 0; i < int'(a) && expected_spikes.size() != 0; i++) begin
          core_tick();
        end
        if (expected_spikes.size() != 0) begin
          mismatch($sformatf("%0d spike packets never came out, first %h", expected_spikes.size(),
                             expected_spikes[0]));
          expected_spikes.delete();
        end
      end

      OP_SPIKE_FLUSH: begin
        expected_spikes.delete();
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
        pin_reference_edge = fabric_edges;
        if (b[4]) begin
          reopen_armed = 1'b1;
          reopen_deadline = pin_reference_edge + longint'(a[23:16]);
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
        guard_on = a[0];
        guard_start = pin_reference_edge + longint'(a[11:8]);
        guard_end = (b == 0) ? 64'h7FFF_FFFF_FFFF_FFFF : guard_start + longint'(b) - 1;
      end

      OP_REPEAT: begin
      end

      OP_READY_DELAY: begin
        ready_delay_max = int'(a);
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
        axi_queue.push_back(t);
      end

      OP_WATCHDOG: begin
        watchdog_limit = longint'(a) * 1024;
      end

      OP_SECTION: begin
        section = int'(a);
      end

      OP_STEP_READ: begin
        t = blank_txn();
        t.addr = 16'h000C;
        t.poll = 1'b1;
        t.step_read = 1'b1;
        axi_queue.push_back(t);
      end

      default: begin
        mismatch($sformatf("unknown command %h", word));
        done = 1'b1;
      end
    endcase
  endtask

  // Core resets across bus accesses to the memory windows (+hold_sweep, after
  // the command file). Each access is presented, and rst_core_n is pulled low
  // 0 to 9 core edges later, so that across the offsets the core takes an
  // access just before the port closes and passes it to a wrapper's request
  // registers in a cycle where the macro clocks are held. The memory pin checks
  // (tb/hhe_mem_check.sv) see that the macro clock stays still then. Here a
  // read answers OKAY with the word or SLVERR with zero, and a write answered
  // OKAY has been carried out, one answered SLVERR may or may not have been.
  localparam int SWEEP_OFFSETS = 10;

  task automatic sweep_reset_pulse(input bit write, input int offset, input int width);
    if (write) begin
      wait (s_axi_awvalid === 1'b1);
    end else begin
      wait (s_axi_arvalid === 1'b1);
    end
    if (offset > 0) begin
      repeat (offset) @(posedge clk_core);
      #(DRIVE_NS);
    end
    rst_core_n = 1'b0;
    repeat (width) @(posedge clk_core);
    #(DRIVE_NS);
    rst_core_n = 1'b1;
  endtask

  task automatic sweep_trial(input logic [15:0] addr, input bit wide, input bit write, input int offset,
                             input logic [31:0] value);
    logic [31:0] old_low;
    logic [31:0] old_high;
    logic [15:0] target;
    txn_t t;
    axi_sync();
    poll_read(addr, old_low);
    old_high = '0;
    if (wide) begin
      poll_read(addr + 16'd4, old_high);
    end
    target = wide ? addr + 16'd4 : addr;
    t = blank_txn();
    if (write) begin
      if (wide) begin
        // the staging register's low half, which a core reset also clears
        t.kind = TXN_WRITE;
        t.addr = addr;
        t.data = 32'h0;
        axi_queue.push_back(t);
        axi_sync();
        t = blank_txn();
      end
      t.kind = TXN_WRITE;
      t.addr = target;
      t.data = value;
      t.either = 1'b1;
      t.track = 1'b1;
    end else begin
      t.addr = target;
      t.either = 1'b1;
      t.expect_data = wide ? old_high : old_low;
    end
    axi_queue.push_back(t);
    sweep_reset_pulse(write, offset, 1 + offset % 2);
    axi_sync();
    if (write) begin
      t = blank_txn();
      t.addr = target;
      t.expect_data = value;
      t.alt_data = wide ? old_high : old_low;
      t.alt_if_error = 1'b1;
      axi_queue.push_back(t);
      if (wide) begin
        t = blank_txn();
        t.addr = addr;
        t.expect_data = 32'h0;
        t.alt_data = old_low;
        t.alt_if_error = 1'b1;
        axi_queue.push_back(t);
      end
      axi_sync();
    end
  endtask

  task automatic hold_sweep();
    logic [15:0] bases [8];
    longint held_before [hhe_mem_check_pkg::MAX_PORTS];
    string name;
    int word;
    bases = '{16'h2000, 16'h2800, 16'h3000, 16'h3800, 16'h4000, 16'h4400, 16'h4800, 16'h4C00};
    section = 100;
    fill_on = 1'b0;
    axi_sync();
    core_ticks(20);
    held_before = hhe_mem_check_pkg::held_requests;
    for (int m = 0; m < 8; m++) begin
      word = 37 + 11 * m;
      for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
        for (int write = 0; write < 2; write++) begin
          sweep_trial(m < 4 ? bases[m] + 16'(8 * word) : bases[m] + 16'(4 * word), m < 4, write != 0,
                      offset, 32'h5A00_0000 ^ 32'(m << 16) ^ 32'(offset << 8) ^ 32'(write));
        end
      end
    end
    axi_sync();
    core_ticks(20);
    // The sweep is meant to put a bus request of every memory into a held
    // cycle; if a change of latency moves the window, retune the offsets.
    for (int id = 0; id < hhe_mem_check_pkg::ports() && id < hhe_mem_check_pkg::MAX_PORTS; id++) begin
      name = hhe_mem_check_pkg::names[id];
      if (name.len() > 3 && name.substr(name.len() - 3, name.len() - 1) == "u_a"
          && hhe_mem_check_pkg::held_requests[id] == held_before[id]) begin
        mismatch($sformatf("hold sweep: no bus request of %s fell in a held cycle", name));
      end
    end
  endtask

  // watchdog
  initial begin
    watchdog_limit = 64'd8_000_000;
    forever begin
      @(posedge clk_core);
      if (core_edges > watchdog_limit) begin
        $display("MISMATCH %s watchdog: %0d core cycles", where(), watchdog_limit);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  initial begin : main
    bit done;
    string path;
    int index;

    errors = 0;
    reported = 0;
    max_reports = DEFAULT_REPORTS;
    void'($value$plusargs("max_reports=%d", max_reports));
    section = 0;
    cmd_index = 0;
    judging = 1'b0;
    step_origin = 0;
    step_length = 0;
    step_cycles_max = -1;
    steps_measured = 0;
    ring_mode = MODE_IGNORE;
    fill_on = 1'b0;
    fill_count = '0;
    read_mask = '1;
    ready_delay_max = 0;
    guard_on = 1'b0;
    guard_start = 0;
    guard_end = 0;
    reopen_armed = 1'b0;
    reopen_deadline = 0;
    port_taken = 1'b0;
    port_taken_edge = 0;
    pin_reference_edge = 0;
    tracked_resp = OKAY;
    read_outstanding = 1'b0;
    write_outstanding = 1'b0;
    spikes_seen = 0;
    packets_forwarded = 0;
    lfsr = 32'h2545F491;
    for (int i = 0; i < 3; i++) begin
      history_data[i] = '0;
      history_valid[i] = 1'b0;
      history_step[i] = 1'b0;
      history_consumed[i] = 1'b0;
    end

    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    drive_ring_idle();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    for (int i = 0; i < CMD_DEPTH; i++) begin
      commands[i] = '0;
    end
    path = {"tests/cases/", test_name, ".cmd"};
    $readmemh(path, commands);
    path = {"tests/cases/", test_name, ".dat"};
    $readmemh(path, data_words);
    $readmemh("tests/cases/tables.dat", table_words);
    if (commands[0][95:88] != OP_WATCHDOG) begin
      $display("MISMATCH no command file for test %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    $display("test %s, core clock %0.3f ns, clk_fabric on %s core edges", test_name, period_ns,
             fabric_phase == 1 ? "odd" : "even");

    // The first reset comes from the command file. Outputs are judged once it has
    // been held for a while, because a netlist starts from random state.
    index = 0;
    repeat_count = 0;
    done = 1'b0;
    while (!done) begin
      cmd_index = index;
      run_command(commands[index], done);
      if (!judging && rst_core_n === 1'b1 && rst_fabric_n === 1'b1 && core_edges > 8) begin
        judging = 1'b1;
      end
      if (commands[index][95:88] == OP_REPEAT) begin
        repeat_count = int'(commands[index][87:64]);
        repeat_first = index + 1;
        repeat_last = index + int'(commands[index][63:32]);
        index = repeat_first;
        if (repeat_count == 0) begin
          index = repeat_last + 1;
        end
      end else if (repeat_count > 0 && index == repeat_last) begin
        repeat_count = repeat_count - 1;
        index = (repeat_count > 0) ? repeat_first : index + 1;
      end else begin
        index = index + 1;
      end
      if (index >= CMD_DEPTH) begin
        mismatch("command file has no end");
        done = 1'b1;
      end
    end

    if ($test$plusargs("hold_sweep")) begin
      hold_sweep();
    end

    axi_sync();
    core_ticks(8);
    if (expected_spikes.size() != 0) begin
      mismatch($sformatf("%0d spike packets never came out, first %h", expected_spikes.size(),
                         expected_spikes[0]));
    end
    $display("test %s: %0d commands, %0d core cycles, %0d packets forwarded, %0d spikes, %0d steps measured",
             test_name, index, core_edges, packets_forwarded, spikes_seen, steps_measured);
    if (step_cycles_max >= 0) begin
      $display("FIGURE step_cycles %0d", step_cycles_max);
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
    if (errors != 0) begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
