// Step sequencer. It decides each strobe at the ring's middle stage, runs the
// phases idle, cell update and solve, and times every cell-update access from
// one issue pipeline: state reads, gate inputs, topology reads, write-back of
// the gates, d and b, and the site index for the synaptic current. It also
// grants bus accesses to the memories while idle, drives the unit clock-gate
// enables and keeps each neuron's spike compartment and its starting voltage.
module hhe_seq #(
  parameter int GATE_PIPES = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  // strobe decision and status
  input  logic         strobe_mid,
  input  logic         run_enable,
  output logic         step_start,
  output logic         overrun_event,
  output logic         busy,
  output logic         step_done,
  output logic [15:0]  step_cycles,

  // solve
  output logic         solve_start,
  input  logic         solve_done,

  // bus access to the memories
  input  logic         bus_mem_req,
  output logic         bus_mem_grant,

  // unit clock enables
  input  logic         syn_valid,
  output logic         cell_clock_en,
  output logic         sites_clock_en,
  output logic         hines_clock_en,

  // state and topology reads
  output logic         vm_read_en,
  output logic [7:0]   vm_read_addr,
  input  logic [27:0]  vm_rdata,
  output logic         hn_read_en,
  output logic [7:0]   hn_read_addr,
  input  logic [23:0]  hn_rdata,
  output logic         topo_read_en,
  output logic [7:0]   topo_read_addr,
  input  logic         topo_spike,

  // gate pipelines, pipe k at [16k +: 16], [12k +: 12], [8k +: 8], [64k +: 64]
  output logic [2:0]   pipe_valid,
  output logic [47:0]  pipe_voltage,
  output logic [35:0]  pipe_state,
  input  logic [2:0]   pipe_rate_en,
  input  logic [23:0]  pipe_rate_addr,
  output logic [191:0] pipe_rate_rdata,
  input  logic [35:0]  pipe_next_state,

  // rate tables m, h, n
  output logic [2:0]   rate_en,
  output logic [23:0]  rate_addr,
  input  logic [191:0] rate_rdata,

  // conductance unit and sites
  output logic [15:0]  cond_voltage,
  output logic [11:0]  cond_m,
  output logic [11:0]  cond_h,
  output logic [11:0]  cond_n,
  input  logic [23:0]  cond_diagonal,
  input  logic [23:0]  cond_rhs,
  output logic [7:0]   site_compartment,

  // write-back
  output logic         vm_write_en,
  output logic [7:0]   vm_write_addr,
  output logic [31:0]  vm_write_data,
  output logic [31:0]  vm_write_mask,
  output logic         hn_write_en,
  output logic [7:0]   hn_write_addr,
  output logic [31:0]  hn_write_data,
  output logic [31:0]  hn_write_mask,
  output logic         diag_write_en,
  output logic [7:0]   diag_write_addr,
  output logic [31:0]  diag_write_data,
  output logic [31:0]  diag_write_mask,
  output logic         rhs_write_en,
  output logic [7:0]   rhs_write_addr,
  output logic [31:0]  rhs_write_data,
  output logic [31:0]  rhs_write_mask,

  // spike compartments
  output logic [7:0]   spike_has,
  output logic [39:0]  spike_local,
  output logic [127:0] spike_vold
);

  // unit latencies
  localparam int MEM_LATENCY   = 3;
  localparam int GATE_LATENCY  = 12;
  localparam int DIAG_LATENCY  = 10;
  localparam int RHS_LATENCY   = 14;
  localparam int ISYN_OFFSET   = 13;
  localparam int SITES_LATENCY = 4;
  localparam int HINES_DRAIN   = 4;

  // offsets from a state read
  // Two pipes hold the first gates of a compartment one cycle longer, until
  // the third is done. The sites have every new stimulus 18 cycles after
  // step_start, well before the first site index, SITE_TAP + 1 cycles after it.
  localparam int COND_OFFSET = MEM_LATENCY + GATE_LATENCY + ((GATE_PIPES == 2) ? 1 : 0);
  localparam int TOPO_TAP    = COND_OFFSET - MEM_LATENCY;
  localparam int SITE_TAP    = COND_OFFSET + ISYN_OFFSET - SITES_LATENCY;
  localparam int DIAG_TAP    = COND_OFFSET + DIAG_LATENCY;
  localparam int RHS_TAP     = COND_OFFSET + RHS_LATENCY;
  localparam int VOLTAGE_DELAY = COND_OFFSET - MEM_LATENCY;

  // phases
  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    CELL  = 2'd1,
    SOLVE = 2'd2
  } phase_t;

  phase_t phase;
  logic   cell_last_write;

  assign step_start    = strobe_mid && run_enable && (phase == IDLE);
  assign overrun_event = strobe_mid && (phase != IDLE);
  assign busy          = (phase != IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= IDLE;
      solve_start <= 1'b0;
      step_done   <= 1'b0;
    end else begin
      solve_start <= 1'b0;
      step_done   <= 1'b0;
      case (phase)
        IDLE: begin
          if (step_start) begin
            phase <= CELL;
          end
        end
        CELL: begin
          if (cell_last_write) begin
            phase       <= SOLVE;
            solve_start <= 1'b1;
          end
        end
        SOLVE: begin
          if (solve_done) begin
            phase     <= IDLE;
            step_done <= 1'b1;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // step length, counted from the strobe at the pin, two cycles before the
  // middle stage
  logic [15:0] elapsed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elapsed     <= '0;
      step_cycles <= '0;
    end else begin
      if (step_start) begin
        elapsed <= 16'd4;
      end else if (busy && elapsed != 16'hFFFF) begin
        elapsed <= elapsed + 16'd1;
      end
      if (phase == SOLVE && solve_done) begin
        step_cycles <= elapsed;
      end
    end
  end

  // bus grant, idle only and at least four cycles apart
  logic [1:0] grant_gap;

  assign bus_mem_grant = (phase == IDLE) && bus_mem_req && (grant_gap == 2'd0)
                         && !(strobe_mid && run_enable);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_gap <= '0;
    end else if (bus_mem_grant) begin
      grant_gap <= 2'd3;
    end else if (grant_gap != 2'd0) begin
      grant_gap <= grant_gap - 2'd1;
    end
  end

  // clock enables
  logic [4:0] hines_drain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hines_drain <= '0;
    end else if (phase == SOLVE && solve_done) begin
      hines_drain <= 5'(HINES_DRAIN);
    end else if (hines_drain != 5'd0) begin
      hines_drain <= hines_drain - 5'd1;
    end
  end

  assign cell_clock_en  = step_start || (phase == CELL);
  assign sites_clock_en = syn_valid || step_start || (phase == CELL);
  assign hines_clock_en = (phase == SOLVE) || (hines_drain != 5'd0);

  // issue
  // Three pipes take one state read a cycle, two pipes take two reads in
  // every three cycles.
  localparam int ISSUE_SLOTS = (GATE_PIPES == 2) ? 384 : 256;

  logic       issue_active;
  logic [8:0] issue_slot;
  logic       next_slot_idle;
  logic       read_en;
  logic [7:0] read_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_slot   <= '0;
      read_en      <= 1'b0;
      read_index   <= '0;
    end else begin
      if (step_start) begin
        issue_active <= 1'b1;
        issue_slot   <= '0;
        read_en      <= 1'b1;
      end else if (issue_active) begin
        issue_active <= (issue_slot != 9'(ISSUE_SLOTS - 1));
        issue_slot   <= issue_slot + 9'd1;
        read_en      <= (issue_slot != 9'(ISSUE_SLOTS - 1)) && !next_slot_idle;
      end
      if (read_en) begin
        read_index <= read_index + 8'd1;
      end
    end
  end

  assign vm_read_en   = read_en;
  assign vm_read_addr = read_en ? read_index : 8'd0;
  assign hn_read_en   = read_en;
  assign hn_read_addr = read_en ? read_index : 8'd0;

  // one valid pipeline times everything after the read
  logic [RHS_TAP-1:0] cell_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_pipe <= '0;
    end else begin
      cell_pipe <= {cell_pipe[RHS_TAP-2:0], read_en};
    end
  end

  // each access point counts its own compartments, and every count wraps
  // back to zero after 256
  logic topo_valid;
  logic writeback_valid;
  logic site_valid;
  logic diag_valid;
  logic rhs_valid;

  assign topo_valid      = cell_pipe[TOPO_TAP-1];
  assign writeback_valid = cell_pipe[COND_OFFSET-1];
  assign site_valid      = cell_pipe[SITE_TAP-1];
  assign diag_valid      = cell_pipe[DIAG_TAP-1];
  assign rhs_valid       = cell_pipe[RHS_TAP-1];

  logic [7:0] topo_index;
  logic [7:0] writeback_index;
  logic [7:0] site_index;
  logic [7:0] diag_index;
  logic [7:0] rhs_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      topo_index      <= '0;
      writeback_index <= '0;
      site_index      <= '0;
      diag_index      <= '0;
      rhs_index       <= '0;
    end else begin
      topo_index      <= topo_index + 8'(topo_valid);
      writeback_index <= writeback_index + 8'(writeback_valid);
      site_index      <= site_index + 8'(site_valid);
      diag_index      <= diag_index + 8'(diag_valid);
      rhs_index       <= rhs_index + 8'(rhs_valid);
    end
  end

  assign cell_last_write = rhs_valid && (rhs_index == 8'd255);

  assign topo_read_en     = topo_valid;
  assign topo_read_addr   = topo_valid ? topo_index : 8'd0;
  assign site_compartment = site_index;

  // voltage at the start of the step, for the conductance unit and the
  // spike compartments
  logic [15:0] voltage_pipe [VOLTAGE_DELAY];

  always_ff @(posedge clk) begin
    voltage_pipe[0] <= vm_rdata[15:0];
    for (int i = 1; i < VOLTAGE_DELAY; i++) begin
      voltage_pipe[i] <= voltage_pipe[i-1];
    end
  end

  assign cond_voltage = voltage_pipe[VOLTAGE_DELAY-1];

  // gate pipelines and their tables
  generate
    if (GATE_PIPES == 2) begin : g_two_pipes
      // The three gates of two compartments A, B share both pipes over three
      // cycles: (m A, h A), (n A, m B), (h B, n B). The table of each pipe
      // follows the same pattern at the request and three cycles later at
      // the data, so one phase serves both.
      localparam int PHASE_DELAY = MEM_LATENCY + GATE_LATENCY;

      logic [1:0] issue_phase;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          issue_phase <= '0;
        end else if (step_start) begin
          issue_phase <= '0;
        end else if (issue_active) begin
          issue_phase <= (issue_phase == 2'd2) ? 2'd0 : issue_phase + 2'd1;
        end
      end

      assign next_slot_idle = (issue_phase == 2'd1);

      logic [PHASE_DELAY-1:0] slot_pipe;
      logic [1:0]             phase_pipe [PHASE_DELAY];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_pipe <= '0;
        end else begin
          slot_pipe <= {slot_pipe[PHASE_DELAY-2:0], issue_active};
        end
      end

      always_ff @(posedge clk) begin
        phase_pipe[0] <= issue_phase;
        for (int i = 1; i < PHASE_DELAY; i++) begin
          phase_pipe[i] <= phase_pipe[i-1];
        end
      end

      logic [1:0]  input_phase;
      logic [1:0]  request_phase;
      logic [1:0]  data_phase;
      logic [1:0]  output_phase;
      logic [15:0] held_voltage;
      logic [11:0] held_state_0;
      logic [11:0] held_state_1;
      logic [11:0] held_m;
      logic [11:0] held_h;
      logic [11:0] result_0;
      logic [11:0] result_1;

      assign input_phase   = phase_pipe[MEM_LATENCY-1];
      assign request_phase = phase_pipe[MEM_LATENCY];
      assign data_phase    = phase_pipe[2*MEM_LATENCY];
      assign output_phase  = phase_pipe[PHASE_DELAY-1];

      // operands
      assign pipe_valid = {1'b0, slot_pipe[MEM_LATENCY-1], slot_pipe[MEM_LATENCY-1]};

      always_comb begin
        case (input_phase)
          2'd0: begin
            pipe_voltage[15:0]  = vm_rdata[15:0];
            pipe_state[11:0]    = vm_rdata[27:16];
            pipe_voltage[31:16] = vm_rdata[15:0];
            pipe_state[23:12]   = hn_rdata[11:0];
          end
          2'd1: begin
            pipe_voltage[15:0]  = held_voltage;
            pipe_state[11:0]    = held_state_0;
            pipe_voltage[31:16] = vm_rdata[15:0];
            pipe_state[23:12]   = vm_rdata[27:16];
          end
          default: begin
            pipe_voltage[15:0]  = held_voltage;
            pipe_state[11:0]    = held_state_0;
            pipe_voltage[31:16] = held_voltage;
            pipe_state[23:12]   = held_state_1;
          end
        endcase
        pipe_voltage[47:32] = 16'd0;
        pipe_state[35:24]   = 12'd0;
      end

      always_ff @(posedge clk) begin
        if (input_phase == 2'd0) begin
          held_voltage <= vm_rdata[15:0];
          held_state_0 <= hn_rdata[23:12];
        end else if (input_phase == 2'd1) begin
          held_voltage <= vm_rdata[15:0];
          held_state_0 <= hn_rdata[11:0];
          held_state_1 <= hn_rdata[23:12];
        end
      end

      // tables
      logic [7:0] addr_0;
      logic [7:0] addr_1;

      assign addr_0 = pipe_rate_addr[7:0];
      assign addr_1 = pipe_rate_addr[15:8];

      always_comb begin
        rate_en   = 3'b000;
        rate_addr = 24'd0;
        case (request_phase)
          2'd0: begin
            rate_en   = {1'b0, pipe_rate_en[1], pipe_rate_en[0]};
            rate_addr = {8'd0, addr_1, addr_0};
          end
          2'd1: begin
            rate_en   = {pipe_rate_en[0], 1'b0, pipe_rate_en[1]};
            rate_addr = {addr_0, 8'd0, addr_1};
          end
          2'd2: begin
            rate_en   = {pipe_rate_en[1], pipe_rate_en[0], 1'b0};
            rate_addr = {addr_1, addr_0, 8'd0};
          end
          default: begin
            rate_en   = 3'b000;
            rate_addr = 24'd0;
          end
        endcase
      end

      always_comb begin
        case (data_phase)
          2'd0: begin
            pipe_rate_rdata[63:0]   = rate_rdata[63:0];
            pipe_rate_rdata[127:64] = rate_rdata[127:64];
          end
          2'd1: begin
            pipe_rate_rdata[63:0]   = rate_rdata[191:128];
            pipe_rate_rdata[127:64] = rate_rdata[63:0];
          end
          default: begin
            pipe_rate_rdata[63:0]   = rate_rdata[127:64];
            pipe_rate_rdata[127:64] = rate_rdata[191:128];
          end
        endcase
        pipe_rate_rdata[191:128] = 64'd0;
      end

      // results realigned per compartment
      assign result_0 = pipe_next_state[11:0];
      assign result_1 = pipe_next_state[23:12];

      always_ff @(posedge clk) begin
        if (output_phase == 2'd0) begin
          held_m <= result_0;
          held_h <= result_1;
        end else if (output_phase == 2'd1) begin
          held_m <= result_1;
        end
      end

      assign cond_m = held_m;
      assign cond_h = (output_phase == 2'd1) ? held_h : result_0;
      assign cond_n = (output_phase == 2'd1) ? result_0 : result_1;

      /* verilator lint_off UNUSEDSIGNAL */
      logic unused_third_pipe;
      assign unused_third_pipe = ^{pipe_rate_en[2], pipe_rate_addr[23:16], pipe_next_state[35:24]};
      /* verilator lint_on UNUSEDSIGNAL */
    end else begin : g_three_pipes
      assign next_slot_idle  = 1'b0;
      assign pipe_valid      = {3{cell_pipe[MEM_LATENCY-1]}};
      assign pipe_voltage    = {3{vm_rdata[15:0]}};
      assign pipe_state      = {hn_rdata[23:12], hn_rdata[11:0], vm_rdata[27:16]};
      assign rate_en         = pipe_rate_en;
      assign rate_addr       = pipe_rate_addr;
      assign pipe_rate_rdata = rate_rdata;
      assign cond_m          = pipe_next_state[11:0];
      assign cond_h          = pipe_next_state[23:12];
      assign cond_n          = pipe_next_state[35:24];
    end
  endgenerate

  // write-back of the gates, then d and b
  assign vm_write_en   = writeback_valid;
  assign vm_write_addr = writeback_valid ? writeback_index : 8'd0;
  assign vm_write_data = writeback_valid ? {4'd0, cond_m, 16'd0} : 32'd0;
  assign vm_write_mask = writeback_valid ? 32'h0FFF_0000 : 32'd0;

  assign hn_write_en   = writeback_valid;
  assign hn_write_addr = writeback_valid ? writeback_index : 8'd0;
  assign hn_write_data = writeback_valid ? {8'd0, cond_n, cond_h} : 32'd0;
  assign hn_write_mask = writeback_valid ? 32'h00FF_FFFF : 32'd0;

  assign diag_write_en   = diag_valid;
  assign diag_write_addr = diag_valid ? diag_index : 8'd0;
  assign diag_write_data = diag_valid ? 32'(signed'(cond_diagonal)) : 32'd0;
  assign diag_write_mask = {32{diag_valid}};

  assign rhs_write_en   = rhs_valid;
  assign rhs_write_addr = rhs_valid ? rhs_index : 8'd0;
  assign rhs_write_data = rhs_valid ? 32'(signed'(cond_rhs)) : 32'd0;
  assign rhs_write_mask = {32{rhs_valid}};

  // spike compartments
  // A later flagged compartment of a neuron overwrites an earlier one, which
  // leaves the highest local index.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spike_has   <= '0;
      spike_local <= '0;
      spike_vold  <= '0;
    end else if (step_start) begin
      spike_has <= '0;
    end else if (writeback_valid && topo_spike) begin
      spike_has[writeback_index[7:5]]            <= 1'b1;
      spike_local[5*writeback_index[7:5] +: 5]   <= writeback_index[4:0];
      spike_vold[16*writeback_index[7:5] +: 16]  <= cond_voltage;
    end
  end

endmodule
