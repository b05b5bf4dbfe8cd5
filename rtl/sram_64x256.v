// ==========================================================================
// sram_64x256.v: 64 x 256 single-port SRAM with MBIST collar
// ==========================================================================
`default_nettype none

module sram_64x256 (
  input  wire           clk,

  // Functional port
  input  wire           ce,
  input  wire           we,
  input  wire [5:0]     addr,
  input  wire [255:0]   wdata,
  output wire [255:0]   rdata,

  // MBIST
  input  wire           mbist_en,
  input  wire           mbist_we,
  input  wire           mbist_re,
  input  wire [7:0]     mbist_addr,
  input  wire           mbist_bg,
  output wire           mbist_fail
);

  wire           macro_ce;
  wire           macro_we;
  wire [5:0]     macro_addr;
  wire [255:0]   macro_wdata;

  mbist_collar #(
    .WIDTH     (256),
    .ADDR_BITS (6),
    .DEPTH     (64)
  ) u_collar (
    .clk         (clk),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata),
    .mbist_en    (mbist_en),
    .mbist_we    (mbist_we),
    .mbist_re    (mbist_re),
    .mbist_addr  (mbist_addr),
    .mbist_bg    (mbist_bg),
    .mbist_fail  (mbist_fail),
    .macro_ce    (macro_ce),
    .macro_we    (macro_we),
    .macro_addr  (macro_addr),
    .macro_wdata (macro_wdata),
    .macro_rdata (rdata)
  );

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule

`default_nettype wire
