// Event ring: three register stages from the west pins to the east pins,
// with packets and strobes taking exactly three cycles. At the middle stage a
// synaptic packet for this instance is consumed, and a slot that leaves the
// middle stage idle carries the oldest spike of a 16-entry queue instead.
// Spikes that find the queue full are dropped and reported.
module hhe_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] in_data,
  input  logic        in_valid,
  input  logic        in_step,
  output logic [39:0] out_data,
  output logic        out_valid,
  output logic        out_step,
  input  logic [3:0]  instance_id,
  input  logic [15:0] step_count,
  input  logic        spike_valid,
  input  logic [2:0]  spike_neuron,
  output logic        strobe_mid,
  output logic        strobe_in,
  output logic        syn_valid,
  output logic [3:0]  syn_site,
  output logic [15:0] syn_weight,
  output logic        queue_drop_event
);

  localparam logic [1:0] KIND_SPIKE    = 2'b01;
  localparam logic [1:0] KIND_SYNAPTIC = 2'b10;

  // input stage, straight from the pins
  logic [39:0] input_data;
  logic        input_valid;
  logic        input_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_step  <= 1'b0;
    end else begin
      input_valid <= in_valid;
      input_step  <= in_step;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= in_data;
  end

  assign strobe_in = input_step;

  // middle stage
  logic [39:0] middle_data;
  logic        middle_valid;
  logic        middle_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
      middle_step  <= 1'b0;
    end else begin
      middle_valid <= input_valid;
      middle_step  <= input_step;
    end
  end

  always_ff @(posedge clk) begin
    middle_data <= input_data;
  end

  // The id is compared here and not one stage earlier, because the working
  // copy may change at the end of the cycle in which a strobe is in this stage.
  logic consume;

  assign consume    = middle_valid && middle_data[39:38] == KIND_SYNAPTIC && middle_data[37:34] == instance_id;
  assign syn_valid  = consume;
  assign syn_site   = middle_data[33:30];
  assign syn_weight = middle_data[15:0];
  assign strobe_mid = middle_step;

  // spike queue: source instance, neuron and step count of each spike
  logic [22:0] queue [16];
  logic [3:0]  queue_head;
  logic [3:0]  queue_tail;
  logic [4:0]  queue_count;
  logic        queue_full;
  logic        queue_push;
  logic        queue_pop;

  assign queue_full = queue_count[4];
  assign queue_push = spike_valid && !queue_full;
  assign queue_pop  = (!middle_valid || consume) && queue_count != 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head       <= 4'd0;
      queue_tail       <= 4'd0;
      queue_count      <= 5'd0;
      queue_drop_event <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 4'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 4'd1;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 5'd1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 5'd1;
      end
      queue_drop_event <= spike_valid && queue_full;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_tail] <= {instance_id, spike_neuron, step_count};
    end
  end

  logic [22:0] oldest;
  logic [39:0] spike_packet;

  assign oldest       = queue[queue_head];
  assign spike_packet = {KIND_SPIKE, oldest, 15'b0};

  // output stage, straight to the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_step  <= 1'b0;
    end else begin
      out_valid <= (middle_valid && !consume) || queue_pop;
      out_step  <= middle_step;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= queue_pop ? spike_packet : middle_data;
  end

endmodule
