// ==========================================================================
// skid_stage.v: two-entry skid buffer with registered ready
// ==========================================================================
`default_nettype none

module skid_stage #(
  parameter WIDTH = 161
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             in_valid,
  output reg              in_ready,
  input  wire [WIDTH-1:0] in_data,
  output reg              out_valid,
  input  wire             out_ready,
  output reg  [WIDTH-1:0] out_data
);

  reg             skid_valid;
  reg [WIDTH-1:0] skid_data;

  wire in_fire  = in_valid & in_ready;
  wire out_free = ~out_valid | out_ready;
  wire skid_next = skid_valid ? ~out_free : (in_fire & ~out_free);

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid | in_fire;
      end
      skid_valid <= skid_next;
      in_ready   <= ~skid_next;
    end
  end

  // --------------------------------------------------------------------------
  // Data
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (out_free & skid_valid) begin
      out_data <= skid_data;
    end else if (out_free & in_fire) begin
      out_data <= in_data;
    end

    if (~skid_valid & in_fire & ~out_free) begin
      skid_data <= in_data;
    end
  end

endmodule

`default_nettype wire
