// ==========================================================================
// passthrough.v: four-stage elastic stream pipe, west to east
// ==========================================================================
`default_nettype none

module passthrough (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         in_valid,
  output wire         in_ready,
  input  wire [160:0] in_data,
  output wire         out_valid,
  input  wire         out_ready,
  output wire [160:0] out_data
);

  localparam STAGES = 4;

  wire [STAGES:0]           valid;
  wire [STAGES:0]           ready;
  wire [161*STAGES+160:0]   data;

  assign valid[0]      = in_valid;
  assign in_ready      = ready[0];
  assign data[160:0]   = in_data;
  assign out_valid     = valid[STAGES];
  assign ready[STAGES] = out_ready;
  assign out_data      = data[161*STAGES +: 161];

  // Every stage drives its outputs from flops because the stages are placed
  // about 115 um apart along the corridor.
  genvar stage;
  generate
    for (stage = 0; stage < STAGES; stage = stage + 1) begin : g_stage
      skid_stage #(
        .WIDTH (161)
      ) u_stage (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (valid[stage]),
        .in_ready  (ready[stage]),
        .in_data   (data[161*stage +: 161]),
        .out_valid (valid[stage+1]),
        .out_ready (ready[stage+1]),
        .out_data  (data[161*(stage+1) +: 161])
      );
    end
  endgenerate

endmodule

`default_nettype wire
