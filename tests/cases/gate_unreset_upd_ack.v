// ==========================================================================
// gate_unreset_upd_ack.v: upd_ack from a flop without reset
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

  wire zero, one, core_rst_sync_n, first_stage, ready_q, hold_q, hold_d;

  TIELOx1_ASAP7_75t_R tie_lo (.L(zero));
  TIEHIx1_ASAP7_75t_R tie_hi (.H(one));

  // Core reset synchronizer
  wire first_stage_n;
  DFFASRHQNx1_ASAP7_75t_R reset_first (.D(zero), .CLK(core_clk), .RESETN(one), .SETN(core_rst_n), .QN(first_stage));
  INVx1_ASAP7_75t_R reset_between (.A(first_stage), .Y(first_stage_n));
  DFFASRHQNx1_ASAP7_75t_R reset_second (.D(first_stage_n), .CLK(core_clk), .RESETN(one), .SETN(core_rst_n), .QN(core_rst_sync_n));

  // Ready flop with a synchronous reset
  wire ready_d;
  AND2x2_ASAP7_75t_R ready_reset (.A(core_rst_sync_n), .B(one), .Y(ready_d));
  SDFHx1_ASAP7_75t_R ready_flop (.D(ready_d), .SE(scan_en), .SI(zero), .CLK(core_clk), .QN(ready_q));
  INVx1_ASAP7_75t_R ready_out (.A(ready_q), .Y(s_axis_tready));

  // Sticky acknowledge flop without reset
  wire hold;
  INVx1_ASAP7_75t_R hold_invert (.A(hold_q), .Y(hold));
  OR2x2_ASAP7_75t_R hold_set (.A(upd_valid), .B(hold), .Y(hold_d));
  SDFHx1_ASAP7_75t_R hold_flop (.D(hold_d), .SE(scan_en), .SI(zero), .CLK(core_clk), .QN(hold_q));
  BUFx2_ASAP7_75t_R hold_out (.A(hold), .Y(upd_ack));

  // Every other control output is tied low
  TIELOx1_ASAP7_75t_R tie_m_axis_tvalid (.L(m_axis_tvalid));
  TIELOx1_ASAP7_75t_R tie_upd_ready (.L(upd_ready));
  TIELOx1_ASAP7_75t_R tie_upd_ack_refused (.L(upd_ack_refused));
  TIELOx1_ASAP7_75t_R tie_vrd_valid (.L(vrd_valid));
  TIELOx1_ASAP7_75t_R tie_vrd_last (.L(vrd_last));
  TIELOx1_ASAP7_75t_R tie_m_axi_arvalid (.L(m_axi_arvalid));
  TIELOx1_ASAP7_75t_R tie_m_axi_rready (.L(m_axi_rready));
  TIELOx1_ASAP7_75t_R tie_apb_pready (.L(apb_pready));
  TIELOx1_ASAP7_75t_R tie_apb_pslverr (.L(apb_pslverr));
  TIELOx1_ASAP7_75t_R tie_tdo_en (.L(tdo_en));
  assign scan_out = 16'b0;
endmodule
