// AXI4-Lite slave on clk_fabric, one transaction at a time and the write
// first when both wait. Each transaction goes to the core as a request level
// with a tag that toggles per request, and it ends when the core echoes the
// tag. The port closes during a fabric reset and while the core is (about to
// be) in reset, and opens again only once the core confirms it has dropped
// any old request; every output is a register.
module hhe_axi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_port_close,
  input  logic [15:0] awaddr,
  input  logic        awvalid,
  output logic        awready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  input  logic        wvalid,
  output logic        wready,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,
  input  logic [15:0] araddr,
  input  logic        arvalid,
  output logic        arready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,
  output logic        rvalid,
  input  logic        rready,
  output logic        port_open,
  output logic        req_tag,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        rsp_tag,
  input  logic [31:0] rsp_data,
  input  logic [1:0]  rsp_resp,
  input  logic        core_cancelled
);

  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // handshakes
  logic write_ready;
  logic waiting;
  logic idle;
  logic write_waits;
  logic write_accept;
  logic read_accept;
  logic answered;

  assign idle         = port_open && !core_port_close && !write_ready && !arready && !waiting && !bvalid && !rvalid;
  assign write_waits  = awvalid && wvalid;
  assign write_accept = write_ready && awvalid && wvalid;
  assign read_accept  = arready && arvalid;
  assign answered     = waiting && rsp_tag == req_tag;

  assign awready = write_ready;
  assign wready  = write_ready;

  // The ready registers see core_port_close one cycle late, so a transaction
  // can still be accepted in the cycle the port closes; it then ends with
  // SLVERR and never reaches the core.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_open   <= 1'b0;
      write_ready <= 1'b0;
      arready     <= 1'b0;
      waiting     <= 1'b0;
      req_tag     <= 1'b0;
      req_write   <= 1'b0;
      bvalid      <= 1'b0;
      bresp       <= 2'b00;
      rvalid      <= 1'b0;
      rresp       <= 2'b00;
      rdata       <= 32'd0;
    end else begin
      port_open   <= !core_port_close && (port_open || core_cancelled);
      write_ready <= idle && write_waits;
      arready     <= idle && arvalid && !write_waits;

      // new transaction, refused by the core reset if it closes the port now
      if (write_accept || read_accept) begin
        req_write <= write_accept;
        if (!core_port_close) begin
          req_tag <= !req_tag;
          waiting <= 1'b1;
        end else if (write_accept) begin
          bvalid <= 1'b1;
          bresp  <= RESP_SLVERR;
        end else begin
          rvalid <= 1'b1;
          rresp  <= RESP_SLVERR;
          rdata  <= 32'd0;
        end
      end

      // answer from the core, or SLVERR when a core reset ends the transaction
      if (waiting && (answered || core_port_close)) begin
        waiting <= 1'b0;
        if (req_write) begin
          bvalid <= 1'b1;
          bresp  <= core_port_close ? RESP_SLVERR : rsp_resp;
        end else begin
          rvalid <= 1'b1;
          rresp  <= core_port_close ? RESP_SLVERR : rsp_resp;
          rdata  <= core_port_close ? 32'd0 : rsp_data;
        end
      end

      if (core_port_close) begin
        req_tag <= 1'b0;
      end

      // response taken
      if (bvalid && bready) begin
        bvalid <= 1'b0;
      end
      if (rvalid && rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  // request fields
  always_ff @(posedge clk) begin
    if (write_accept) begin
      req_addr  <= awaddr;
      req_wdata <= wdata;
      req_wstrb <= wstrb;
    end else if (read_accept) begin
      req_addr <= araddr;
    end
  end

endmodule
