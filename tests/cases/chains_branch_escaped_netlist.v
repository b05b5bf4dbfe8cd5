// ==========================================================================
// chains_branch_escaped_netlist.v: root branches named with bus brackets
// ==========================================================================

// The two root branches are clock gates whose names hold brackets, written
// as escaped identifiers, as synthesis writes generate blocks. The chain
// crosses from the first to the second between f1 and f2 with no lockup.

module ctv (core_clk, scan_en, test_mode, scan_in, scan_out);
  input core_clk, scan_en, test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire clknet_0_core_clk, gclk_0, gclk_1;
  wire q0, q1, q2, q3;

  // Clock tree
  BUFx24_ASAP7_75t_L clkbuf_0_core_clk (.A(core_clk), .Y(clknet_0_core_clk));
  ICGx1_ASAP7_75t_R \g_hash[0].u_hash_gate.u_icg  (.CLK(clknet_0_core_clk), .ENA(test_mode), .SE(scan_en), .GCLK(gclk_0));
  ICGx1_ASAP7_75t_R \g_hash[1].u_hash_gate.u_icg  (.CLK(clknet_0_core_clk), .ENA(test_mode), .SE(scan_en), .GCLK(gclk_1));

  // Chain 0
  SDFHx1_ASAP7_75t_R \g_hash[0].hash[0]$_DFF_P_  (.CLK(gclk_0), .D(q3), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R \g_hash[0].hash[1]$_DFF_P_  (.CLK(gclk_0), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_R \g_hash[1].hash[0]$_DFF_P_  (.CLK(gclk_1), .D(q1), .SE(scan_en), .SI(q1), .QN(q2));
  SDFHx1_ASAP7_75t_R \g_hash[1].hash[1]$_DFF_P_  (.CLK(gclk_1), .D(q2), .SE(scan_en), .SI(q2), .QN(q3));
  AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(q3), .B(test_mode), .Y(scan_out[0]));
endmodule
