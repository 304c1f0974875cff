// The 16 input sites. Synaptic weights accumulate in the write bank. A step
// start swaps the banks and then decays and charges each site's stimulus from
// the read bank, one site a cycle, clearing the bank behind it. During the
// cell update the synaptic current of a compartment is the exact sum of the
// rounded stimuli of the sites that target it, four cycles after its index.
module hhe_sites (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         step_start,
  input  logic         syn_valid,
  input  logic [3:0]   syn_site,
  input  logic [15:0]  syn_weight,
  input  logic [127:0] site_target,
  input  logic [7:0]   compartment,
  output logic [19:0]  isyn,
  output logic [383:0] site_stim
);

  localparam int SITES = 16;
  localparam logic signed [25:0] STIM_MAX = 26'sd8388352;

  logic [15:0] bank [2][SITES];
  logic        write_bank;
  logic [23:0] stim [SITES];

  // stimulus update sequence
  logic              update_active;
  logic [3:0]        update_site;
  logic              charge_valid;
  logic [3:0]        charge_site;
  logic signed [23:0] charge_decayed;
  logic signed [15:0] charge_weight;

  logic signed [23:0] stim_now;
  logic signed [23:0] stim_rounded;
  logic signed [25:0] stim_charged;

  assign stim_now     = signed'(stim[update_site]);
  assign stim_rounded = (stim_now + (stim_now[23] ? 24'sd127 : 24'sd128)) >>> 8;
  assign stim_charged = 26'(charge_decayed) + (26'(charge_weight) <<< 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_active <= 1'b0;
      update_site   <= '0;
      charge_valid  <= 1'b0;
      charge_site   <= '0;
    end else begin
      if (step_start) begin
        update_active <= 1'b1;
        update_site   <= '0;
      end else if (update_active) begin
        update_active <= (update_site != 4'd15);
        update_site   <= update_site + 4'd1;
      end
      charge_valid <= update_active;
      charge_site  <= update_site;
    end
  end

  always_ff @(posedge clk) begin
    charge_decayed <= stim_now - stim_rounded;
    charge_weight  <= signed'(bank[~write_bank][update_site]);
  end

  // banks
  // A weight that arrives with a step start belongs to the new write bank,
  // which the previous start has already cleared.
  logic        target_bank;
  logic [16:0] bank_sum;

  assign target_bank = step_start ? ~write_bank : write_bank;
  assign bank_sum    = 17'(signed'(bank[target_bank][syn_site])) + 17'(signed'(syn_weight));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      for (int b = 0; b < 2; b++) begin
        for (int k = 0; k < SITES; k++) begin
          bank[b][k] <= '0;
        end
      end
    end else begin
      if (step_start) begin
        write_bank <= ~write_bank;
      end
      if (update_active) begin
        bank[~write_bank][update_site] <= '0;
      end
      if (syn_valid) begin
        if (bank_sum[16] != bank_sum[15]) begin
          bank[target_bank][syn_site] <= bank_sum[16] ? 16'h8000 : 16'h7FFF;
        end else begin
          bank[target_bank][syn_site] <= bank_sum[15:0];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < SITES; k++) begin
        stim[k] <= '0;
      end
    end else if (charge_valid) begin
      if (stim_charged > STIM_MAX) begin
        stim[charge_site] <= 24'(STIM_MAX);
      end else if (stim_charged < -STIM_MAX) begin
        stim[charge_site] <= 24'(-STIM_MAX);
      end else begin
        stim[charge_site] <= stim_charged[23:0];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < SITES; k++) begin
      site_stim[24*k +: 24] = stim[k];
    end
  end

  // synaptic current, compare and adder tree
  logic [SITES-1:0]   match;
  logic signed [15:0] rounded [SITES];
  logic signed [16:0] pair_sum [8];
  logic signed [18:0] quad_sum [2];

  always_comb begin
    for (int k = 0; k < SITES; k++) begin
      rounded[k] = 16'((signed'(stim[k]) + (stim[k][23] ? 24'sd127 : 24'sd128)) >>> 8);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SITES; k++) begin
      match[k] <= (site_target[8*k +: 8] == compartment);
    end
    for (int j = 0; j < 8; j++) begin
      pair_sum[j] <= (match[2*j] ? 17'(rounded[2*j]) : 17'sd0)
                     + (match[2*j+1] ? 17'(rounded[2*j+1]) : 17'sd0);
    end
    for (int j = 0; j < 2; j++) begin
      quad_sum[j] <= 19'(pair_sum[4*j]) + 19'(pair_sum[4*j+1])
                     + 19'(pair_sum[4*j+2]) + 19'(pair_sum[4*j+3]);
    end
    isyn <= 20'(quad_sum[0]) + 20'(quad_sum[1]);
  end

endmodule
