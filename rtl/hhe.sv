// Top of the engine macro, connecting the units, memory wrappers and clock gates
module hhe #(
  parameter int GATE_PIPES = 2
) (
  input  logic        clk_core,
  input  logic        clk_fabric,
  input  logic        rst_core_n,
  input  logic        rst_fabric_n,

  input  logic [39:0] ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_step,
  output logic [39:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_step,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        scan_en,
  input  logic        scan_mode,
  // chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  assign scan_out = 8'd0;

  // resets
  logic core_rst_n;
  logic fabric_rst_n;
  logic mem_hold;
  logic core_port_close;

  hhe_reset u_reset (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .scan_mode(scan_mode),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .mem_hold(mem_hold),
    .core_port_close(core_port_close)
  );

  // bus slave and configuration
  logic        port_open;
  logic        req_tag;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        rsp_tag;
  logic [31:0] rsp_data;
  logic [1:0]  rsp_resp;
  logic        core_cancelled;

  hhe_axi u_axi (
    .clk(clk_fabric),
    .rst_n(fabric_rst_n),
    .core_port_close(core_port_close),
    .awaddr(s_axi_awaddr),
    .awvalid(s_axi_awvalid),
    .awready(s_axi_awready),
    .wdata(s_axi_wdata),
    .wstrb(s_axi_wstrb),
    .wvalid(s_axi_wvalid),
    .wready(s_axi_wready),
    .bresp(s_axi_bresp),
    .bvalid(s_axi_bvalid),
    .bready(s_axi_bready),
    .araddr(s_axi_araddr),
    .arvalid(s_axi_arvalid),
    .arready(s_axi_arready),
    .rdata(s_axi_rdata),
    .rresp(s_axi_rresp),
    .rvalid(s_axi_rvalid),
    .rready(s_axi_rready),
    .port_open(port_open),
    .req_tag(req_tag),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_wstrb(req_wstrb),
    .rsp_tag(rsp_tag),
    .rsp_data(rsp_data),
    .rsp_resp(rsp_resp),
    .core_cancelled(core_cancelled)
  );

  logic         step_start;
  logic         step_done;
  logic         busy;
  logic         overrun_event;
  logic         queue_drop_event;
  logic [15:0]  step_cycles;
  logic [383:0] site_stim;
  logic         run_enable;
  logic [3:0]   instance_id;
  logic [15:0]  threshold;
  logic [447:0] class_coef;
  logic [127:0] site_target;
  logic [15:0]  step_count;
  logic         bus_mem_req;
  logic         bus_mem_grant;
  logic [7:0]   bus_mem_en;
  logic         bus_mem_we;
  logic [7:0]   bus_mem_addr;
  logic [63:0]  bus_mem_wdata;
  logic [63:0]  bus_mem_bm;
  logic [255:0] bus_rdata_wide;
  logic [127:0] bus_rdata_narrow;

  hhe_config u_config (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .port_open(port_open),
    .req_tag(req_tag),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_wstrb(req_wstrb),
    .rsp_tag(rsp_tag),
    .rsp_data(rsp_data),
    .rsp_resp(rsp_resp),
    .core_cancelled(core_cancelled),
    .step_start(step_start),
    .step_done(step_done),
    .busy(busy),
    .overrun_event(overrun_event),
    .queue_drop_event(queue_drop_event),
    .step_cycles(step_cycles),
    .site_stim(site_stim),
    .run_enable(run_enable),
    .instance_id(instance_id),
    .threshold(threshold),
    .class_coef(class_coef),
    .site_target(site_target),
    .step_count(step_count),
    .bus_mem_req(bus_mem_req),
    .bus_mem_grant(bus_mem_grant),
    .bus_mem_en(bus_mem_en),
    .bus_mem_we(bus_mem_we),
    .bus_mem_addr(bus_mem_addr),
    .bus_mem_wdata(bus_mem_wdata),
    .bus_mem_bm(bus_mem_bm),
    .bus_rdata_wide(bus_rdata_wide),
    .bus_rdata_narrow(bus_rdata_narrow)
  );

  // bus requests per memory, idle unless that memory is selected
  logic [7:0]  bus_we;
  logic [7:0]  bus_addr [8];
  logic [63:0] bus_wdata [8];
  logic [63:0] bus_bm [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      bus_we[k]    = bus_mem_en[k] && bus_mem_we;
      bus_addr[k]  = bus_mem_en[k] ? bus_mem_addr : 8'd0;
      bus_wdata[k] = bus_mem_en[k] ? bus_mem_wdata : 64'd0;
      bus_bm[k]    = bus_mem_en[k] ? bus_mem_bm : 64'd0;
    end
  end

  // ring
  logic        strobe_in;
  logic        strobe_mid;
  logic        syn_valid;
  logic [3:0]  syn_site;
  logic [15:0] syn_weight;
  logic        spike_valid;
  logic [2:0]  spike_neuron;

  hhe_ring u_ring (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .in_data(ring_in_data),
    .in_valid(ring_in_valid),
    .in_step(ring_in_step),
    .out_data(ring_out_data),
    .out_valid(ring_out_valid),
    .out_step(ring_out_step),
    .instance_id(instance_id),
    .step_count(step_count),
    .spike_valid(spike_valid),
    .spike_neuron(spike_neuron),
    .strobe_in(strobe_in),
    .strobe_mid(strobe_mid),
    .syn_valid(syn_valid),
    .syn_site(syn_site),
    .syn_weight(syn_weight),
    .queue_drop_event(queue_drop_event)
  );

  // sequencer
  logic         solve_start;
  logic         solve_done;
  logic         cell_clock_en;
  logic         sites_clock_en;
  logic         hines_clock_en;
  logic         cell_vm_read_en;
  logic [7:0]   cell_vm_read_addr;
  logic         seq_hn_read_en;
  logic [7:0]   seq_hn_read_addr;
  logic         cell_topo_en;
  logic [7:0]   cell_topo_addr;
  logic         seq_pipe_valid;
  logic [1:0]   seq_pipe_phase;
  logic         seq_hn_write_en;
  logic [7:0]   seq_hn_write_addr;
  logic [15:0]  cond_voltage;
  logic [11:0]  cond_m;
  logic [11:0]  cond_h;
  logic [11:0]  cond_n;
  logic [23:0]  cond_diagonal;
  logic [23:0]  cond_rhs;
  logic [7:0]   site_compartment;
  logic [19:0]  isyn;
  logic         cell_vm_write_en;
  logic [7:0]   cell_vm_write_addr;
  logic [31:0]  cell_vm_write_data;
  logic [31:0]  cell_vm_write_mask;
  logic         cell_diag_write_en;
  logic [7:0]   cell_diag_write_addr;
  logic [31:0]  cell_diag_write_data;
  logic [31:0]  cell_diag_write_mask;
  logic         cell_rhs_write_en;
  logic [7:0]   cell_rhs_write_addr;
  logic [31:0]  cell_rhs_write_data;
  logic [31:0]  cell_rhs_write_mask;
  logic [7:0]   spike_has;
  logic [39:0]  spike_local;
  logic [127:0] spike_vold;

  logic [31:0]  vm_a_rdata;
  logic [31:0]  hn_a_rdata;
  logic [63:0]  topo_rdata;

  hhe_seq #(
    .GATE_PIPES(GATE_PIPES)
  ) u_seq (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .strobe_in(strobe_in),
    .strobe_mid(strobe_mid),
    .run_enable(run_enable),
    .step_start(step_start),
    .overrun_event(overrun_event),
    .busy(busy),
    .step_done(step_done),
    .step_cycles(step_cycles),
    .solve_start(solve_start),
    .solve_done(solve_done),
    .bus_mem_req(bus_mem_req),
    .bus_mem_grant(bus_mem_grant),
    .syn_valid(syn_valid),
    .cell_clock_en(cell_clock_en),
    .sites_clock_en(sites_clock_en),
    .hines_clock_en(hines_clock_en),
    .vm_read_en(cell_vm_read_en),
    .vm_read_addr(cell_vm_read_addr),
    .vm_rdata(vm_a_rdata[15:0]),
    .hn_read_en(seq_hn_read_en),
    .hn_read_addr(seq_hn_read_addr),
    .topo_read_en(cell_topo_en),
    .topo_read_addr(cell_topo_addr),
    .topo_spike(topo_rdata[56]),
    .pipe_valid(seq_pipe_valid),
    .pipe_phase(seq_pipe_phase),
    .hn_write_en(seq_hn_write_en),
    .hn_write_addr(seq_hn_write_addr),
    .cond_voltage(cond_voltage),
    .cond_m(cond_m),
    .cond_diagonal(cond_diagonal),
    .cond_rhs(cond_rhs),
    .site_compartment(site_compartment),
    .vm_write_en(cell_vm_write_en),
    .vm_write_addr(cell_vm_write_addr),
    .vm_write_data(cell_vm_write_data),
    .vm_write_mask(cell_vm_write_mask),
    .diag_write_en(cell_diag_write_en),
    .diag_write_addr(cell_diag_write_addr),
    .diag_write_data(cell_diag_write_data),
    .diag_write_mask(cell_diag_write_mask),
    .rhs_write_en(cell_rhs_write_en),
    .rhs_write_addr(cell_rhs_write_addr),
    .rhs_write_data(cell_rhs_write_data),
    .rhs_write_mask(cell_rhs_write_mask),
    .spike_has(spike_has),
    .spike_local(spike_local),
    .spike_vold(spike_vold)
  );

  // unit clocks
  logic clk_cell;
  logic clk_gate_m;
  logic clk_gate_h;
  logic clk_cond;
  logic clk_sites;
  logic clk_hines;

  hhe_clock_gate u_cg_cell (
    .clk(clk_core),
    .enable(cell_clock_en),
    .test_enable(scan_en),
    .gclk(clk_cell)
  );

  hhe_clock_gate u_cg_gate_m (
    .clk(clk_core),
    .enable(cell_clock_en),
    .test_enable(scan_en),
    .gclk(clk_gate_m)
  );

  hhe_clock_gate u_cg_gate_h (
    .clk(clk_core),
    .enable(cell_clock_en),
    .test_enable(scan_en),
    .gclk(clk_gate_h)
  );

  hhe_clock_gate u_cg_cond (
    .clk(clk_core),
    .enable(cell_clock_en),
    .test_enable(scan_en),
    .gclk(clk_cond)
  );

  hhe_clock_gate u_cg_sites (
    .clk(clk_core),
    .enable(sites_clock_en),
    .test_enable(scan_en),
    .gclk(clk_sites)
  );

  hhe_clock_gate u_cg_hines (
    .clk(clk_core),
    .enable(hines_clock_en),
    .test_enable(scan_en),
    .gclk(clk_hines)
  );

  // band crossing
  // Every signal between the north band and the south half passes two plain
  // registers, which the placer can spread along the spine (0.6 to 1.2 mm of
  // wire). They stay outside the units, so that no region fences them in.
  logic [20:0] up_control [2];
  logic [27:0] up_state [2];
  logic [35:0] down_gates [2];
  logic        north_hn_read_en;
  logic [7:0]  north_hn_read_addr;
  logic        north_hn_write_en;
  logic [7:0]  north_hn_write_addr;
  logic        north_valid;
  // only the two-pipe steering reads the phase
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]  north_phase;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] north_voltage;
  logic [11:0] north_m;
  logic [11:0] new_m;
  logic [11:0] new_h;
  logic [11:0] new_n;

  always_ff @(posedge clk_cell or negedge core_rst_n) begin
    if (!core_rst_n) begin
      up_control[0] <= '0;
      up_control[1] <= '0;
    end else begin
      up_control[0] <= {seq_hn_read_en, seq_hn_read_addr, seq_hn_write_en, seq_hn_write_addr,
                        seq_pipe_valid, seq_pipe_phase};
      up_control[1] <= up_control[0];
    end
  end

  always_ff @(posedge clk_cell) begin
    up_state[0]   <= vm_a_rdata[27:0];
    up_state[1]   <= up_state[0];
    down_gates[0] <= {new_n, new_h, new_m};
    down_gates[1] <= down_gates[0];
  end

  assign {north_hn_read_en, north_hn_read_addr, north_hn_write_en, north_hn_write_addr,
          north_valid, north_phase} = up_control[1];
  assign {north_m, north_voltage} = up_state[1];
  assign {cond_n, cond_h, cond_m} = down_gates[1];

  // gate pipelines
  logic [15:0]  pipe_voltage [GATE_PIPES];
  logic [11:0]  pipe_state [GATE_PIPES];
  logic         pipe_rate_en [GATE_PIPES];
  logic [7:0]   pipe_rate_addr [GATE_PIPES];
  logic [63:0]  pipe_rate_rdata [GATE_PIPES];
  logic [11:0]  pipe_next_state [GATE_PIPES];
  logic [2:0]   cell_rate_en;
  logic [23:0]  cell_rate_addr;
  logic [63:0]  rate_m_rdata;
  logic [63:0]  rate_h_rdata;
  logic [63:0]  rate_n_rdata;

  hhe_gate u_gate_m (
    .clk(clk_gate_m),
    .rst_n(core_rst_n),
    .valid(north_valid),
    .voltage(pipe_voltage[0]),
    .state(pipe_state[0]),
    .rate_en(pipe_rate_en[0]),
    .rate_addr(pipe_rate_addr[0]),
    .rate_rdata(pipe_rate_rdata[0]),
    .next_state(pipe_next_state[0])
  );

  hhe_gate u_gate_h (
    .clk(clk_gate_h),
    .rst_n(core_rst_n),
    .valid(north_valid),
    .voltage(pipe_voltage[1]),
    .state(pipe_state[1]),
    .rate_en(pipe_rate_en[1]),
    .rate_addr(pipe_rate_addr[1]),
    .rate_rdata(pipe_rate_rdata[1]),
    .next_state(pipe_next_state[1])
  );

  generate
    if (GATE_PIPES == 3) begin : g_gate_n
      logic clk_gate_n;

      hhe_clock_gate u_cg_gate_n (
        .clk(clk_core),
        .enable(cell_clock_en),
        .test_enable(scan_en),
        .gclk(clk_gate_n)
      );

      hhe_gate u_gate_n (
        .clk(clk_gate_n),
        .rst_n(core_rst_n),
        .valid(north_valid),
        .voltage(pipe_voltage[2]),
        .state(pipe_state[2]),
        .rate_en(pipe_rate_en[2]),
        .rate_addr(pipe_rate_addr[2]),
        .rate_rdata(pipe_rate_rdata[2]),
        .next_state(pipe_next_state[2])
      );

      // one gate per pipe
      assign pipe_voltage[0]    = north_voltage;
      assign pipe_voltage[1]    = north_voltage;
      assign pipe_voltage[2]    = north_voltage;
      assign pipe_state[0]      = north_m;
      assign pipe_state[1]      = hn_a_rdata[11:0];
      assign pipe_state[2]      = hn_a_rdata[23:12];
      assign cell_rate_en       = {pipe_rate_en[2], pipe_rate_en[1], pipe_rate_en[0]};
      assign cell_rate_addr     = {pipe_rate_addr[2], pipe_rate_addr[1], pipe_rate_addr[0]};
      assign pipe_rate_rdata[0] = rate_m_rdata;
      assign pipe_rate_rdata[1] = rate_h_rdata;
      assign pipe_rate_rdata[2] = rate_n_rdata;
      assign new_m              = pipe_next_state[0];
      assign new_h              = pipe_next_state[1];
      assign new_n              = pipe_next_state[2];
    end else begin : g_gate_steer
      // The three gates of two compartments A, B share both pipes over three
      // cycles: (m A, h A), (n A, m B), (h B, n B). Each table follows the
      // same pattern at the request and three cycles later at the data, and
      // the results are realigned per compartment, one cycle after the
      // second pipe's last gate. This logic stays in the north band.
      localparam int MEM_LATENCY  = 3;
      localparam int GATE_LATENCY = 13;

      logic [1:0]  phase_pipe [GATE_LATENCY];
      logic [1:0]  request_phase;
      logic [1:0]  data_phase;
      logic [1:0]  output_phase;
      logic [15:0] held_voltage;
      logic [11:0] held_state_0;
      logic [11:0] held_state_1;
      logic [11:0] held_m;
      logic [11:0] held_h;

      always_ff @(posedge clk_cell or negedge core_rst_n) begin
        if (!core_rst_n) begin
          for (int i = 0; i < GATE_LATENCY; i++) begin
            phase_pipe[i] <= '0;
          end
        end else begin
          phase_pipe[0] <= north_phase;
          for (int i = 1; i < GATE_LATENCY; i++) begin
            phase_pipe[i] <= phase_pipe[i-1];
          end
        end
      end

      assign request_phase = phase_pipe[0];
      assign data_phase    = phase_pipe[MEM_LATENCY];
      assign output_phase  = phase_pipe[GATE_LATENCY-1];

      // operands
      always_comb begin
        case (north_phase)
          2'd0: begin
            pipe_voltage[0] = north_voltage;
            pipe_state[0]   = north_m;
            pipe_voltage[1] = north_voltage;
            pipe_state[1]   = hn_a_rdata[11:0];
          end
          2'd1: begin
            pipe_voltage[0] = held_voltage;
            pipe_state[0]   = held_state_0;
            pipe_voltage[1] = north_voltage;
            pipe_state[1]   = north_m;
          end
          default: begin
            pipe_voltage[0] = held_voltage;
            pipe_state[0]   = held_state_0;
            pipe_voltage[1] = held_voltage;
            pipe_state[1]   = held_state_1;
          end
        endcase
      end

      always_ff @(posedge clk_cell) begin
        if (north_phase == 2'd0) begin
          held_voltage <= north_voltage;
          held_state_0 <= hn_a_rdata[23:12];
        end else if (north_phase == 2'd1) begin
          held_voltage <= north_voltage;
          held_state_0 <= hn_a_rdata[11:0];
          held_state_1 <= hn_a_rdata[23:12];
        end
      end

      // tables
      always_comb begin
        case (request_phase)
          2'd0: begin
            cell_rate_en   = {1'b0, pipe_rate_en[1], pipe_rate_en[0]};
            cell_rate_addr = {8'd0, pipe_rate_addr[1], pipe_rate_addr[0]};
          end
          2'd1: begin
            cell_rate_en   = {pipe_rate_en[0], 1'b0, pipe_rate_en[1]};
            cell_rate_addr = {pipe_rate_addr[0], 8'd0, pipe_rate_addr[1]};
          end
          2'd2: begin
            cell_rate_en   = {pipe_rate_en[1], pipe_rate_en[0], 1'b0};
            cell_rate_addr = {pipe_rate_addr[1], pipe_rate_addr[0], 8'd0};
          end
          default: begin
            cell_rate_en   = 3'b000;
            cell_rate_addr = 24'd0;
          end
        endcase
      end

      always_comb begin
        case (data_phase)
          2'd0: begin
            pipe_rate_rdata[0] = rate_m_rdata;
            pipe_rate_rdata[1] = rate_h_rdata;
          end
          2'd1: begin
            pipe_rate_rdata[0] = rate_n_rdata;
            pipe_rate_rdata[1] = rate_m_rdata;
          end
          default: begin
            pipe_rate_rdata[0] = rate_h_rdata;
            pipe_rate_rdata[1] = rate_n_rdata;
          end
        endcase
      end

      // results per compartment
      always_ff @(posedge clk_cell) begin
        if (output_phase == 2'd0) begin
          held_m <= pipe_next_state[0];
          held_h <= pipe_next_state[1];
        end else if (output_phase == 2'd1) begin
          held_m <= pipe_next_state[1];
        end
      end

      assign new_m = held_m;
      assign new_h = (output_phase == 2'd1) ? held_h : pipe_next_state[0];
      assign new_n = (output_phase == 2'd1) ? pipe_next_state[0] : pipe_next_state[1];
    end
  endgenerate

  // conductances and sites
  hhe_cond u_cond (
    .clk(clk_cond),
    .voltage(cond_voltage),
    .gate_m(cond_m),
    .gate_h(cond_h),
    .gate_n(cond_n),
    .class_id(topo_rdata[55:54]),
    .asum(topo_rdata[47:24]),
    .class_coef(class_coef),
    .isyn(isyn),
    .diagonal(cond_diagonal),
    .rhs(cond_rhs)
  );

  hhe_sites u_sites (
    .clk(clk_sites),
    .rst_n(core_rst_n),
    .step_start(step_start),
    .syn_valid(syn_valid),
    .syn_site(syn_site),
    .syn_weight(syn_weight),
    .site_target(site_target),
    .compartment(site_compartment),
    .isyn(isyn),
    .site_stim(site_stim)
  );

  // solver
  logic        solve_diag_a_en;
  logic        solve_diag_a_we;
  logic [7:0]  solve_diag_a_addr;
  logic [31:0] solve_diag_a_wdata;
  logic [31:0] solve_diag_a_bm;
  logic        solve_diag_b_en;
  logic        solve_diag_b_we;
  logic [7:0]  solve_diag_b_addr;
  logic [31:0] solve_diag_b_wdata;
  logic [31:0] solve_diag_b_bm;
  logic        solve_rhs_a_en;
  logic        solve_rhs_a_we;
  logic [7:0]  solve_rhs_a_addr;
  logic [31:0] solve_rhs_a_wdata;
  logic [31:0] solve_rhs_a_bm;
  logic        solve_rhs_b_en;
  logic        solve_rhs_b_we;
  logic [7:0]  solve_rhs_b_addr;
  logic [31:0] solve_rhs_b_wdata;
  logic [31:0] solve_rhs_b_bm;
  logic        solve_topo_en;
  logic        solve_topo_we;
  logic [7:0]  solve_topo_addr;
  logic [63:0] solve_topo_wdata;
  logic [63:0] solve_topo_bm;
  logic        solve_vm_a_en;
  logic        solve_vm_a_we;
  logic [7:0]  solve_vm_a_addr;
  logic [31:0] solve_vm_a_wdata;
  logic [31:0] solve_vm_a_bm;
  logic        solve_vm_b_en;
  logic        solve_vm_b_we;
  logic [7:0]  solve_vm_b_addr;
  logic [31:0] solve_vm_b_wdata;
  logic [31:0] solve_vm_b_bm;

  logic [31:0] diag_a_rdata;
  logic [31:0] diag_b_rdata;
  logic [31:0] rhs_a_rdata;
  logic [31:0] rhs_b_rdata;

  hhe_hines u_hines (
    .clk(clk_hines),
    .rst_n(core_rst_n),
    .solve_start(solve_start),
    .solve_done(solve_done),
    .threshold(threshold),
    .spike_has(spike_has),
    .spike_local(spike_local),
    .spike_vold(spike_vold),
    .spike_valid(spike_valid),
    .spike_neuron(spike_neuron),
    .diag_a_en(solve_diag_a_en),
    .diag_a_we(solve_diag_a_we),
    .diag_a_addr(solve_diag_a_addr),
    .diag_a_wdata(solve_diag_a_wdata),
    .diag_a_bm(solve_diag_a_bm),
    .diag_a_rdata(diag_a_rdata),
    .diag_b_en(solve_diag_b_en),
    .diag_b_we(solve_diag_b_we),
    .diag_b_addr(solve_diag_b_addr),
    .diag_b_wdata(solve_diag_b_wdata),
    .diag_b_bm(solve_diag_b_bm),
    .diag_b_rdata(diag_b_rdata),
    .rhs_a_en(solve_rhs_a_en),
    .rhs_a_we(solve_rhs_a_we),
    .rhs_a_addr(solve_rhs_a_addr),
    .rhs_a_wdata(solve_rhs_a_wdata),
    .rhs_a_bm(solve_rhs_a_bm),
    .rhs_a_rdata(rhs_a_rdata),
    .rhs_b_en(solve_rhs_b_en),
    .rhs_b_we(solve_rhs_b_we),
    .rhs_b_addr(solve_rhs_b_addr),
    .rhs_b_wdata(solve_rhs_b_wdata),
    .rhs_b_bm(solve_rhs_b_bm),
    .rhs_b_rdata(rhs_b_rdata),
    .topo_en(solve_topo_en),
    .topo_we(solve_topo_we),
    .topo_addr(solve_topo_addr),
    .topo_wdata(solve_topo_wdata),
    .topo_bm(solve_topo_bm),
    .topo_rdata(topo_rdata),
    .vm_a_en(solve_vm_a_en),
    .vm_a_we(solve_vm_a_we),
    .vm_a_addr(solve_vm_a_addr),
    .vm_a_wdata(solve_vm_a_wdata),
    .vm_a_bm(solve_vm_a_bm),
    .vm_a_rdata(vm_a_rdata),
    .vm_b_en(solve_vm_b_en),
    .vm_b_we(solve_vm_b_we),
    .vm_b_addr(solve_vm_b_addr),
    .vm_b_wdata(solve_vm_b_wdata),
    .vm_b_bm(solve_vm_b_bm)
  );

  // rate tables
  hhe_sram_1p u_rate_m (
    .clk(clk_core),
    .scan_en(scan_en),
    .hold(mem_hold),
    .en({bus_mem_en[0], 1'b0, cell_rate_en[0]}),
    .we({bus_we[0], 1'b0, 1'b0}),
    .addr({bus_addr[0], 8'd0, cell_rate_addr[7:0]}),
    .wdata({bus_wdata[0], 128'd0}),
    .bm({bus_bm[0], 128'd0}),
    .rdata(rate_m_rdata)
  );

  hhe_sram_1p u_rate_h (
    .clk(clk_core),
    .scan_en(scan_en),
    .hold(mem_hold),
    .en({bus_mem_en[1], 1'b0, cell_rate_en[1]}),
    .we({bus_we[1], 1'b0, 1'b0}),
    .addr({bus_addr[1], 8'd0, cell_rate_addr[15:8]}),
    .wdata({bus_wdata[1], 128'd0}),
    .bm({bus_bm[1], 128'd0}),
    .rdata(rate_h_rdata)
  );

  hhe_sram_1p u_rate_n (
    .clk(clk_core),
    .scan_en(scan_en),
    .hold(mem_hold),
    .en({bus_mem_en[2], 1'b0, cell_rate_en[2]}),
    .we({bus_we[2], 1'b0, 1'b0}),
    .addr({bus_addr[2], 8'd0, cell_rate_addr[23:16]}),
    .wdata({bus_wdata[2], 128'd0}),
    .bm({bus_bm[2], 128'd0}),
    .rdata(rate_n_rdata)
  );

  // topology
  hhe_sram_1p u_topology (
    .clk(clk_core),
    .scan_en(scan_en),
    .hold(mem_hold),
    .en({bus_mem_en[3], solve_topo_en, cell_topo_en}),
    .we({bus_we[3], solve_topo_we, 1'b0}),
    .addr({bus_addr[3], solve_topo_addr, cell_topo_addr}),
    .wdata({bus_wdata[3], solve_topo_wdata, 64'd0}),
    .bm({bus_bm[3], solve_topo_bm, 64'd0}),
    .rdata(topo_rdata)
  );

  // state memories
  logic [31:0] north_hn_write_data;
  logic [31:0] north_hn_write_mask;

  assign north_hn_write_data = north_hn_write_en ? {8'd0, new_n, new_h} : 32'd0;
  assign north_hn_write_mask = north_hn_write_en ? 32'h00FF_FFFF : 32'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] vm_b_rdata;
  logic [31:0] hn_b_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  hhe_sram_2p u_state_vm (
    .clk(clk_core),
    .scan_en(scan_en),
    .hold(mem_hold),
    .a_en({bus_mem_en[4], solve_vm_a_en, cell_vm_read_en}),
    .a_we({bus_we[4], solve_vm_a_we, 1'b0}),
    .a_addr({bus_addr[4], solve_vm_a_addr, cell_vm_read_addr}),
    .a_wdata({bus_wdata[4][31:0], solve_vm_a_wdata, 32'd0}),
    .a_bm({bus_bm[4][31:0], solve_vm_a_bm, 32'd0}),
    .a_rdata(vm_a_rdata),
    .b_en({1'b0, solve_vm_b_en, cell_vm_write_en}),
    .b_we({1'b0, solve_vm_b_we, cell_vm_write_en}),
    .b_addr({8'd0, solve_vm_b_addr, cell_vm_write_addr}),
    .b_wdata({32'd0, solve_vm_b_wdata, cell_vm_write_data}),
    .b_bm({32'd0, solve_vm_b_bm, cell_vm_write_mask}),
    .b_rdata(vm_b_rdata)
  );

  hhe_sram_2p u_state_hn (
    .clk(clk_core),
    .scan_en(scan_en),
    .hold(mem_hold),
    .a_en({bus_mem_en[5], 1'b0, north_hn_read_en}),
    .a_we({bus_we[5], 1'b0, 1'b0}),
    .a_addr({bus_addr[5], 8'd0, north_hn_read_addr}),
    .a_wdata({bus_wdata[5][31:0], 64'd0}),
    .a_bm({bus_bm[5][31:0], 64'd0}),
    .a_rdata(hn_a_rdata),
    .b_en({2'b00, north_hn_write_en}),
    .b_we({2'b00, north_hn_write_en}),
    .b_addr({16'd0, north_hn_write_addr}),
    .b_wdata({64'd0, north_hn_write_data}),
    .b_bm({64'd0, north_hn_write_mask}),
    .b_rdata(hn_b_rdata)
  );

  // solve memories
  hhe_sram_2p u_solve_diag (
    .clk(clk_core),
    .scan_en(scan_en),
    .hold(mem_hold),
    .a_en({bus_mem_en[6], solve_diag_a_en, 1'b0}),
    .a_we({bus_we[6], solve_diag_a_we, 1'b0}),
    .a_addr({bus_addr[6], solve_diag_a_addr, 8'd0}),
    .a_wdata({bus_wdata[6][31:0], solve_diag_a_wdata, 32'd0}),
    .a_bm({bus_bm[6][31:0], solve_diag_a_bm, 32'd0}),
    .a_rdata(diag_a_rdata),
    .b_en({1'b0, solve_diag_b_en, cell_diag_write_en}),
    .b_we({1'b0, solve_diag_b_we, cell_diag_write_en}),
    .b_addr({8'd0, solve_diag_b_addr, cell_diag_write_addr}),
    .b_wdata({32'd0, solve_diag_b_wdata, cell_diag_write_data}),
    .b_bm({32'd0, solve_diag_b_bm, cell_diag_write_mask}),
    .b_rdata(diag_b_rdata)
  );

  hhe_sram_2p u_solve_rhs (
    .clk(clk_core),
    .scan_en(scan_en),
    .hold(mem_hold),
    .a_en({bus_mem_en[7], solve_rhs_a_en, 1'b0}),
    .a_we({bus_we[7], solve_rhs_a_we, 1'b0}),
    .a_addr({bus_addr[7], solve_rhs_a_addr, 8'd0}),
    .a_wdata({bus_wdata[7][31:0], solve_rhs_a_wdata, 32'd0}),
    .a_bm({bus_bm[7][31:0], solve_rhs_a_bm, 32'd0}),
    .a_rdata(rhs_a_rdata),
    .b_en({1'b0, solve_rhs_b_en, cell_rhs_write_en}),
    .b_we({1'b0, solve_rhs_b_we, cell_rhs_write_en}),
    .b_addr({8'd0, solve_rhs_b_addr, cell_rhs_write_addr}),
    .b_wdata({32'd0, solve_rhs_b_wdata, cell_rhs_write_data}),
    .b_bm({32'd0, solve_rhs_b_bm, cell_rhs_write_mask}),
    .b_rdata(rhs_b_rdata)
  );

  assign bus_rdata_wide   = {topo_rdata, rate_n_rdata, rate_h_rdata, rate_m_rdata};
  assign bus_rdata_narrow = {rhs_a_rdata, diag_a_rdata, hn_a_rdata, vm_a_rdata};

endmodule
