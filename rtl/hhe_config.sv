// Core side of the bus. The request level, tag and fields of the bus side are
// registered on clk_core before any decode, and a request is taken once, when
// the registered tag differs from the last one taken. Register writes act at
// the take and register reads answer one cycle later. Memory accesses wait for
// the sequencer's grant and answer one cycle after it (writes) or three cycles
// after it (reads). Each configuration register has a written copy for the bus
// and a working copy for the engine, loaded at step_start; while the bus port
// is closed, any request is abandoned.
module hhe_config (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_open,
  input  logic         req_tag,
  input  logic         req_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  req_wdata,
  input  logic [3:0]   req_wstrb,
  output logic         rsp_tag,
  output logic [31:0]  rsp_data,
  output logic [1:0]   rsp_resp,
  output logic         core_cancelled,
  input  logic         step_start,
  input  logic         step_done,
  input  logic         busy,
  input  logic         overrun_event,
  input  logic         queue_drop_event,
  input  logic [15:0]  step_cycles,
  input  logic [383:0] site_stim,
  output logic         run_enable,
  output logic [3:0]   instance_id,
  output logic [15:0]  threshold,
  output logic [447:0] class_coef,
  output logic [127:0] site_target,
  output logic [15:0]  step_count,
  output logic         bus_mem_req,
  input  logic         bus_mem_grant,
  output logic [7:0]   bus_mem_en,
  output logic         bus_mem_we,
  output logic [7:0]   bus_mem_addr,
  output logic [63:0]  bus_mem_wdata,
  output logic [63:0]  bus_mem_bm,
  input  logic [255:0] bus_rdata_wide,
  input  logic [127:0] bus_rdata_narrow
);

  localparam logic [1:0]  RESP_OKAY      = 2'b00;
  localparam logic [1:0]  RESP_DECERR    = 2'b11;
  localparam logic [15:0] THRESHOLD_INIT = 16'hF600;

  typedef enum logic [3:0] {
    GROUP_NONE,
    GROUP_CTRL,
    GROUP_STATUS,
    GROUP_COUNT,
    GROUP_CYCLES,
    GROUP_INSTANCE,
    GROUP_THRESHOLD,
    GROUP_CLASS,
    GROUP_TARGET,
    GROUP_STIMULUS
  } group_t;

  // bus-side request, registered
  // The bus side changes its fields and its tag at one clk_fabric edge, so a
  // single sample of them all is always a consistent request.
  logic        bus_open;
  logic        bus_tag;
  logic        bus_write;
  logic [15:2] bus_addr;
  logic [31:0] bus_wdata;
  logic [3:0]  bus_wstrb;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_open <= 1'b0;
      bus_tag  <= 1'b0;
    end else begin
      bus_open <= port_open;
      bus_tag  <= req_tag;
    end
  end

  always_ff @(posedge clk) begin
    bus_write <= req_write;
    bus_addr  <= req_addr[15:2];
    bus_wdata <= req_wdata;
    bus_wstrb <= req_wstrb;
  end

  // address decode
  group_t     group;
  logic       mapped;
  logic       memory_wide;
  logic       memory_narrow;
  logic [2:0] memory;
  logic [7:0] memory_word;
  logic [4:0] class_index;
  logic [3:0] site_index;

  always_comb begin
    group = GROUP_NONE;
    if (bus_addr[15:10] == 6'b0) begin
      if (bus_addr[9:5] == 5'b0) begin
        case (bus_addr[4:2])
          3'd0:    group = GROUP_CTRL;
          3'd1:    group = GROUP_STATUS;
          3'd2:    group = GROUP_COUNT;
          3'd3:    group = GROUP_CYCLES;
          3'd4:    group = GROUP_INSTANCE;
          3'd5:    group = GROUP_THRESHOLD;
          default: group = GROUP_NONE;
        endcase
      end else if (bus_addr[9:7] == 3'b010 && bus_addr[4:2] != 3'd7) begin
        group = GROUP_CLASS;
      end else if (bus_addr[9:6] == 4'b1000) begin
        group = GROUP_TARGET;
      end else if (bus_addr[9:6] == 4'b1010) begin
        group = GROUP_STIMULUS;
      end
    end
  end

  assign memory_wide   = bus_addr[15:13] == 3'b001;
  assign memory_narrow = bus_addr[15:12] == 4'b0100;
  assign memory        = memory_narrow ? {1'b1, bus_addr[11:10]} : {1'b0, bus_addr[12:11]};
  assign memory_word   = memory_narrow ? bus_addr[9:2] : bus_addr[10:3];
  assign mapped        = group != GROUP_NONE || memory_wide || memory_narrow;
  assign class_index   = {bus_addr[6:5], 3'b000} - {3'b000, bus_addr[6:5]} + {2'b00, bus_addr[4:2]};
  assign site_index    = bus_addr[5:2];

  // take a new request
  logic       last_tag;
  logic       answer_pending;
  logic [2:0] memory_wait;
  logic       take;

  assign take = bus_open && bus_tag != last_tag && !answer_pending && !bus_mem_req && memory_wait == 3'b000;

  logic take_register;
  logic take_stage_low;
  logic take_memory;
  logic register_write;

  assign take_register  = take && !memory_wide && !memory_narrow;
  assign take_stage_low = take && memory_wide && bus_write && !bus_addr[2];
  assign take_memory    = take && (memory_narrow || (memory_wide && !(bus_write && !bus_addr[2])));
  assign register_write = take_register && bus_write;

  // answer of a register access, one cycle after the take
  group_t      answer_group;
  logic        answer_read;
  logic        answer_decerr;
  logic [4:0]  answer_index;
  logic [23:0] answer_stimulus;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_group  <= GROUP_NONE;
      answer_read   <= 1'b0;
      answer_decerr <= 1'b0;
      answer_index  <= 5'd0;
    end else if (take) begin
      answer_group  <= group;
      answer_read   <= !bus_write;
      answer_decerr <= !mapped;
      answer_index  <= group == GROUP_CLASS ? class_index : {1'b0, site_index};
    end
  end

  // The stimulus comes from the sites across the die, so the addressed one is
  // registered at the take and read from there.
  always_ff @(posedge clk) begin
    if (take) begin
      answer_stimulus <= site_stim[24*site_index +: 24];
    end
  end

  // staging register of the 64-bit memories
  logic [63:0] staging;
  logic [31:0] staging_high;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      staging_high[8*b +: 8] = bus_wstrb[b] ? bus_wdata[8*b +: 8] : staging[32 + 8*b +: 8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging <= 64'd0;
    end else if (take && memory_wide && bus_write) begin
      for (int b = 0; b < 4; b++) begin
        if (bus_wstrb[b] && !bus_addr[2]) begin
          staging[8*b +: 8] <= bus_wdata[8*b +: 8];
        end
        if (bus_wstrb[b] && bus_addr[2]) begin
          staging[32 + 8*b +: 8] <= bus_wdata[8*b +: 8];
        end
      end
    end
  end

  // memory command, with the word and mask as the memory will take them
  logic        command_write;
  logic        command_high;
  logic [7:0]  command_select;
  logic [1:0]  command_read_port;
  logic        command_narrow;
  logic [7:0]  command_word;
  logic [63:0] command_data;
  logic [63:0] command_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_write     <= 1'b0;
      command_high      <= 1'b0;
      command_select    <= 8'd0;
      command_read_port <= 2'd0;
      command_narrow    <= 1'b0;
      command_word      <= 8'd0;
      command_data      <= 64'd0;
      command_mask      <= 64'd0;
    end else if (take_memory) begin
      command_write     <= bus_write;
      command_high      <= bus_addr[2];
      command_select    <= 8'(1) << memory;
      command_read_port <= memory[1:0];
      command_narrow    <= memory[2];
      command_word      <= memory_word;
      if (memory_narrow) begin
        command_data <= {32'd0, bus_wdata};
        command_mask <= {32'd0, {8{bus_wstrb[3]}}, {8{bus_wstrb[2]}}, {8{bus_wstrb[1]}}, {8{bus_wstrb[0]}}};
      end else begin
        command_data <= {staging_high, staging[31:0]};
        command_mask <= '1;
      end
    end
  end

  // source-2 bundle
  // Only the enables are gated by the grant. The wrappers mask every other
  // field with its enable, so those are driven straight from the command.
  logic granted;

  assign granted       = bus_mem_grant && bus_mem_req;
  assign bus_mem_en    = granted ? command_select : 8'd0;
  assign bus_mem_we    = command_write;
  assign bus_mem_addr  = command_word;
  assign bus_mem_wdata = command_data;
  assign bus_mem_bm    = command_mask;

  // memory read data, three cycles after the grant
  logic [63:0] wide_word;
  logic [31:0] narrow_word;
  logic [31:0] memory_value;

  assign wide_word    = bus_rdata_wide[64*command_read_port +: 64];
  assign narrow_word  = bus_rdata_narrow[32*command_read_port +: 32];
  assign memory_value = command_narrow ? narrow_word : command_high ? wide_word[63:32] : wide_word[31:0];

  // written copies and plain registers
  logic [3:0]        instance_written;
  logic [15:0]       threshold_written;
  logic [27:0][15:0] class_written;
  logic [15:0][7:0]  target_written;
  logic              overrun;
  logic              queue_drop;
  logic              busy_status;
  logic [15:0]       step_cycles_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_enable        <= 1'b0;
      instance_written  <= 4'd0;
      threshold_written <= THRESHOLD_INIT;
      class_written     <= '0;
      target_written    <= '0;
    end else if (register_write) begin
      if (group == GROUP_CTRL && bus_wstrb[0]) begin
        run_enable <= bus_wdata[0];
      end
      if (group == GROUP_INSTANCE && bus_wstrb[0]) begin
        instance_written <= bus_wdata[3:0];
      end
      if (group == GROUP_THRESHOLD && bus_wstrb[0]) begin
        threshold_written[7:0] <= bus_wdata[7:0];
      end
      if (group == GROUP_THRESHOLD && bus_wstrb[1]) begin
        threshold_written[15:8] <= bus_wdata[15:8];
      end
      if (group == GROUP_CLASS && bus_wstrb[0]) begin
        class_written[class_index][7:0] <= bus_wdata[7:0];
      end
      if (group == GROUP_CLASS && bus_wstrb[1]) begin
        class_written[class_index][15:8] <= bus_wdata[15:8];
      end
      if (group == GROUP_TARGET && bus_wstrb[0]) begin
        target_written[site_index] <= bus_wdata[7:0];
      end
    end
  end

  // status, where an event wins over a write of one in the same cycle
  logic status_clear;

  assign status_clear = register_write && group == GROUP_STATUS && bus_wstrb[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun          <= 1'b0;
      queue_drop       <= 1'b0;
      busy_status      <= 1'b0;
      step_count       <= 16'd0;
      step_cycles_last <= 16'd0;
    end else begin
      if (overrun_event) begin
        overrun <= 1'b1;
      end else if (status_clear && bus_wdata[1]) begin
        overrun <= 1'b0;
      end
      if (queue_drop_event) begin
        queue_drop <= 1'b1;
      end else if (status_clear && bus_wdata[2]) begin
        queue_drop <= 1'b0;
      end
      busy_status <= busy;
      if (step_done) begin
        step_count       <= step_count + 16'd1;
        step_cycles_last <= step_cycles;
      end
    end
  end

  // Working copies load the written copies as they were before this edge, so
  // a write taken in the cycle of step_start waits for the next accepted strobe.
  // The ring compares a packet that travels with the strobe against the id
  // that the strobe loads, so the new id is passed through in that cycle.
  logic [3:0] instance_working;

  assign instance_id = step_start ? instance_written : instance_working;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      instance_working <= 4'd0;
      threshold   <= THRESHOLD_INIT;
      class_coef  <= '0;
      site_target <= '0;
    end else if (step_start) begin
      instance_working <= instance_written;
      threshold   <= threshold_written;
      class_coef  <= class_written;
      site_target <= target_written;
    end
  end

  // register read data, from registers of this unit only
  logic [31:0] register_value;

  always_comb begin
    register_value = 32'd0;
    case (answer_group)
      GROUP_CTRL:      register_value[0] = run_enable;
      GROUP_STATUS:    register_value[2:0] = {queue_drop, overrun, busy_status};
      GROUP_COUNT:     register_value[15:0] = step_count;
      GROUP_CYCLES:    register_value[15:0] = step_cycles_last;
      GROUP_INSTANCE:  register_value[3:0] = instance_written;
      GROUP_THRESHOLD: register_value[15:0] = threshold_written;
      // 28 coefficients in a 5-bit index: the top four codes read zero
      GROUP_CLASS:     register_value[15:0] = (answer_index < 5'd28) ? class_written[answer_index] : 16'd0;
      GROUP_TARGET:    register_value[7:0] = target_written[answer_index[3:0]];
      GROUP_STIMULUS:  register_value = {{8{answer_stimulus[23]}}, answer_stimulus};
      default:         register_value = 32'd0;
    endcase
  end

  // request state and response
  // The grant reaches the response only through memory_wait, so that rsp_data
  // is fed from registers of this unit alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_cancelled <= 1'b1;
      last_tag       <= 1'b0;
      answer_pending <= 1'b0;
      bus_mem_req    <= 1'b0;
      memory_wait    <= 3'b000;
      rsp_tag        <= 1'b0;
      rsp_data       <= 32'd0;
      rsp_resp       <= RESP_OKAY;
    end else if (!bus_open) begin
      core_cancelled <= 1'b1;
      last_tag       <= 1'b0;
      answer_pending <= 1'b0;
      bus_mem_req    <= 1'b0;
      memory_wait    <= 3'b000;
      rsp_tag        <= 1'b0;
    end else begin
      core_cancelled <= 1'b0;
      memory_wait    <= {memory_wait[1:0], granted};
      if (take) begin
        last_tag       <= bus_tag;
        answer_pending <= take_register || take_stage_low;
        bus_mem_req    <= take_memory;
      end
      if (answer_pending) begin
        answer_pending <= 1'b0;
        rsp_tag        <= last_tag;
        rsp_data       <= answer_read ? register_value : 32'd0;
        rsp_resp       <= answer_decerr ? RESP_DECERR : RESP_OKAY;
      end
      if (granted) begin
        bus_mem_req <= 1'b0;
      end
      if (memory_wait[0] && command_write) begin
        rsp_tag  <= last_tag;
        rsp_data <= 32'd0;
        rsp_resp <= RESP_OKAY;
      end
      if (memory_wait[2] && !command_write) begin
        rsp_tag  <= last_tag;
        rsp_data <= memory_value;
        rsp_resp <= RESP_OKAY;
      end
    end
  end

endmodule
