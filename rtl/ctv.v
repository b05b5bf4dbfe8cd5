// ==========================================================================
// ctv.v: checksum tree verifier top level
// ==========================================================================

`default_nettype none

module ctv #(
    parameter LANES = 4
) (
    // West stream in
    input  wire [127:0] s_axis_tdata,
    input  wire [31:0]  s_axis_tuser,
    input  wire         s_axis_tlast,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,

    // East stream out
    output wire [127:0] m_axis_tdata,
    output wire [31:0]  m_axis_tuser,
    output wire         m_axis_tlast,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,

    // North updates
    input  wire         upd_valid,
    output wire         upd_ready,
    input  wire [127:0] upd_data,
    output wire         upd_ack,
    output wire [7:0]   upd_ack_tag,
    output wire         upd_ack_refused,

    // North verdicts
    output wire         vrd_valid,
    input  wire         vrd_ready,
    output wire [127:0] vrd_data,
    output wire         vrd_last,

    // North fills
    output wire         m_axi_arvalid,
    input  wire         m_axi_arready,
    output wire [39:0]  m_axi_araddr,
    output wire [3:0]   m_axi_arid,
    output wire [7:0]   m_axi_arlen,
    output wire [2:0]   m_axi_arsize,
    output wire [1:0]   m_axi_arburst,
    output wire [3:0]   m_axi_arcache,
    output wire [2:0]   m_axi_arprot,
    input  wire         m_axi_rvalid,
    output wire         m_axi_rready,
    input  wire [255:0] m_axi_rdata,
    input  wire [3:0]   m_axi_rid,
    input  wire [1:0]   m_axi_rresp,
    input  wire         m_axi_rlast,

    // South APB
    input  wire [11:0]  apb_paddr,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    // South clocks and resets
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         pclk,
    input  wire         presetn,
    input  wire         tck,
    input  wire         trst_n,

    // South TAP
    input  wire         tms,
    input  wire         tdi,
    output wire         tdo,
    output wire         tdo_en,

    // South scan
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

// --------------------------------------------------------------------------
// Resets
// --------------------------------------------------------------------------

wire core_rst_sync_n;
wire apb_rst_sync_n;
wire tap_rst_sync_n;

reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_sync_n)
);

reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (apb_rst_sync_n)
);

reset_sync u_tap_reset_sync (
    .clk       (tck),
    .rst_n_in  (trst_n),
    .rst_n_out (tap_rst_sync_n)
);

wire test_en = test_mode | scan_en;

// Port handshakes in reset
// The ready and valid outputs are flops with a synchronous reset, which
// clear only at the first core_clk edge of a reset. The synchronizer output
// falls with core_rst_n itself, so it closes these ports at that edge too.
wire west_ready;
wire update_ready;
wire verdict_valid;
wire read_valid;
wire read_ready;

assign s_axis_tready = west_ready & core_rst_sync_n;
assign upd_ready     = update_ready & core_rst_sync_n;
assign vrd_valid     = verdict_valid & core_rst_sync_n;
assign m_axi_arvalid = read_valid & core_rst_sync_n;
assign m_axi_rready  = read_ready & core_rst_sync_n;

// Chains are stitched after placement; each scan_out then becomes the
// chain's end gated by test_mode.
assign scan_out = 16'b0;

// --------------------------------------------------------------------------
// Registers and pass control
// --------------------------------------------------------------------------

wire         cfg_verify;
wire [4:0]   cfg_depth;
wire [39:5]  cfg_node_base;
wire [255:0] cfg_key;
wire         pass_open;
wire         pass_start;
wire         pass_end;
wire [15:0]  pass_id;
wire [2:0]   pass_epoch;
wire         hold_first;
wire         cache_flush;
wire [7:0]   epoch_live;

wire         drained;
wire         mbist_active;
wire         init_busy;
wire         cache_init;

wire         ev_extent_hashed;
wire         ev_mismatch;
wire         ev_tree_fault;
wire         ev_stale;
wire         ev_fill_error;
wire         ev_vrd_dropped;
wire         ev_err_order;
wire         ev_err_range;
wire         ev_err_long;

apb_regs u_apb_regs (
    .pclk             (pclk),
    .prst_n           (apb_rst_sync_n),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .cfg_verify       (cfg_verify),
    .cfg_depth        (cfg_depth),
    .cfg_node_base    (cfg_node_base),
    .cfg_key          (cfg_key),
    .pass_open        (pass_open),
    .pass_start       (pass_start),
    .pass_end         (pass_end),
    .pass_id          (pass_id),
    .pass_epoch       (pass_epoch),
    .hold_first       (hold_first),
    .cache_flush      (cache_flush),
    .epoch_live       (epoch_live),
    .st_drained       (drained),
    .st_mbist_busy    (mbist_active),
    .st_init_busy     (init_busy),
    .ev_extent_hashed (ev_extent_hashed),
    .ev_mismatch      (ev_mismatch),
    .ev_tree_fault    (ev_tree_fault),
    .ev_stale         (ev_stale),
    .ev_fill_error    (ev_fill_error),
    .ev_vrd_dropped   (ev_vrd_dropped),
    .ev_err_order     (ev_err_order),
    .ev_err_range     (ev_err_range),
    .ev_err_long      (ev_err_long)
);

// Ports stay closed during reset, MBIST and the tag sweep
reg block_ports;

always @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
        block_ports <= 1'b1;
    end else begin
        block_ports <= mbist_active | init_busy | cache_init | cache_flush;
    end
end

// --------------------------------------------------------------------------
// Memory BIST bus
// --------------------------------------------------------------------------

wire        mbist_en;
wire        mbist_we;
wire        mbist_re;
wire [7:0]  mbist_addr;
wire        mbist_bg;
wire [20:0] mbist_fail;

// --------------------------------------------------------------------------
// Stream ingress and passthrough
// --------------------------------------------------------------------------

wire         pt_in_valid;
wire         pt_in_ready;
wire [160:0] pt_in_data;
wire [160:0] pt_out_data;

wire [LANES-1:0]     stg_wr_en;
wire [LANES*8-1:0]   stg_wr_addr;
wire [127:0]         stg_wr_data;
wire [LANES-1:0]     chk_valid;
wire [1:0]           chk_buffer;
wire [6:0]           chk_beats;
wire [5:0]           chk_counter;
wire                 chk_root;
wire [39:0]          chk_tag;
wire [LANES-1:0]     buf_free_valid;
wire [LANES*2-1:0]   buf_free_buffer;
wire                 cs_valid;
wire [23:0]          cs_extent;
wire [5:0]           cs_index;
wire [4:0]           cs_entry;
wire [4:0]           cs_head;
wire [2:0]           cs_epoch;
wire                 cs_open;
wire [9:0]           open_valid;
wire [239:0]         open_extent;
wire                 sb_credit;
wire [4:0]           sb_credit_entry;
wire                 tree_credit;
wire                 ingress_busy;

ingress #(
    .LANES (LANES)
) u_ingress (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (west_ready),
    .pt_in_valid      (pt_in_valid),
    .pt_in_ready      (pt_in_ready),
    .pt_in_data       (pt_in_data),
    .cfg_verify       (cfg_verify),
    .cfg_depth        (cfg_depth),
    .pass_open        (pass_open),
    .pass_epoch       (pass_epoch),
    .hold_first       (hold_first),
    .block_ports      (block_ports),
    .open_valid       (open_valid),
    .open_extent      (open_extent),
    .stg_wr_en        (stg_wr_en),
    .stg_wr_addr      (stg_wr_addr),
    .stg_wr_data      (stg_wr_data),
    .chk_valid        (chk_valid),
    .chk_buffer       (chk_buffer),
    .chk_beats        (chk_beats),
    .chk_counter      (chk_counter),
    .chk_root         (chk_root),
    .chk_tag          (chk_tag),
    .buf_free_valid   (buf_free_valid),
    .buf_free_buffer  (buf_free_buffer),
    .cs_valid         (cs_valid),
    .cs_extent        (cs_extent),
    .cs_index         (cs_index),
    .cs_entry         (cs_entry),
    .cs_head          (cs_head),
    .cs_epoch         (cs_epoch),
    .cs_open          (cs_open),
    .sb_credit        (sb_credit),
    .sb_credit_entry  (sb_credit_entry),
    .tree_credit      (tree_credit),
    .ev_extent_hashed (ev_extent_hashed),
    .ev_err_order     (ev_err_order),
    .ev_err_range     (ev_err_range),
    .ev_err_long      (ev_err_long),
    .busy             (ingress_busy)
);

passthrough u_passthrough (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .in_valid  (pt_in_valid),
    .in_ready  (pt_in_ready),
    .in_data   (pt_in_data),
    .out_valid (m_axis_tvalid),
    .out_ready (m_axis_tready),
    .out_data  (pt_out_data)
);

assign m_axis_tdata = pt_out_data[127:0];
assign m_axis_tuser = pt_out_data[159:128];
assign m_axis_tlast = pt_out_data[160];

// --------------------------------------------------------------------------
// Hash lanes
// --------------------------------------------------------------------------

wire [LANES-1:0]     job_valid;
wire [LANES-1:0]     job_ready;
wire [511:0]         job_block;
wire [7:0]           job_flags;
wire [39:0]          job_tag;
wire [LANES-1:0]     res_valid;
wire [LANES-1:0]     res_ready;
wire [LANES*256-1:0] res_hash;
wire [LANES*40-1:0]  res_tag;
wire [LANES-1:0]     lane_idle;
wire [LANES*2-1:0]   lane_mbist_fail;

genvar lane_index;

generate
    for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin : lane
        hash_lane u_lane (
            .clk             (core_clk),
            .rst_n           (core_rst_sync_n),
            .test_en         (test_en),
            .cfg_key         (cfg_key),
            .stg_wr_en       (stg_wr_en[lane_index]),
            .stg_wr_addr     (stg_wr_addr[lane_index*8 +: 8]),
            .stg_wr_data     (stg_wr_data),
            .chk_valid       (chk_valid[lane_index]),
            .chk_buffer      (chk_buffer),
            .chk_beats       (chk_beats),
            .chk_counter     (chk_counter),
            .chk_root        (chk_root),
            .chk_tag         (chk_tag),
            .buf_free_valid  (buf_free_valid[lane_index]),
            .buf_free_buffer (buf_free_buffer[lane_index*2 +: 2]),
            .job_valid       (job_valid[lane_index]),
            .job_ready       (job_ready[lane_index]),
            .job_block       (job_block),
            .job_flags       (job_flags),
            .job_tag         (job_tag),
            .res_valid       (res_valid[lane_index]),
            .res_ready       (res_ready[lane_index]),
            .res_hash        (res_hash[lane_index*256 +: 256]),
            .res_tag         (res_tag[lane_index*40 +: 40]),
            .idle            (lane_idle[lane_index]),
            .mbist_en        (mbist_en),
            .mbist_we        (mbist_we),
            .mbist_re        (mbist_re),
            .mbist_addr      (mbist_addr),
            .mbist_bg        (mbist_bg),
            .mbist_fail      (lane_mbist_fail[lane_index*2 +: 2])
        );
    end
endgenerate

// --------------------------------------------------------------------------
// Scoreboard, node cache, fills and localizer
// --------------------------------------------------------------------------

wire         mark_valid;
wire [23:0]  mark_extent;

wire         lk_valid;
wire         lk_ready;
wire [4:0]   lk_entry;
wire [24:0]  lk_node;
wire [4:0]   lk_level;
wire [23:0]  lk_first;
wire         ans_valid;
wire [4:0]   ans_entry;
wire [1:0]   ans_status;
wire [255:0] ans_hash;

wire         cmp_valid;
wire         cmp_stale;
wire [4:0]   cmp_entry;
wire [4:0]   cmp_level;
wire [23:0]  cmp_extent;
wire         cmp_child_failed;
wire         cmp_fill_error;
wire [255:0] cmp_computed;
wire [255:0] cmp_stored;
wire         done_valid;
wire [4:0]   done_entry;
wire         done_failed;

wire         fill_valid;
wire         fill_ready;
wire [1:0]   fill_id;
wire [24:0]  fill_node;
wire         rsp_valid;
wire [1:0]   rsp_id;
wire         rsp_error;
wire [255:0] rsp_data;

wire         scoreboard_idle;
wire         cache_idle;
wire         fill_idle;
wire         localizer_idle;
wire [11:0]  cache_mbist_fail;
wire [0:0]   queue_mbist_fail;

scoreboard #(
    .LANES (LANES)
) u_scoreboard (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .test_en          (test_en),
    .cfg_depth        (cfg_depth),
    .pass_open        (pass_open),
    .pass_start       (pass_start),
    .pass_end         (pass_end),
    .cs_valid         (cs_valid),
    .cs_extent        (cs_extent),
    .cs_index         (cs_index),
    .cs_entry         (cs_entry),
    .cs_head          (cs_head),
    .cs_epoch         (cs_epoch),
    .cs_open          (cs_open),
    .sb_credit        (sb_credit),
    .sb_credit_entry  (sb_credit_entry),
    .tree_credit      (tree_credit),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_hash         (res_hash),
    .res_tag          (res_tag),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_block        (job_block),
    .job_flags        (job_flags),
    .job_tag          (job_tag),
    .open_valid       (open_valid),
    .open_extent      (open_extent),
    .mark_valid       (mark_valid),
    .mark_extent      (mark_extent),
    .lk_valid         (lk_valid),
    .lk_ready         (lk_ready),
    .lk_entry         (lk_entry),
    .lk_node          (lk_node),
    .lk_level         (lk_level),
    .lk_first         (lk_first),
    .ans_valid        (ans_valid),
    .ans_entry        (ans_entry),
    .ans_status       (ans_status),
    .ans_hash         (ans_hash),
    .cmp_valid        (cmp_valid),
    .cmp_stale        (cmp_stale),
    .cmp_entry        (cmp_entry),
    .cmp_level        (cmp_level),
    .cmp_extent       (cmp_extent),
    .cmp_child_failed (cmp_child_failed),
    .cmp_fill_error   (cmp_fill_error),
    .cmp_computed     (cmp_computed),
    .cmp_stored       (cmp_stored),
    .done_valid       (done_valid),
    .done_entry       (done_entry),
    .done_failed      (done_failed),
    .epoch_live       (epoch_live),
    .idle             (scoreboard_idle)
);

node_cache u_node_cache (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .block_ports (block_ports),
    .cache_init  (cache_init | cache_flush),
    .init_busy   (init_busy),
    .cfg_depth   (cfg_depth),
    .upd_valid   (upd_valid),
    .upd_ready   (update_ready),
    .upd_data    (upd_data),
    .upd_ack     (upd_ack),
    .upd_ack_tag (upd_ack_tag),
    .upd_ack_refused (upd_ack_refused),
    .open_valid  (open_valid),
    .open_extent (open_extent),
    .mark_valid  (mark_valid),
    .mark_extent (mark_extent),
    .lk_valid    (lk_valid),
    .lk_ready    (lk_ready),
    .lk_entry    (lk_entry),
    .lk_node     (lk_node),
    .lk_level    (lk_level),
    .lk_first    (lk_first),
    .ans_valid   (ans_valid),
    .ans_entry   (ans_entry),
    .ans_status  (ans_status),
    .ans_hash    (ans_hash),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_id     (fill_id),
    .fill_node   (fill_node),
    .rsp_valid   (rsp_valid),
    .rsp_id      (rsp_id),
    .rsp_error   (rsp_error),
    .rsp_data    (rsp_data),
    .idle        (cache_idle),
    .mbist_en    (mbist_en),
    .mbist_we    (mbist_we),
    .mbist_re    (mbist_re),
    .mbist_addr  (mbist_addr),
    .mbist_bg    (mbist_bg),
    .mbist_fail  (cache_mbist_fail)
);

axi_fill u_axi_fill (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .block_ports   (block_ports),
    .cfg_node_base (cfg_node_base),
    .req_valid     (fill_valid),
    .req_ready     (fill_ready),
    .req_id        (fill_id),
    .req_node      (fill_node),
    .rsp_valid     (rsp_valid),
    .rsp_id        (rsp_id),
    .rsp_error     (rsp_error),
    .rsp_data      (rsp_data),
    .m_axi_arvalid (read_valid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (read_ready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .idle          (fill_idle)
);

localizer u_localizer (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .block_ports      (block_ports),
    .pass_id          (pass_id),
    .cfg_depth        (cfg_depth),
    .cmp_valid        (cmp_valid),
    .cmp_stale        (cmp_stale),
    .cmp_entry        (cmp_entry),
    .cmp_level        (cmp_level),
    .cmp_extent       (cmp_extent),
    .cmp_child_failed (cmp_child_failed),
    .cmp_fill_error   (cmp_fill_error),
    .cmp_computed     (cmp_computed),
    .cmp_stored       (cmp_stored),
    .done_valid       (done_valid),
    .done_entry       (done_entry),
    .done_failed      (done_failed),
    .vrd_valid        (verdict_valid),
    .vrd_ready        (vrd_ready),
    .vrd_data         (vrd_data),
    .vrd_last         (vrd_last),
    .ev_mismatch      (ev_mismatch),
    .ev_tree_fault    (ev_tree_fault),
    .ev_stale         (ev_stale),
    .ev_fill_error    (ev_fill_error),
    .ev_vrd_dropped   (ev_vrd_dropped),
    .idle             (localizer_idle),
    .mbist_en         (mbist_en),
    .mbist_we         (mbist_we),
    .mbist_re         (mbist_re),
    .mbist_addr       (mbist_addr),
    .mbist_bg         (mbist_bg),
    .mbist_fail       (queue_mbist_fail)
);

// Macro numbers of the MBIST status: lanes, then cache, then verdict queue
assign mbist_fail = {queue_mbist_fail, cache_mbist_fail, lane_mbist_fail};

// Drained: nothing in flight anywhere in the core
reg drained_q;

always @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
        drained_q <= 1'b0;
    end else begin
        drained_q <= ~ingress_busy & (&lane_idle) & scoreboard_idle & cache_idle & fill_idle & localizer_idle;
    end
end

assign drained = drained_q;

// --------------------------------------------------------------------------
// Memory BIST and TAP
// --------------------------------------------------------------------------

wire        tap_mbist_start;
wire        tap_mbist_abort;
wire [31:0] tap_mbist_status;

mbist u_mbist (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .tck              (tck),
    .trst_n_sync      (tap_rst_sync_n),
    .mbist_start_tck  (tap_mbist_start),
    .mbist_abort_tck  (tap_mbist_abort),
    .mbist_status_tck (tap_mbist_status),
    .cfg_verify       (cfg_verify),
    .drained          (drained),
    .active           (mbist_active),
    .cache_init       (cache_init),
    .mbist_en         (mbist_en),
    .mbist_we         (mbist_we),
    .mbist_re         (mbist_re),
    .mbist_addr       (mbist_addr),
    .mbist_bg         (mbist_bg),
    .mbist_fail       (mbist_fail)
);

tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .trst_n_sync  (tap_rst_sync_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .mbist_start  (tap_mbist_start),
    .mbist_abort  (tap_mbist_abort),
    .mbist_status (tap_mbist_status)
);

endmodule

`default_nettype wire
