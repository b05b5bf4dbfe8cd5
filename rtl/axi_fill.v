// ==========================================================================
// axi_fill.v: AXI4 read master for node cache fills
// ==========================================================================
`default_nettype none

module axi_fill (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         block_ports,

  input  wire [39:5]  cfg_node_base,

  // fill requests from the cache
  input  wire         req_valid,
  output wire         req_ready,
  input  wire [1:0]   req_id,
  input  wire [24:0]  req_node,

  // fill responses to the cache
  output reg          rsp_valid,
  output reg  [1:0]   rsp_id,
  output reg          rsp_error,
  output reg  [255:0] rsp_data,

  // AXI4 read address
  output reg          m_axi_arvalid,
  input  wire         m_axi_arready,
  output reg  [39:0]  m_axi_araddr,
  output reg  [3:0]   m_axi_arid,
  output wire [7:0]   m_axi_arlen,
  output wire [2:0]   m_axi_arsize,
  output wire [1:0]   m_axi_arburst,
  output wire [3:0]   m_axi_arcache,
  output wire [2:0]   m_axi_arprot,

  // AXI4 read data
  input  wire         m_axi_rvalid,
  output reg          m_axi_rready,
  input  wire [255:0] m_axi_rdata,
  input  wire [3:0]   m_axi_rid,
  input  wire [1:0]   m_axi_rresp,
  // verilator lint_off UNUSEDSIGNAL
  input  wire         m_axi_rlast,
  // verilator lint_on UNUSEDSIGNAL

  output reg          idle
);

  // --------------------------------------------------------------------------
  // Fixed request fields
  // --------------------------------------------------------------------------
  assign m_axi_arlen   = 8'd0;
  assign m_axi_arsize  = 3'd5;
  assign m_axi_arburst = 2'd1;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot  = 3'b000;

  // --------------------------------------------------------------------------
  // Address channel
  // --------------------------------------------------------------------------
  wire        request  = req_valid & req_ready;
  wire [34:0] line     = cfg_node_base + {10'd0, req_node};

  assign req_ready = ~m_axi_arvalid & ~block_ports;

  always @(posedge clk) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
    end else if (request) begin
      m_axi_arvalid <= 1'b1;
    end else if (m_axi_arready) begin
      m_axi_arvalid <= 1'b0;
    end

    if (request) begin
      m_axi_araddr <= {line, 5'd0};
      m_axi_arid   <= {2'd0, req_id};
    end
  end

  // --------------------------------------------------------------------------
  // Outstanding reads
  // --------------------------------------------------------------------------
  reg  [3:0] outstanding;
  integer    fill_id;
  wire       beat      = m_axi_rvalid & m_axi_rready;
  wire       known     = (m_axi_rid[3:2] == 2'd0) & outstanding[m_axi_rid[1:0]];
  wire       response  = beat & known;

  // A beat whose ID is not outstanding (one issued before a core reset) is
  // taken and dropped, so the read channel never stalls on it.
  always @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 4'd0;
    end else begin
      for (fill_id = 0; fill_id < 4; fill_id = fill_id + 1) begin
        if (response && (m_axi_rid[1:0] == fill_id[1:0])) begin
          outstanding[fill_id] <= 1'b0;
        end else if (request && (req_id == fill_id[1:0])) begin
          outstanding[fill_id] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Data channel
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      m_axi_rready <= 1'b0;
      rsp_valid    <= 1'b0;
    end else begin
      m_axi_rready <= ~block_ports;
      rsp_valid    <= response;
    end

    // The response fields take the R channel every cycle and count only
    // while rsp_valid is high. Only rsp_valid depends on m_axi_rvalid, to
    // keep the input delay off the 256 data flops.
    rsp_id    <= m_axi_rid[1:0];
    rsp_error <= (m_axi_rresp != 2'b00);
    rsp_data  <= m_axi_rdata;
  end

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= ~m_axi_arvalid & ~request & (outstanding == 4'd0) & ~rsp_valid;
    end
  end

endmodule

`default_nettype wire
