// ==========================================================================
// chains_branch_netlist.v: chain crossing root branches without a lockup
// ==========================================================================

// core_clk splits below its root buffer into two root branches. The chain
// runs f0 and f1 on the first, then f2 and f3 on the second, with no lockup
// latch between f1 and f2. Its chain file places all four on the first
// branch, so only a trace through the netlist finds the crossing.

module ctv (core_clk, scan_en, test_mode, scan_in, scan_out);
  input core_clk, scan_en, test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire clknet_0_core_clk, clknet_1_0_core_clk, clknet_1_1_core_clk;
  wire q0, q1, q2, q3;

  // Clock tree
  BUFx24_ASAP7_75t_L clkbuf_0_core_clk (.A(core_clk), .Y(clknet_0_core_clk));
  BUFx12_ASAP7_75t_L clkbuf_1_0_core_clk (.A(clknet_0_core_clk), .Y(clknet_1_0_core_clk));
  BUFx12_ASAP7_75t_L clkbuf_1_1_core_clk (.A(clknet_0_core_clk), .Y(clknet_1_1_core_clk));

  // Chain 0
  SDFHx1_ASAP7_75t_R f0 (.CLK(clknet_1_0_core_clk), .D(q3), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clknet_1_0_core_clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_R f2 (.CLK(clknet_1_1_core_clk), .D(q1), .SE(scan_en), .SI(q1), .QN(q2));
  SDFHx1_ASAP7_75t_R f3 (.CLK(clknet_1_1_core_clk), .D(q2), .SE(scan_en), .SI(q2), .QN(q3));
  AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(q3), .B(test_mode), .Y(scan_out[0]));
endmodule
