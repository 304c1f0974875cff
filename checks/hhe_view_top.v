// Wrapper that lets the timing tool link hhe's Liberty view as a cell
module hhe_view_top (
  input clk_core, clk_fabric, rst_core_n, rst_fabric_n,
  input [39:0] ring_in_data, input ring_in_valid, ring_in_step,
  output [39:0] ring_out_data, output ring_out_valid, ring_out_step,
  input [15:0] s_axi_awaddr, input s_axi_awvalid, output s_axi_awready,
  input [31:0] s_axi_wdata, input [3:0] s_axi_wstrb, input s_axi_wvalid, output s_axi_wready,
  output [1:0] s_axi_bresp, output s_axi_bvalid, input s_axi_bready,
  input [15:0] s_axi_araddr, input s_axi_arvalid, output s_axi_arready,
  output [31:0] s_axi_rdata, output [1:0] s_axi_rresp, output s_axi_rvalid, input s_axi_rready,
  input scan_en, scan_mode, input [7:0] scan_in, output [7:0] scan_out
);
  hhe u_block (
    .clk_core(clk_core), .clk_fabric(clk_fabric), .rst_core_n(rst_core_n), .rst_fabric_n(rst_fabric_n),
    .ring_in_data(ring_in_data), .ring_in_valid(ring_in_valid), .ring_in_step(ring_in_step),
    .ring_out_data(ring_out_data), .ring_out_valid(ring_out_valid), .ring_out_step(ring_out_step),
    .s_axi_awaddr(s_axi_awaddr), .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb), .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp), .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr), .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp), .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(s_axi_rready),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
  );
endmodule
