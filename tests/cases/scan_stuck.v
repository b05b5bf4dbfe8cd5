// ==========================================================================
// scan_stuck.v: chain 6 with its middle flop shifting a constant 1
// ==========================================================================

module ctv (apb_penable, apb_psel, apb_pwrite, core_clk, core_rst_n, m_axi_arready, m_axi_rlast, m_axi_rvalid, m_axis_tready, pclk, presetn, s_axis_tlast, s_axis_tvalid, scan_en, tck, tdi, test_mode, tms, trst_n, upd_valid, vrd_ready, apb_pready, apb_pslverr, m_axi_arvalid, m_axi_rready, m_axis_tlast, m_axis_tvalid, s_axis_tready, tdo, tdo_en, upd_ack, upd_ack_refused, upd_ready, vrd_last, vrd_valid, apb_paddr, apb_pwdata, m_axi_rdata, m_axi_rid, m_axi_rresp, s_axis_tdata, s_axis_tuser, scan_in, upd_data, apb_prdata, m_axi_araddr, m_axi_arburst, m_axi_arcache, m_axi_arid, m_axi_arlen, m_axi_arprot, m_axi_arsize, m_axis_tdata, m_axis_tuser, scan_out, upd_ack_tag, vrd_data);
  input apb_penable, apb_psel, apb_pwrite, core_clk, core_rst_n, m_axi_arready, m_axi_rlast, m_axi_rvalid, m_axis_tready, pclk, presetn, s_axis_tlast, s_axis_tvalid, scan_en, tck, tdi, test_mode, tms, trst_n, upd_valid, vrd_ready;
  output apb_pready, apb_pslverr, m_axi_arvalid, m_axi_rready, m_axis_tlast, m_axis_tvalid, s_axis_tready, tdo, tdo_en, upd_ack, upd_ack_refused, upd_ready, vrd_last, vrd_valid;
  input [11:0] apb_paddr;
  input [31:0] apb_pwdata;
  input [255:0] m_axi_rdata;
  input [3:0] m_axi_rid;
  input [1:0] m_axi_rresp;
  input [127:0] s_axis_tdata;
  input [31:0] s_axis_tuser;
  input [15:0] scan_in;
  input [127:0] upd_data;
  output [31:0] apb_prdata;
  output [39:0] m_axi_araddr;
  output [1:0] m_axi_arburst;
  output [3:0] m_axi_arcache;
  output [3:0] m_axi_arid;
  output [7:0] m_axi_arlen;
  output [2:0] m_axi_arprot;
  output [2:0] m_axi_arsize;
  output [127:0] m_axis_tdata;
  output [31:0] m_axis_tuser;
  output [15:0] scan_out;
  output [7:0] upd_ack_tag;
  output [127:0] vrd_data;

  wire zero, one, test_en, gclk, pclk_tree;
  TIELOx1_ASAP7_75t_R tie_lo (.L(zero));
  TIEHIx1_ASAP7_75t_R tie_hi (.H(one));
  OR2x2_ASAP7_75t_R test_or (.A(test_mode), .B(scan_en), .Y(test_en));
  ICGx1_ASAP7_75t_R core_gate (.CLK(core_clk), .ENA(zero), .SE(test_en), .GCLK(gclk));
  BUFx2_ASAP7_75t_R pclk_buffer (.A(pclk), .Y(pclk_tree));

  wire c0_q0;
  SDFHx1_ASAP7_75t_R c0_f0 (.D(zero), .SE(scan_en), .SI(scan_in[0]), .CLK(core_clk), .QN(c0_q0));
  AND2x2_ASAP7_75t_R c0_out (.A(c0_q0), .B(test_mode), .Y(scan_out[0]));

  wire c1_q0;
  SDFHx1_ASAP7_75t_R c1_f0 (.D(zero), .SE(scan_en), .SI(scan_in[1]), .CLK(core_clk), .QN(c1_q0));
  wire c1_q1;
  SDFHx1_ASAP7_75t_R c1_f1 (.D(zero), .SE(scan_en), .SI(c1_q0), .CLK(core_clk), .QN(c1_q1));
  wire c1_lockup_q;
  DLLx1_ASAP7_75t_R c1_lockup (.D(c1_q1), .CLK(core_clk), .Q(c1_lockup_q));
  wire c1_q2;
  SDFHx1_ASAP7_75t_R c1_f2 (.D(zero), .SE(scan_en), .SI(c1_lockup_q), .CLK(pclk_tree), .QN(c1_q2));
  AND2x2_ASAP7_75t_R c1_out (.A(c1_q2), .B(test_mode), .Y(scan_out[1]));

  wire c2_q0;
  SDFHx1_ASAP7_75t_R c2_f0 (.D(zero), .SE(scan_en), .SI(scan_in[2]), .CLK(gclk), .QN(c2_q0));
  wire c2_q1;
  SDFHx1_ASAP7_75t_R c2_f1 (.D(zero), .SE(scan_en), .SI(c2_q0), .CLK(gclk), .QN(c2_q1));
  wire c2_q2;
  SDFHx1_ASAP7_75t_R c2_f2 (.D(zero), .SE(scan_en), .SI(c2_q1), .CLK(gclk), .QN(c2_q2));
  AND2x2_ASAP7_75t_R c2_out (.A(c2_q2), .B(test_mode), .Y(scan_out[2]));

  wire c3_q0;
  SDFHx1_ASAP7_75t_R c3_f0 (.D(zero), .SE(scan_en), .SI(scan_in[3]), .CLK(core_clk), .QN(c3_q0));
  AND2x2_ASAP7_75t_R c3_out (.A(c3_q0), .B(test_mode), .Y(scan_out[3]));

  wire c4_q0;
  SDFHx1_ASAP7_75t_R c4_f0 (.D(zero), .SE(scan_en), .SI(scan_in[4]), .CLK(core_clk), .QN(c4_q0));
  wire c4_q1;
  SDFHx1_ASAP7_75t_R c4_f1 (.D(zero), .SE(scan_en), .SI(c4_q0), .CLK(core_clk), .QN(c4_q1));
  AND2x2_ASAP7_75t_R c4_out (.A(c4_q1), .B(test_mode), .Y(scan_out[4]));

  wire c5_q0;
  SDFHx1_ASAP7_75t_R c5_f0 (.D(zero), .SE(scan_en), .SI(scan_in[5]), .CLK(core_clk), .QN(c5_q0));
  wire c5_q1;
  SDFHx1_ASAP7_75t_R c5_f1 (.D(zero), .SE(scan_en), .SI(c5_q0), .CLK(core_clk), .QN(c5_q1));
  wire c5_q2;
  SDFHx1_ASAP7_75t_R c5_f2 (.D(zero), .SE(scan_en), .SI(c5_q1), .CLK(core_clk), .QN(c5_q2));
  AND2x2_ASAP7_75t_R c5_out (.A(c5_q2), .B(test_mode), .Y(scan_out[5]));

  wire c6_q0;
  SDFHx1_ASAP7_75t_R c6_f0 (.D(zero), .SE(scan_en), .SI(scan_in[6]), .CLK(core_clk), .QN(c6_q0));
  wire c6_q1;
  SDFHx1_ASAP7_75t_R c6_f1 (.D(zero), .SE(scan_en), .SI(one), .CLK(core_clk), .QN(c6_q1));
  wire c6_q2;
  SDFHx1_ASAP7_75t_R c6_f2 (.D(zero), .SE(scan_en), .SI(c6_q1), .CLK(core_clk), .QN(c6_q2));
  AND2x2_ASAP7_75t_R c6_out (.A(c6_q2), .B(test_mode), .Y(scan_out[6]));

  wire c7_q0;
  SDFHx1_ASAP7_75t_R c7_f0 (.D(zero), .SE(scan_en), .SI(scan_in[7]), .CLK(core_clk), .QN(c7_q0));
  AND2x2_ASAP7_75t_R c7_out (.A(c7_q0), .B(test_mode), .Y(scan_out[7]));

  wire c8_q0;
  SDFHx1_ASAP7_75t_R c8_f0 (.D(zero), .SE(scan_en), .SI(scan_in[8]), .CLK(core_clk), .QN(c8_q0));
  wire c8_q1;
  SDFHx1_ASAP7_75t_R c8_f1 (.D(zero), .SE(scan_en), .SI(c8_q0), .CLK(core_clk), .QN(c8_q1));
  AND2x2_ASAP7_75t_R c8_out (.A(c8_q1), .B(test_mode), .Y(scan_out[8]));

  wire c9_q0;
  SDFHx1_ASAP7_75t_R c9_f0 (.D(zero), .SE(scan_en), .SI(scan_in[9]), .CLK(core_clk), .QN(c9_q0));
  wire c9_q1;
  SDFHx1_ASAP7_75t_R c9_f1 (.D(zero), .SE(scan_en), .SI(c9_q0), .CLK(core_clk), .QN(c9_q1));
  wire c9_q2;
  SDFHx1_ASAP7_75t_R c9_f2 (.D(zero), .SE(scan_en), .SI(c9_q1), .CLK(core_clk), .QN(c9_q2));
  AND2x2_ASAP7_75t_R c9_out (.A(c9_q2), .B(test_mode), .Y(scan_out[9]));

  wire c10_q0;
  SDFHx1_ASAP7_75t_R c10_f0 (.D(zero), .SE(scan_en), .SI(scan_in[10]), .CLK(core_clk), .QN(c10_q0));
  AND2x2_ASAP7_75t_R c10_out (.A(c10_q0), .B(test_mode), .Y(scan_out[10]));

  wire c11_q0;
  SDFHx1_ASAP7_75t_R c11_f0 (.D(zero), .SE(scan_en), .SI(scan_in[11]), .CLK(core_clk), .QN(c11_q0));
  wire c11_q1;
  SDFHx1_ASAP7_75t_R c11_f1 (.D(zero), .SE(scan_en), .SI(c11_q0), .CLK(core_clk), .QN(c11_q1));
  AND2x2_ASAP7_75t_R c11_out (.A(c11_q1), .B(test_mode), .Y(scan_out[11]));

  wire c12_q0;
  SDFHx1_ASAP7_75t_R c12_f0 (.D(zero), .SE(scan_en), .SI(scan_in[12]), .CLK(core_clk), .QN(c12_q0));
  wire c12_q1;
  SDFHx1_ASAP7_75t_R c12_f1 (.D(zero), .SE(scan_en), .SI(c12_q0), .CLK(core_clk), .QN(c12_q1));
  wire c12_q2;
  SDFHx1_ASAP7_75t_R c12_f2 (.D(zero), .SE(scan_en), .SI(c12_q1), .CLK(core_clk), .QN(c12_q2));
  AND2x2_ASAP7_75t_R c12_out (.A(c12_q2), .B(test_mode), .Y(scan_out[12]));

  wire c13_q0;
  SDFHx1_ASAP7_75t_R c13_f0 (.D(zero), .SE(scan_en), .SI(scan_in[13]), .CLK(core_clk), .QN(c13_q0));
  AND2x2_ASAP7_75t_R c13_out (.A(c13_q0), .B(test_mode), .Y(scan_out[13]));

  wire c14_q0;
  SDFHx1_ASAP7_75t_R c14_f0 (.D(zero), .SE(scan_en), .SI(scan_in[14]), .CLK(tck), .QN(c14_q0));
  wire c14_q1;
  SDFHx1_ASAP7_75t_R c14_f1 (.D(zero), .SE(scan_en), .SI(c14_q0), .CLK(tck), .QN(c14_q1));
  AND2x2_ASAP7_75t_R c14_out (.A(c14_q1), .B(test_mode), .Y(scan_out[14]));

  wire c15_q0;
  SDFHx1_ASAP7_75t_R c15_f0 (.D(zero), .SE(scan_en), .SI(scan_in[15]), .CLK(core_clk), .QN(c15_q0));
  wire c15_q1;
  SDFHx1_ASAP7_75t_R c15_f1 (.D(zero), .SE(scan_en), .SI(c15_q0), .CLK(core_clk), .QN(c15_q1));
  AND2x2_ASAP7_75t_R c15_out (.A(c15_q1), .B(test_mode), .Y(scan_out[15]));
endmodule
