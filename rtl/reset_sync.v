// ==========================================================================
// reset_sync.v: reset synchronizer with asynchronous assertion
// ==========================================================================
`default_nettype none

module reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  output reg  rst_n_out
);

  reg first_stage;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
      rst_n_out   <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      rst_n_out   <= first_stage;
    end
  end

endmodule

`default_nettype wire
