// Core side of the bus. A request is taken once, when its tag differs from
// the last one taken: register writes act in that cycle and register reads
// answer in the next, while memory accesses wait for the sequencer's grant,
// with read data three cycles after it. Every configuration register has a
// written copy for the bus and a working copy for the engine, loaded at
// step_start; while the bus port is closed, any request is abandoned.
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

  // address decode of the waiting request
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
    if (req_addr[15:10] == 6'b0) begin
      if (req_addr[9:5] == 5'b0) begin
        case (req_addr[4:2])
          3'd0:    group = GROUP_CTRL;
          3'd1:    group = GROUP_STATUS;
          3'd2:    group = GROUP_COUNT;
          3'd3:    group = GROUP_CYCLES;
          3'd4:    group = GROUP_INSTANCE;
          3'd5:    group = GROUP_THRESHOLD;
          default: group = GROUP_NONE;
        endcase
      end else if (req_addr[9:7] == 3'b010 && req_addr[4:2] != 3'd7) begin
        group = GROUP_CLASS;
      end else if (req_addr[9:6] == 4'b1000) begin
        group = GROUP_TARGET;
      end else if (req_addr[9:6] == 4'b1010) begin
        group = GROUP_STIMULUS;
      end
    end
  end

  assign memory_wide   = req_addr[15:13] == 3'b001;
  assign memory_narrow = req_addr[15:12] == 4'b0100;
  assign memory        = memory_narrow ? {1'b1, req_addr[11:10]} : {1'b0, req_addr[12:11]};
  assign memory_word   = memory_narrow ? req_addr[9:2] : req_addr[10:3];
  assign mapped        = group != GROUP_NONE || memory_wide || memory_narrow;
  assign class_index   = {req_addr[6:5], 3'b000} - {3'b000, req_addr[6:5]} + {2'b00, req_addr[4:2]};
  assign site_index    = req_addr[5:2];

  // take a new request
  logic       last_tag;
  logic       answer_pending;
  logic [2:0] read_wait;
  logic       take;

  assign take = port_open && req_tag != last_tag && !answer_pending && !bus_mem_req && read_wait == 3'b000;

  logic take_register;
  logic take_stage_low;
  logic take_memory;
  logic register_write;

  assign take_register  = take && !memory_wide && !memory_narrow;
  assign take_stage_low = take && memory_wide && req_write && !req_addr[2];
  assign take_memory    = take && (memory_narrow || (memory_wide && !(req_write && !req_addr[2])));
  assign register_write = take_register && req_write;

  // answer of a register access, one cycle after the take
  group_t     answer_group;
  logic       answer_read;
  logic       answer_decerr;
  logic [4:0] answer_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_group  <= GROUP_NONE;
      answer_read   <= 1'b0;
      answer_decerr <= 1'b0;
      answer_index  <= 5'd0;
    end else if (take) begin
      answer_group  <= group;
      answer_read   <= !req_write;
      answer_decerr <= !mapped;
      answer_index  <= group == GROUP_CLASS ? class_index : {1'b0, site_index};
    end
  end

  // memory command
  logic        command_write;
  logic        command_high;
  logic [2:0]  command_memory;
  logic [7:0]  command_word;
  logic [31:0] command_wdata;
  logic [3:0]  command_wstrb;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_write  <= 1'b0;
      command_high   <= 1'b0;
      command_memory <= 3'd0;
      command_word   <= 8'd0;
      command_wdata  <= 32'd0;
      command_wstrb  <= 4'd0;
    end else if (take_memory) begin
      command_write  <= req_write;
      command_high   <= req_addr[2];
      command_memory <= memory;
      command_word   <= memory_word;
      command_wdata  <= req_wdata;
      command_wstrb  <= req_wstrb;
    end
  end

  // staging register of the 64-bit memories
  logic [63:0] staging;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging <= 64'd0;
    end else if (take && memory_wide && req_write) begin
      for (int b = 0; b < 4; b++) begin
        if (req_wstrb[b]) begin
          staging[32*req_addr[2] + 8*b +: 8] <= req_wdata[8*b +: 8];
        end
      end
    end
  end

  // grant and source-2 bundle
  logic        granted;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  assign granted    = bus_mem_grant && bus_mem_req;
  assign write_data = command_memory[2] ? {32'd0, command_wdata} : staging;
  assign write_mask = command_memory[2] ? {32'd0, {8{command_wstrb[3]}}, {8{command_wstrb[2]}}, {8{command_wstrb[1]}}, {8{command_wstrb[0]}}} : '1;

  assign bus_mem_en    = granted ? 8'(1) << command_memory : 8'd0;
  assign bus_mem_we    = granted && command_write;
  assign bus_mem_addr  = granted ? command_word : 8'd0;
  assign bus_mem_wdata = granted && command_write ? write_data : 64'd0;
  assign bus_mem_bm    = granted && command_write ? write_mask : 64'd0;

  // memory read data, three cycles after the grant
  logic [63:0] wide_word;
  logic [31:0] narrow_word;
  logic [31:0] memory_value;

  assign wide_word    = bus_rdata_wide[64*command_memory[1:0] +: 64];
  assign narrow_word  = bus_rdata_narrow[32*command_memory[1:0] +: 32];
  assign memory_value = command_memory[2] ? narrow_word : command_high ? wide_word[63:32] : wide_word[31:0];

  // written copies and plain registers
  logic [3:0]        instance_written;
  logic [15:0]       threshold_written;
  logic [27:0][15:0] class_written;
  logic [15:0][7:0]  target_written;
  logic              overrun;
  logic              queue_drop;
  logic [15:0]       step_cycles_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_enable        <= 1'b0;
      instance_written  <= 4'd0;
      threshold_written <= THRESHOLD_INIT;
      class_written     <= '0;
      target_written    <= '0;
    end else if (register_write) begin
      if (group == GROUP_CTRL && req_wstrb[0]) begin
        run_enable <= req_wdata[0];
      end
      if (group == GROUP_INSTANCE && req_wstrb[0]) begin
        instance_written <= req_wdata[3:0];
      end
      if (group == GROUP_THRESHOLD && req_wstrb[0]) begin
        threshold_written[7:0] <= req_wdata[7:0];
      end
      if (group == GROUP_THRESHOLD && req_wstrb[1]) begin
        threshold_written[15:8] <= req_wdata[15:8];
      end
      if (group == GROUP_CLASS && req_wstrb[0]) begin
        class_written[class_index][7:0] <= req_wdata[7:0];
      end
      if (group == GROUP_CLASS && req_wstrb[1]) begin
        class_written[class_index][15:8] <= req_wdata[15:8];
      end
      if (group == GROUP_TARGET && req_wstrb[0]) begin
        target_written[site_index] <= req_wdata[7:0];
      end
    end
  end

  // status, where an event wins over a write of one in the same cycle
  logic status_clear;

  assign status_clear = register_write && group == GROUP_STATUS && req_wstrb[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun          <= 1'b0;
      queue_drop       <= 1'b0;
      step_count       <= 16'd0;
      step_cycles_last <= 16'd0;
    end else begin
      if (overrun_event) begin
        overrun <= 1'b1;
      end else if (status_clear && req_wdata[1]) begin
        overrun <= 1'b0;
      end
      if (queue_drop_event) begin
        queue_drop <= 1'b1;
      end else if (status_clear && req_wdata[2]) begin
        queue_drop <= 1'b0;
      end
      if (step_done) begin
        step_count       <= step_count + 16'd1;
        step_cycles_last <= step_cycles;
      end
    end
  end

  // Working copies load the written copies as they were before this edge, so
  // a write taken in the cycle of step_start waits for the next accepted strobe.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      instance_id <= 4'd0;
      threshold   <= THRESHOLD_INIT;
      class_coef  <= '0;
      site_target <= '0;
    end else if (step_start) begin
      instance_id <= instance_written;
      threshold   <= threshold_written;
      class_coef  <= class_written;
      site_target <= target_written;
    end
  end

  // register read data
  logic [31:0] register_value;
  logic [23:0] stimulus;

  assign stimulus = site_stim[24*answer_index[3:0] +: 24];

  always_comb begin
    register_value = 32'd0;
    case (answer_group)
      GROUP_CTRL:      register_value[0] = run_enable;
      GROUP_STATUS:    register_value[2:0] = {queue_drop, overrun, busy};
      GROUP_COUNT:     register_value[15:0] = step_count;
      GROUP_CYCLES:    register_value[15:0] = step_cycles_last;
      GROUP_INSTANCE:  register_value[3:0] = instance_written;
      GROUP_THRESHOLD: register_value[15:0] = threshold_written;
      GROUP_CLASS:     register_value[15:0] = class_written[answer_index];
      GROUP_TARGET:    register_value[7:0] = target_written[answer_index[3:0]];
      GROUP_STIMULUS:  register_value = {{8{stimulus[23]}}, stimulus};
      default:         register_value = 32'd0;
    endcase
  end

  // request state and response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_cancelled <= 1'b1;
      last_tag       <= 1'b0;
      answer_pending <= 1'b0;
      bus_mem_req    <= 1'b0;
      read_wait      <= 3'b000;
      rsp_tag        <= 1'b0;
      rsp_data       <= 32'd0;
      rsp_resp       <= RESP_OKAY;
    end else if (!port_open) begin
      core_cancelled <= 1'b1;
      last_tag       <= 1'b0;
      answer_pending <= 1'b0;
      bus_mem_req    <= 1'b0;
      read_wait      <= 3'b000;
      rsp_tag        <= 1'b0;
    end else begin
      core_cancelled <= 1'b0;
      read_wait      <= {read_wait[1:0], granted && !command_write};
      if (take) begin
        last_tag       <= req_tag;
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
      if (granted && command_write) begin
        rsp_tag  <= last_tag;
        rsp_data <= 32'd0;
        rsp_resp <= RESP_OKAY;
      end
      if (read_wait[2]) begin
        rsp_tag  <= last_tag;
        rsp_data <= memory_value;
        rsp_resp <= RESP_OKAY;
      end
    end
  end

endmodule
