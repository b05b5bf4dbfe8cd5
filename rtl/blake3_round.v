// ==========================================================================
// blake3_round.v: one BLAKE3 half-step on four columns
// ==========================================================================
`default_nettype none

// The four columns are taken as given. For the diagonal layer the caller
// presents the diagonals as columns (rows b, c and d turned left by one,
// two and three words), so the same logic serves both layers.

module blake3_round #(
    parameter SECOND_HALF = 0
) (
    input  wire [511:0] state_in,
    input  wire [127:0] message,
    output wire [511:0] state_out
);

    // --------------------------------------------------------------------------
    // Rotation amounts
    // --------------------------------------------------------------------------
    localparam ROTATE_D = (SECOND_HALF != 0) ? 8 : 16;
    localparam ROTATE_B = (SECOND_HALF != 0) ? 7 : 12;

    // --------------------------------------------------------------------------
    // Four G half-steps
    // --------------------------------------------------------------------------
    genvar column;
    generate
        for (column = 0; column < 4; column = column + 1) begin : g_column
            wire [31:0] a_in = state_in[32*column       +: 32];
            wire [31:0] b_in = state_in[128 + 32*column +: 32];
            wire [31:0] c_in = state_in[256 + 32*column +: 32];
            wire [31:0] d_in = state_in[384 + 32*column +: 32];
            wire [31:0] word = message[32*column        +: 32];

            wire [31:0] a_out;
            wire [31:0] d_mix;
            wire [31:0] d_out;
            wire [31:0] c_out;
            wire [31:0] b_mix;
            wire [31:0] b_out;

            assign a_out = a_in + b_in + word;

            assign d_mix = d_in ^ a_out;
            assign d_out = (d_mix >> ROTATE_D) | (d_mix << (32 - ROTATE_D));

            assign c_out = c_in + d_out;

            assign b_mix = b_in ^ c_out;
            assign b_out = (b_mix >> ROTATE_B) | (b_mix << (32 - ROTATE_B));

            assign state_out[32*column       +: 32] = a_out;
            assign state_out[128 + 32*column +: 32] = b_out;
            assign state_out[256 + 32*column +: 32] = c_out;
            assign state_out[384 + 32*column +: 32] = d_out;
        end
    endgenerate

endmodule

`default_nettype wire
