// Step sequencer. It decides each strobe at the ring's middle stage, runs the
// phases idle, cell update and solve, and times every cell-update access from
// one issue pipeline: state reads, gate inputs, topology reads, write-back of
// the gates, d and b, and the site index for the synaptic current. The gate
// pipelines and u_state_hn sit in the north band, so their controls leave here
// early by the two band-crossing registers of the top. It also grants bus
// accesses to the memories while idle, drives the unit clock-gate enables and
// keeps each neuron's spike compartment and its starting voltage.
module hhe_seq #(
  parameter int GATE_PIPES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // strobe decision and status
  input  logic         strobe_in,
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

  // state and topology reads, u_state_hn before the band crossing
  output logic         vm_read_en,
  output logic [7:0]   vm_read_addr,
  input  logic [15:0]  vm_rdata,
  output logic         hn_read_en,
  output logic [7:0]   hn_read_addr,
  output logic         topo_read_en,
  output logic [7:0]   topo_read_addr,
  input  logic         topo_spike,

  // gate pipelines and u_state_hn writes, before the band crossing
  output logic         pipe_valid,
  output logic [1:0]   pipe_phase,
  output logic         hn_write_en,
  output logic [7:0]   hn_write_addr,

  // conductance unit and sites, new m after the band crossing
  output logic [15:0]  cond_voltage,
  input  logic [11:0]  cond_m,
  input  logic [23:0]  cond_diagonal,
  input  logic [23:0]  cond_rhs,
  output logic [7:0]   site_compartment,

  // write-back
  output logic         vm_write_en,
  output logic [7:0]   vm_write_addr,
  output logic [31:0]  vm_write_data,
  output logic [31:0]  vm_write_mask,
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
  localparam int CROSSING      = 2;
  localparam int GATE_LATENCY  = 13;
  localparam int DIAG_LATENCY  = 10;
  localparam int RHS_LATENCY   = 16;
  localparam int ISYN_OFFSET   = 15;
  localparam int SITES_LATENCY = 4;
  localparam int HINES_DRAIN   = 4;

  // offsets from a state read
  // The new gates reach hhe_cond after the read, both band crossings and the
  // gate pipeline. Two pipes hold the first gates of a compartment one cycle
  // longer, until the third is done. The u_state_hn write is issued two
  // crossings ahead of COND_OFFSET, so that it reaches the north band together
  // with the new gates. The sites have every new stimulus 18 cycles after
  // step_start, well before the first site index, SITE_TAP + 1 cycles after it.
  localparam int COND_OFFSET   = MEM_LATENCY + 2 * CROSSING + GATE_LATENCY + ((GATE_PIPES == 2) ? 1 : 0);
  localparam int TOPO_TAP      = COND_OFFSET - MEM_LATENCY;
  localparam int HN_WRITE_TAP  = COND_OFFSET - 2 * CROSSING;
  localparam int SITE_TAP      = COND_OFFSET + ISYN_OFFSET - SITES_LATENCY;
  localparam int DIAG_TAP      = COND_OFFSET + DIAG_LATENCY;
  localparam int RHS_TAP       = COND_OFFSET + RHS_LATENCY;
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

  // bus grant
  // The grant is decided a cycle ahead and leaves from a register, because it
  // drives the bus requests of all eight wrappers across the die. A strobe in
  // the ring's input or middle stage blocks it, so the last grant before a
  // step comes two cycles before the step's first memory request (the state
  // read one cycle after step_start). Grants are at least four cycles apart.
  logic       grant_next;
  logic [1:0] grant_gap;

  assign grant_next = (phase == IDLE) && bus_mem_req && (grant_gap == 2'd0) && !strobe_in && !strobe_mid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_mem_grant <= 1'b0;
      grant_gap     <= '0;
    end else begin
      bus_mem_grant <= grant_next;
      if (grant_next) begin
        grant_gap <= 2'd3;
      end else if (grant_gap != 2'd0) begin
        grant_gap <= grant_gap - 2'd1;
      end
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
  logic hn_write_valid;
  logic writeback_valid;
  logic site_valid;
  logic diag_valid;
  logic rhs_valid;

  assign topo_valid      = cell_pipe[TOPO_TAP-1];
  assign hn_write_valid  = cell_pipe[HN_WRITE_TAP-1];
  assign writeback_valid = cell_pipe[COND_OFFSET-1];
  assign site_valid      = cell_pipe[SITE_TAP-1];
  assign diag_valid      = cell_pipe[DIAG_TAP-1];
  assign rhs_valid       = cell_pipe[RHS_TAP-1];

  logic [7:0] topo_index;
  logic [7:0] hn_write_index;
  logic [7:0] writeback_index;
  logic [7:0] site_index;
  logic [7:0] diag_index;
  logic [7:0] rhs_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      topo_index      <= '0;
      hn_write_index  <= '0;
      writeback_index <= '0;
      site_index      <= '0;
      diag_index      <= '0;
      rhs_index       <= '0;
    end else begin
      topo_index      <= topo_index + 8'(topo_valid);
      hn_write_index  <= hn_write_index + 8'(hn_write_valid);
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
    voltage_pipe[0] <= vm_rdata;
    for (int i = 1; i < VOLTAGE_DELAY; i++) begin
      voltage_pipe[i] <= voltage_pipe[i-1];
    end
  end

  assign cond_voltage = voltage_pipe[VOLTAGE_DELAY-1];

  // gate pipeline controls
  generate
    if (GATE_PIPES == 2) begin : g_two_pipes
      // The three gates of two compartments A, B share both pipes over three
      // cycles: (m A, h A), (n A, m B), (h B, n B). The read of the third slot
      // is left out, and the phase goes north with the valid bits.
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

      logic [MEM_LATENCY-1:0] slot_pipe;
      logic [1:0]             phase_pipe [MEM_LATENCY];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_pipe <= '0;
          for (int i = 0; i < MEM_LATENCY; i++) begin
            phase_pipe[i] <= '0;
          end
        end else begin
          slot_pipe     <= {slot_pipe[MEM_LATENCY-2:0], issue_active};
          phase_pipe[0] <= issue_phase;
          for (int i = 1; i < MEM_LATENCY; i++) begin
            phase_pipe[i] <= phase_pipe[i-1];
          end
        end
      end

      assign pipe_valid = slot_pipe[MEM_LATENCY-1];
      assign pipe_phase = phase_pipe[MEM_LATENCY-1];
    end else begin : g_three_pipes
      assign next_slot_idle = 1'b0;
      assign pipe_valid     = cell_pipe[MEM_LATENCY-1];
      assign pipe_phase     = 2'd0;
    end
  endgenerate

  // write-back of the gates, then d and b
  assign vm_write_en   = writeback_valid;
  assign vm_write_addr = writeback_valid ? writeback_index : 8'd0;
  assign vm_write_data = writeback_valid ? {4'd0, cond_m, 16'd0} : 32'd0;
  assign vm_write_mask = writeback_valid ? 32'h0FFF_0000 : 32'd0;

  assign hn_write_en   = hn_write_valid;
  assign hn_write_addr = hn_write_valid ? hn_write_index : 8'd0;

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
  // leaves the highest local index. The neuron is chosen by a compare and not
  // by a variable part-select, because Yosys writes such a part-select out as
  // a select at a negative offset, and Verilator gets that select wrong.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spike_has   <= '0;
      spike_local <= '0;
      spike_vold  <= '0;
    end else if (step_start) begin
      spike_has <= '0;
    end else if (writeback_valid && topo_spike) begin
      for (int n = 0; n < 8; n++) begin
        if (writeback_index[7:5] == 3'(n)) begin
          spike_has[n]           <= 1'b1;
          spike_local[5*n +: 5]  <= writeback_index[4:0];
          spike_vold[16*n +: 16] <= cond_voltage;
        end
      end
    end
  end

endmodule
