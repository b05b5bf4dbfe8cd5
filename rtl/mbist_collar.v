// ==========================================================================
// mbist_collar.v: MBIST input mux and read compare
// ==========================================================================
`default_nettype none

module mbist_collar #(
  parameter WIDTH     = 64,
  parameter ADDR_BITS = 8,
  parameter DEPTH     = 256
) (
  input  wire                 clk,

  // Functional side
  input  wire                 ce,
  input  wire                 we,
  input  wire [ADDR_BITS-1:0] addr,
  input  wire [WIDTH-1:0]     wdata,

  // MBIST side
  input  wire                 mbist_en,
  input  wire                 mbist_we,
  input  wire                 mbist_re,
  input  wire [7:0]           mbist_addr,
  input  wire                 mbist_bg,
  output reg                  mbist_fail,

  // Macro pins
  output wire                 macro_ce,
  output wire                 macro_we,
  output wire [ADDR_BITS-1:0] macro_addr,
  output wire [WIDTH-1:0]     macro_wdata,
  input  wire [WIDTH-1:0]     macro_rdata
);

  // These flops carry no reset. They follow the controller's reset outputs,
  // so they are flushed within three cycles of a core reset.
  reg       test_enable;
  reg       test_write;
  reg       test_read;
  reg [7:0] test_address;
  reg       test_background;
  reg       compare_enable;
  reg       compare_background;

  // --------------------------------------------------------------------------
  // Address range
  // --------------------------------------------------------------------------
  wire in_range;

  generate
    if (DEPTH < 256) begin : g_partial
      localparam [7:0] LIMIT = DEPTH[7:0];
      assign in_range = (test_address < LIMIT);
    end else begin : g_full
      assign in_range = 1'b1;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    test_enable     <= mbist_en;
    test_write      <= mbist_we;
    test_read       <= mbist_re;
    test_address    <= mbist_addr;
    test_background <= mbist_bg;
  end

  // --------------------------------------------------------------------------
  // Macro input mux
  // --------------------------------------------------------------------------
  assign macro_ce    = test_enable ? ((test_write | test_read) & in_range) : ce;
  assign macro_we    = test_enable ? test_write                             : we;
  assign macro_addr  = test_enable ? test_address[ADDR_BITS-1:0]            : addr;
  assign macro_wdata = test_enable ? {WIDTH{test_background}}               : wdata;

  // --------------------------------------------------------------------------
  // Read compare
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    compare_enable     <= test_enable & test_read & in_range;
    compare_background <= test_background;
    mbist_fail         <= compare_enable & (macro_rdata != {WIDTH{compare_background}});
  end

endmodule

`default_nettype wire
