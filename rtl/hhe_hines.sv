// Hines solve of the eight neurons: elimination from local index 31 down to 0,
// then back-substitution from 0 up to 31, one slot per neuron and round. An
// elimination round lasts 10 cycles when every child updates its previous
// compartment, whose d and b are then forwarded, and 16 cycles when some child
// updates another parent by read-modify-write in the solve memories.
// Back-substitution rounds last 8 cycles and use the factor and d-update
// products of elimination for V and the coupling term.
module hhe_hines (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         solve_start,
  output logic         solve_done,
  input  logic [15:0]  threshold,
  input  logic [7:0]   spike_has,
  input  logic [39:0]  spike_local,
  input  logic [127:0] spike_vold,
  output logic         spike_valid,
  output logic [2:0]   spike_neuron,
  output logic         diag_a_en,
  output logic         diag_a_we,
  output logic [7:0]   diag_a_addr,
  output logic [31:0]  diag_a_wdata,
  output logic [31:0]  diag_a_bm,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  diag_a_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         diag_b_en,
  output logic         diag_b_we,
  output logic [7:0]   diag_b_addr,
  output logic [31:0]  diag_b_wdata,
  output logic [31:0]  diag_b_bm,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  diag_b_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         rhs_a_en,
  output logic         rhs_a_we,
  output logic [7:0]   rhs_a_addr,
  output logic [31:0]  rhs_a_wdata,
  output logic [31:0]  rhs_a_bm,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  rhs_a_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         rhs_b_en,
  output logic         rhs_b_we,
  output logic [7:0]   rhs_b_addr,
  output logic [31:0]  rhs_b_wdata,
  output logic [31:0]  rhs_b_bm,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  rhs_b_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         topo_en,
  output logic         topo_we,
  output logic [7:0]   topo_addr,
  output logic [63:0]  topo_wdata,
  output logic [63:0]  topo_bm,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  topo_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         vm_a_en,
  output logic         vm_a_we,
  output logic [7:0]   vm_a_addr,
  output logic [31:0]  vm_a_wdata,
  output logic [31:0]  vm_a_bm,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  vm_a_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         vm_b_en,
  output logic         vm_b_we,
  output logic [7:0]   vm_b_addr,
  output logic [31:0]  vm_b_wdata,
  output logic [31:0]  vm_b_bm
);

  localparam int ELIM_LOOP = 10;
  localparam int BACK_LOOP = 8;

  // An elimination token is emitted four cycles before its slot (age 4) and
  // lives to age 20, where a forwarded update leaves the delay line.
  localparam int ELIM_SLOT = 4;
  localparam int ELIM_AGES = 21;
  localparam int BACK_AGES = 16;

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_ELIM = 2'd1;
  localparam logic [1:0] PHASE_BACK = 2'd2;

  function automatic logic [23:0] saturate(input logic signed [25:0] value);
    if (value > 26'sh7F_FFFF) begin
      return 24'h7F_FFFF;
    end else if (value < -26'sh80_0000) begin
      return 24'h80_0000;
    end else begin
      return value[23:0];
    end
  endfunction

  // phase and round control
  logic [1:0] phase;
  logic [3:0] round_cycle;
  logic [4:0] round_local;
  logic       round_prefetch;
  logic       round_long;
  logic [7:0] back_count;
  logic       round_last_cycle;

  assign round_last_cycle = round_cycle == (round_long ? 4'd15 : 4'd9);

  // next-round topology per neuron
  logic [23:0] next_a [8];
  logic [4:0]  next_parent [8];
  logic [7:0]  next_forward;
  logic [7:0]  next_update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase          <= PHASE_IDLE;
      round_cycle    <= '0;
      round_local    <= '0;
      round_prefetch <= 1'b0;
      round_long     <= 1'b0;
      back_count     <= '0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (solve_start) begin
            phase          <= PHASE_ELIM;
            round_cycle    <= '0;
            round_local    <= 5'd31;
            round_prefetch <= 1'b1;
            round_long     <= 1'b0;
          end
        end
        PHASE_ELIM: begin
          round_cycle <= round_cycle + 4'd1;
          // The entries of this round are all in by cycle 3, and neuron 0
          // overwrites its own with the next round's at the end of cycle 5.
          if (!round_prefetch && round_cycle == 4'd4) begin
            round_long <= |next_update;
          end
          if (round_last_cycle) begin
            round_cycle <= '0;
            if (round_prefetch) begin
              round_prefetch <= 1'b0;
            end else if (round_local == '0) begin
              back_count <= '0;
              phase      <= PHASE_BACK;
            end else begin
              round_local <= round_local - 5'd1;
            end
          end
        end
        PHASE_BACK: begin
          back_count <= back_count + 8'd1;
          if (back_count == 8'd255) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // elimination slots
  // Neuron j is emitted in cycle j + 1 of both templates, which differ only
  // in length. A neuron's slots are therefore 10 or 16 cycles apart, and the
  // 16-cycle round leaves room for the parent reads and writes.
  logic       emit_valid;
  logic [2:0] emit_neuron;
  logic       emit_work;
  logic       emit_fetch;
  logic [4:0] emit_fetch_local;

  assign emit_valid       = phase == PHASE_ELIM && round_cycle >= 4'd1 && round_cycle <= 4'd8;
  assign emit_neuron      = 3'(round_cycle - 4'd1);
  assign emit_work        = emit_valid && !round_prefetch;
  assign emit_fetch       = emit_valid && (round_prefetch || round_local != '0);
  assign emit_fetch_local = round_prefetch ? 5'd31 : round_local - 5'd1;

  // elimination token pipeline, indexed by age
  logic       elim_work [1:ELIM_AGES-1];
  logic [2:0] elim_neuron [1:ELIM_AGES-1];
  logic [4:0] elim_local [1:10];
  logic       elim_fetch [1:4];
  logic [4:0] elim_fetch_local [1:4];
  logic [4:0] elim_parent [ELIM_SLOT+1:18];
  logic       elim_update [ELIM_SLOT+1:18];
  logic       elim_forward [ELIM_SLOT+1:ELIM_AGES-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int age = 1; age < ELIM_AGES; age++) begin
        elim_work[age]   <= 1'b0;
        elim_neuron[age] <= '0;
      end
      for (int age = 1; age <= 4; age++) begin
        elim_fetch[age]       <= 1'b0;
        elim_fetch_local[age] <= '0;
      end
      for (int age = 1; age <= 10; age++) begin
        elim_local[age] <= '0;
      end
      for (int age = ELIM_SLOT + 1; age <= 18; age++) begin
        elim_parent[age] <= '0;
        elim_update[age] <= 1'b0;
      end
      for (int age = ELIM_SLOT + 1; age < ELIM_AGES; age++) begin
        elim_forward[age] <= 1'b0;
      end
    end else begin
      elim_work[1]        <= emit_work;
      elim_neuron[1]      <= emit_neuron;
      elim_local[1]       <= round_local;
      elim_fetch[1]       <= emit_fetch;
      elim_fetch_local[1] <= emit_fetch_local;
      for (int age = 2; age < ELIM_AGES; age++) begin
        elim_work[age]   <= elim_work[age-1];
        elim_neuron[age] <= elim_neuron[age-1];
      end
      for (int age = 2; age <= 4; age++) begin
        elim_fetch[age]       <= elim_fetch[age-1];
        elim_fetch_local[age] <= elim_fetch_local[age-1];
      end
      for (int age = 2; age <= 10; age++) begin
        elim_local[age] <= elim_local[age-1];
      end
      elim_parent[ELIM_SLOT+1]  <= next_parent[elim_neuron[ELIM_SLOT]];
      elim_update[ELIM_SLOT+1]  <= elim_work[ELIM_SLOT] && next_update[elim_neuron[ELIM_SLOT]];
      elim_forward[ELIM_SLOT+1] <= elim_work[ELIM_SLOT] && next_forward[elim_neuron[ELIM_SLOT]];
      for (int age = ELIM_SLOT + 2; age <= 18; age++) begin
        elim_parent[age] <= elim_parent[age-1];
        elim_update[age] <= elim_update[age-1];
      end
      for (int age = ELIM_SLOT + 2; age < ELIM_AGES; age++) begin
        elim_forward[age] <= elim_forward[age-1];
      end
    end
  end

  // next-round topology, fetched at emission
  // The entry arrives in the slot cycle and is written at its end, after the
  // slot has taken the current one.
  logic [23:0] fetched_a;
  logic [4:0]  fetched_parent;
  logic        fetched_root;
  logic [4:0]  fetched_local;
  logic        fetched_forward;

  assign fetched_a       = topo_rdata[23:0];
  assign fetched_parent  = topo_rdata[52:48];
  assign fetched_root    = topo_rdata[53];
  assign fetched_local   = elim_fetch_local[4];
  assign fetched_forward = !fetched_root && fetched_local != '0 && fetched_parent == fetched_local - 5'd1;

  always_ff @(posedge clk) begin
    if (elim_fetch[4]) begin
      next_a[elim_neuron[4]]       <= fetched_a;
      next_parent[elim_neuron[4]]  <= fetched_parent;
      next_forward[elim_neuron[4]] <= fetched_forward;
      next_update[elim_neuron[4]]  <= !fetched_root && !fetched_forward;
    end
  end

  // forwarded update
  // The child's update leaves its product at age 14. The parent's slot comes
  // 10 cycles later after a short round and takes it from the product, or 16
  // cycles later after a long one and takes it from the end of the delay line.
  logic [23:0] update_d;
  logic [23:0] update_b;
  logic [23:0] update_d_delay [15:20];
  logic [23:0] update_b_delay [15:20];
  logic        forward_short;
  logic        forward_long;
  logic [23:0] forward_b;

  always_ff @(posedge clk) begin
    update_d_delay[15] <= update_d;
    update_b_delay[15] <= update_b;
    for (int age = 16; age <= 20; age++) begin
      update_d_delay[age] <= update_d_delay[age-1];
      update_b_delay[age] <= update_b_delay[age-1];
    end
  end

  // Both selects are decided a cycle ahead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_short <= 1'b0;
      forward_long  <= 1'b0;
    end else begin
      forward_short <= elim_work[13] && elim_forward[13] && elim_neuron[13] == elim_neuron[ELIM_SLOT-1];
      forward_long  <= elim_work[19] && elim_forward[19] && elim_neuron[19] == elim_neuron[ELIM_SLOT-1];
    end
  end

  always_comb begin
    if (forward_short) begin
      forward_b = update_b;
    end else if (forward_long) begin
      forward_b = update_b_delay[20];
    end else begin
      forward_b = '0;
    end
  end

  // final d and b of the slot
  // d is in the elimination loop, so both of its differences are formed
  // before the select, which then waits only for the faster one. b waits for
  // the factor anyway: its operands are registered, then added, then
  // saturated.
  logic [23:0] d_short;
  logic [23:0] d_long;
  logic [23:0] d_final;
  logic [23:0] rhs_read;
  logic [23:0] b_forward;
  logic [25:0] b_sum;
  logic [23:0] b_final [ELIM_SLOT+3:12];
  logic [23:0] a_slot [ELIM_SLOT+1:12];

  // back-substitution terms that share the elimination registers and products
  logic        back_coupling_load;
  logic        back_coupling_valid;
  logic        back_voltage_valid;
  logic        back_sum_valid;
  logic [23:0] back_a;
  logic [23:0] back_sum;
  logic [23:0] back_r;

  assign d_short = saturate(26'(signed'(diag_a_rdata[23:0])) - 26'(signed'(update_d)));
  assign d_long  = saturate(26'(signed'(diag_a_rdata[23:0])) - 26'(signed'(update_d_delay[20])));

  always_ff @(posedge clk) begin
    if (forward_short) begin
      d_final <= d_short;
    end else if (forward_long) begin
      d_final <= d_long;
    end else begin
      d_final <= diag_a_rdata[23:0];
    end
    rhs_read             <= rhs_a_rdata[23:0];
    b_forward            <= forward_b;
    b_sum                <= 26'(signed'(rhs_read)) + 26'(signed'(b_forward));
    b_final[ELIM_SLOT+3] <= saturate(b_sum);
    a_slot[ELIM_SLOT+1]  <= next_a[elim_neuron[ELIM_SLOT]];
    for (int age = ELIM_SLOT + 4; age <= 12; age++) begin
      b_final[age] <= b_final[age-1];
    end
    for (int age = ELIM_SLOT + 2; age <= 12; age++) begin
      a_slot[age] <= a_slot[age-1];
    end
    // a back-substitution token takes these two registers when it needs them
    if (back_sum_valid) begin
      a_slot[10] <= back_sum;
    end
    if (back_coupling_load) begin
      a_slot[12] <= back_a;
    end
  end

  // reciprocal at age 10
  logic [23:0] reciprocal;

  hhe_recip u_recip (
    .clk (clk),
    .d   (d_final),
    .r   (reciprocal)
  );

  // elimination factor at age 12, also V = P(s, r, 22, 16) in back-substitution
  logic [23:0] factor;

  hhe_mul_shift #(
    .SHIFT     (14),
    .ALT_SHIFT (22)
  ) u_mul_factor (
    .clk       (clk),
    .a         (a_slot[10]),
    .b         (back_voltage_valid ? back_r : reciprocal),
    .alternate (back_voltage_valid),
    .y         (factor)
  );

  // parent updates at age 14, the d product also P(a, V_p, 8, 24) in back-substitution
  logic [15:0] coupling_v;

  hhe_mul_shift #(
    .SHIFT     (16),
    .ALT_SHIFT (8)
  ) u_mul_update_d (
    .clk       (clk),
    .a         (a_slot[12]),
    .b         (back_coupling_valid ? 24'(signed'(coupling_v)) : factor),
    .alternate (back_coupling_valid),
    .y         (update_d)
  );

  hhe_mul #(
    .AW      (24),
    .BW      (24),
    .ASIGNED (1'b1),
    .BSIGNED (1'b1),
    .SHIFT   (16),
    .OW      (24),
    .OSIGNED (1'b1),
    .STAGES  (2)
  ) u_mul_update_b (
    .clk (clk),
    .a   (b_final[12]),
    .b   (factor),
    .y   (update_b)
  );

  // read-modify-write of another parent
  // The 16-cycle round has port A free for the parent at age 8 and port B at
  // age 18, so its d and b wait six cycles and meet the update in the delay
  // line.
  // The sums are formed at age 16 and saturated at age 17, ready for the
  // write at age 18.
  logic [23:0] parent_d [13:16];
  logic [23:0] parent_b [13:16];
  logic [25:0] parent_d_raw;
  logic [25:0] parent_b_raw;
  logic [23:0] parent_d_sum;
  logic [23:0] parent_b_sum;

  always_ff @(posedge clk) begin
    parent_d[13] <= diag_a_rdata[23:0];
    parent_b[13] <= rhs_a_rdata[23:0];
    for (int age = 14; age <= 16; age++) begin
      parent_d[age] <= parent_d[age-1];
      parent_b[age] <= parent_b[age-1];
    end
    parent_d_raw <= 26'(signed'(parent_d[16])) - 26'(signed'(update_d_delay[16]));
    parent_b_raw <= 26'(signed'(parent_b[16])) + 26'(signed'(update_b_delay[16]));
    parent_d_sum <= saturate(parent_d_raw);
    parent_b_sum <= saturate(parent_b_raw);
  end

  // back-substitution token pipeline
  // Topology is read at age 0, a parent's V at age 4, b at age 6 and r at
  // age 7, and both are registered here as they arrive. The coupling
  // product starts at age 9, the sum s is formed at age 11 and V leaves the
  // shared factor product at age 14.
  logic       back_emit;
  logic       back_valid [1:BACK_AGES-1];
  logic [2:0] back_neuron [1:BACK_AGES-1];
  logic [4:0] back_local [1:14];
  logic       back_root [5:8];
  logic       back_forward [5:8];
  logic [23:0] back_a_pipe [5:8];

  logic [4:0] back_parent;
  logic       back_parent_root;
  logic       back_parent_forward;

  assign back_emit           = (phase == PHASE_BACK);
  assign back_parent         = topo_rdata[52:48];
  assign back_parent_root    = topo_rdata[53];
  assign back_parent_forward = back_local[4] != '0 && back_parent == back_local[4] - 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int age = 1; age < BACK_AGES; age++) begin
        back_valid[age]  <= 1'b0;
        back_neuron[age] <= '0;
      end
      for (int age = 1; age <= 14; age++) begin
        back_local[age] <= '0;
      end
      for (int age = 5; age <= 8; age++) begin
        back_root[age] <= 1'b0;
      end
      for (int age = 5; age <= 8; age++) begin
        back_forward[age] <= 1'b0;
      end
    end else begin
      back_valid[1]  <= back_emit;
      back_neuron[1] <= back_count[2:0];
      back_local[1]  <= back_count[7:3];
      for (int age = 2; age < BACK_AGES; age++) begin
        back_valid[age]  <= back_valid[age-1];
        back_neuron[age] <= back_neuron[age-1];
      end
      for (int age = 2; age <= 14; age++) begin
        back_local[age] <= back_local[age-1];
      end
      back_root[5]    <= back_parent_root;
      back_forward[5] <= back_parent_forward;
      for (int age = 6; age <= 8; age++) begin
        back_root[age] <= back_root[age-1];
      end
      for (int age = 6; age <= 8; age++) begin
        back_forward[age] <= back_forward[age-1];
      end
    end
  end

  // back-substitution datapath
  // The previous compartment's V is taken from the slot eight cycles back,
  // two cycles after it left the product. A root's coupling product is made
  // zero by its voltage input, so s = b (+) 0 = b needs no select of its own.
  logic [15:0] new_v;
  logic [15:0] previous_v [1:2];

  always_ff @(posedge clk) begin
    back_a_pipe[5] <= topo_rdata[23:0];
    for (int age = 6; age <= 8; age++) begin
      back_a_pipe[age] <= back_a_pipe[age-1];
    end
    if (back_root[8]) begin
      coupling_v <= '0;
    end else begin
      coupling_v <= back_forward[8] ? previous_v[2] : vm_a_rdata[15:0];
    end
    previous_v[1] <= new_v;
    previous_v[2] <= previous_v[1];
    back_r        <= diag_a_rdata[23:0];
  end

  assign back_a              = back_a_pipe[8];
  assign back_coupling_load  = back_valid[8];
  assign back_coupling_valid = back_valid[9];
  assign back_sum_valid      = back_valid[11];
  assign back_voltage_valid  = back_valid[12];
  assign back_sum            = saturate(26'(signed'(rhs_read)) + 26'(signed'(update_d)));

  // V = sat(y, 16), which equals the specified P(s, r, 22, 16)
  always_comb begin
    if (signed'(factor) > 24'sh00_7FFF) begin
      new_v = 16'h7FFF;
    end else if (signed'(factor) < -24'sh00_8000) begin
      new_v = 16'h8000;
    end else begin
      new_v = factor[15:0];
    end
  end

  logic [15:0] vm_b_word;

  // spike check and done
  // The check takes two cycles: the spike compartment's match and old V are
  // registered with the new V, and the two comparisons follow. A spike thus
  // comes one cycle after its V write request, and the last one in the cycle
  // after solve_done, which is still before the step count moves on.
  logic [2:0]  check_neuron;
  logic        check_armed;
  logic [15:0] check_vold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_neuron <= '0;
      check_armed  <= 1'b0;
    end else begin
      check_neuron <= back_neuron[14];
      check_armed  <= back_valid[14] && spike_has[back_neuron[14]]
                      && back_local[14] == spike_local[back_neuron[14]*5 +: 5];
    end
  end

  always_ff @(posedge clk) begin
    check_vold <= spike_vold[back_neuron[14]*16 +: 16];
  end

  // vm_b_word holds the new V of every armed check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spike_valid  <= 1'b0;
      spike_neuron <= '0;
      solve_done   <= 1'b0;
    end else begin
      spike_valid  <= 1'b0;
      spike_neuron <= '0;
      if (check_armed && signed'(check_vold) < signed'(threshold) && signed'(threshold) <= signed'(vm_b_word)) begin
        spike_valid  <= 1'b1;
        spike_neuron <= check_neuron;
      end
      solve_done <= back_valid[14] && back_neuron[14] == 3'd7 && back_local[14] == 5'd31;
    end
  end

  // request bundles
  // The template gives each port at most one request per cycle, and the
  // assertions below check it.
  logic own_read;
  logic parent_read;
  logic own_write;
  logic parent_write;
  logic back_topology_read;
  logic back_v_read;
  logic back_b_read;
  logic back_r_read;
  logic back_v_write;

  assign own_read           = emit_work;
  assign parent_read        = elim_work[8] && elim_update[8];
  assign own_write          = elim_work[10];
  assign parent_write       = elim_work[18] && elim_update[18];
  assign back_topology_read = back_emit;
  assign back_v_read        = back_valid[4] && !back_parent_root && !back_parent_forward;
  assign back_b_read        = back_valid[6];
  assign back_r_read        = back_valid[7];
  assign back_v_write       = back_valid[14];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diag_a_en   <= 1'b0;
      diag_a_addr <= '0;
      rhs_a_en    <= 1'b0;
      rhs_a_addr  <= '0;
    end else begin
      diag_a_en   <= own_read || parent_read || back_r_read;
      rhs_a_en    <= own_read || parent_read || back_b_read;
      diag_a_addr <= '0;
      rhs_a_addr  <= '0;
      if (own_read) begin
        diag_a_addr <= {emit_neuron, round_local};
        rhs_a_addr  <= {emit_neuron, round_local};
      end else if (parent_read) begin
        diag_a_addr <= {elim_neuron[8], elim_parent[8]};
        rhs_a_addr  <= {elim_neuron[8], elim_parent[8]};
      end else begin
        if (back_r_read) begin
          diag_a_addr <= {back_neuron[7], back_local[7]};
        end
        if (back_b_read) begin
          rhs_a_addr <= {back_neuron[6], back_local[6]};
        end
      end
    end
  end

  assign diag_a_we    = 1'b0;
  assign diag_a_wdata = '0;
  assign diag_a_bm    = '0;
  assign rhs_a_we     = 1'b0;
  assign rhs_a_wdata  = '0;
  assign rhs_a_bm     = '0;

  // Port B masks and the sign bits of the written words follow other
  // registers, so they need no registers of their own.
  logic [23:0] diag_b_word;
  logic [23:0] rhs_b_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diag_b_en   <= 1'b0;
      diag_b_we   <= 1'b0;
      diag_b_addr <= '0;
      diag_b_word <= '0;
      rhs_b_en    <= 1'b0;
      rhs_b_we    <= 1'b0;
      rhs_b_addr  <= '0;
      rhs_b_word  <= '0;
    end else begin
      diag_b_en   <= own_write || parent_write;
      diag_b_we   <= own_write || parent_write;
      rhs_b_en    <= own_write || parent_write;
      rhs_b_we    <= own_write || parent_write;
      diag_b_addr <= '0;
      diag_b_word <= '0;
      rhs_b_addr  <= '0;
      rhs_b_word  <= '0;
      if (own_write) begin
        diag_b_addr <= {elim_neuron[10], elim_local[10]};
        diag_b_word <= reciprocal;
        rhs_b_addr  <= {elim_neuron[10], elim_local[10]};
        rhs_b_word  <= b_final[10];
      end else if (parent_write) begin
        diag_b_addr <= {elim_neuron[18], elim_parent[18]};
        diag_b_word <= parent_d_sum;
        rhs_b_addr  <= {elim_neuron[18], elim_parent[18]};
        rhs_b_word  <= parent_b_sum;
      end
    end
  end

  assign diag_b_wdata = 32'(signed'(diag_b_word));
  assign diag_b_bm    = {32{diag_b_we}};
  assign rhs_b_wdata  = 32'(signed'(rhs_b_word));
  assign rhs_b_bm     = {32{rhs_b_we}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      topo_en   <= 1'b0;
      topo_addr <= '0;
    end else begin
      topo_en   <= emit_fetch || back_topology_read;
      topo_addr <= '0;
      if (emit_fetch) begin
        topo_addr <= {emit_neuron, emit_fetch_local};
      end else if (back_topology_read) begin
        topo_addr <= {back_count[2:0], back_count[7:3]};
      end
    end
  end

  assign topo_we    = 1'b0;
  assign topo_wdata = '0;
  assign topo_bm    = '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vm_a_en   <= 1'b0;
      vm_a_addr <= '0;
      vm_b_en   <= 1'b0;
      vm_b_we   <= 1'b0;
      vm_b_addr <= '0;
      vm_b_word <= '0;
    end else begin
      vm_a_en   <= back_v_read;
      vm_a_addr <= back_v_read ? {back_neuron[4], back_parent} : '0;
      vm_b_en   <= back_v_write;
      vm_b_we   <= back_v_write;
      vm_b_addr <= back_v_write ? {back_neuron[14], back_local[14]} : '0;
      vm_b_word <= back_v_write ? new_v : '0;
    end
  end

  assign vm_b_wdata = {16'h0000, vm_b_word};
  assign vm_b_bm    = {16'h0000, {16{vm_b_we}}};

  assign vm_a_we    = 1'b0;
  assign vm_a_wdata = '0;
  assign vm_a_bm    = '0;

  // checks
  // They are off while the reset is unknown or asserted. Both registers
  // start at 0 in every simulation, four-state or from a random two-state
  // start, since the initial statement runs after the start values are
  // drawn, so checks_on only turns on at the first edge after a real reset.
  // Neither register has a load in the logic, so synthesis leaves no cell
  // for them.
  logic reset_seen;
  logic checks_on;

  initial begin
    reset_seen = 1'b0;
    checks_on  = 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      checks_on  <= 1'b0;
    end else begin
      reset_seen <= reset_seen;
      checks_on  <= reset_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on === 1'b1) begin
      if (elim_work[ELIM_SLOT]) begin
        for (int age = ELIM_SLOT + 1; age < ELIM_SLOT + ELIM_LOOP; age++) begin
          assert (!(elim_work[age] && elim_neuron[age] == elim_neuron[ELIM_SLOT]))
            else $error("neuron %0d: elimination slots %0d cycles apart, loop needs %0d", elim_neuron[ELIM_SLOT], age - ELIM_SLOT, ELIM_LOOP);
        end
      end
      if (back_valid[8]) begin
        for (int age = 9; age < 8 + BACK_LOOP; age++) begin
          assert (!(back_valid[age] && back_neuron[age] == back_neuron[8]))
            else $error("neuron %0d: back-substitution slots %0d cycles apart, loop needs %0d", back_neuron[8], age - 8, BACK_LOOP);
        end
      end
      assert (!(own_read && parent_read))
        else $error("two elimination reads on the solve memories' port A");
      assert (!((own_read || parent_read) && (back_r_read || back_b_read)))
        else $error("elimination and back-substitution reads on port A");
      assert (!(own_write && parent_write))
        else $error("two elimination writes on the solve memories' port B");
      assert (!(emit_fetch && back_topology_read))
        else $error("two topology reads");
      assert (!(back_coupling_valid && elim_work[12] && (elim_forward[12] || elim_update[12])))
        else $error("coupling product taken from a parent update in flight");
      assert (!(back_voltage_valid && elim_work[10] && (elim_forward[10] || elim_update[10])))
        else $error("voltage product taken from an elimination factor in flight");
      assert (!(solve_start && (phase != PHASE_IDLE || back_valid[BACK_AGES-1])))
        else $error("solve_start while the solve runs");
    end
  end

endmodule
