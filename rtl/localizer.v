// ==========================================================================
// localizer.v: node comparison, verdict records and verdict queue
// ==========================================================================
`default_nettype none

module localizer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         block_ports,
  input  wire [15:0]  pass_id,
  input  wire [4:0]   cfg_depth,

  // comparison and STALE requests from the scoreboard
  input  wire         cmp_valid,
  input  wire         cmp_stale,
  input  wire [4:0]   cmp_entry,
  input  wire [4:0]   cmp_level,
  input  wire [23:0]  cmp_extent,
  input  wire         cmp_child_failed,
  input  wire         cmp_fill_error,
  input  wire [255:0] cmp_computed,
  input  wire [255:0] cmp_stored,

  // comparison results to the scoreboard
  output reg          done_valid,
  output reg  [4:0]   done_entry,
  output reg          done_failed,

  // verdict port
  output reg          vrd_valid,
  input  wire         vrd_ready,
  output reg  [127:0] vrd_data,
  output reg          vrd_last,

  // counter events
  output reg          ev_mismatch,
  output reg          ev_tree_fault,
  output reg          ev_stale,
  output reg          ev_fill_error,
  output reg          ev_vrd_dropped,

  output reg          idle,

  // memory BIST
  input  wire         mbist_en,
  input  wire         mbist_we,
  input  wire         mbist_re,
  input  wire [7:0]   mbist_addr,
  input  wire         mbist_bg,
  output wire [0:0]   mbist_fail
);

  localparam [3:0] KIND_MISMATCH     = 4'd1;
  localparam [3:0] KIND_TREE_FAULT   = 4'd2;
  localparam [3:0] KIND_STALE        = 4'd3;
  localparam [3:0] KIND_FILL_ERROR   = 4'd4;

  localparam [6:0] QUEUE_DEPTH       = 7'd64;

  integer k;

  // --------------------------------------------------------------------------
  // Stage 1: arrival
  // --------------------------------------------------------------------------
  // The requests cross from the tree on a long route, so every field is
  // registered here before any logic. The hashes load on every cycle to keep
  // cmp_valid off their enables.
  reg         arrival_valid;
  reg         arrival_stale;
  reg [4:0]   arrival_entry;
  reg [4:0]   arrival_level;
  reg [23:0]  arrival_extent;
  reg         arrival_child_failed;
  reg         arrival_fill_error;
  reg [255:0] arrival_computed;
  reg [255:0] arrival_stored;

  always @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= cmp_valid;
    end

    arrival_stale        <= cmp_stale;
    arrival_entry        <= cmp_entry;
    arrival_level        <= cmp_level;
    arrival_extent       <= cmp_extent;
    arrival_child_failed <= cmp_child_failed;
    arrival_fill_error   <= cmp_fill_error;
    arrival_computed     <= cmp_computed;
    arrival_stored       <= cmp_stored;
  end

  // --------------------------------------------------------------------------
  // Stage 2: hash compare
  // --------------------------------------------------------------------------
  // The compare is registered as eight 32-bit groups and the groups are
  // ORed in the verdict stage.
  reg         compare_valid;
  reg         compare_stale;
  reg [7:0]   compare_groups;
  reg [4:0]   compare_entry;
  reg [4:0]   compare_level;
  reg [23:0]  compare_extent;
  reg [24:0]  compare_node;
  reg         compare_child_failed;
  reg         compare_fill_error;
  reg [127:0] compare_hash;

  always @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= arrival_valid;
    end

    if (arrival_valid) begin
      compare_stale        <= arrival_stale;
      for (k = 0; k < 8; k = k + 1) begin
        compare_groups[k]  <= (arrival_computed[32*k +: 32] != arrival_stored[32*k +: 32]);
      end
      compare_entry        <= arrival_entry;
      compare_level        <= arrival_level;
      compare_extent       <= arrival_extent;
      compare_node         <= (25'd1 << (cfg_depth - arrival_level)) | {1'b0, arrival_extent >> arrival_level};
      compare_child_failed <= arrival_child_failed;
      compare_fill_error   <= arrival_fill_error;
      compare_hash         <= arrival_computed[127:0];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: verdict decision
  // --------------------------------------------------------------------------
  wire compare_differs = (compare_groups != 8'd0);

  wire stored_ok   = ~compare_fill_error;
  wire fill_error  = compare_fill_error;
  wire checked     = compare_valid & ~compare_stale;
  wire failed      = fill_error | (stored_ok & compare_differs);
  wire leaf        = (compare_level == 5'd0);

  wire mismatch    = checked & stored_ok & compare_differs & leaf;
  wire tree_fault  = checked & stored_ok & compare_differs & ~leaf & ~compare_child_failed;
  wire stale       = compare_valid & compare_stale;
  wire fill_failed = checked & fill_error;

  reg [3:0] kind;

  always @(*) begin
    if (stale) begin
      kind = KIND_STALE;
    end else if (fill_failed) begin
      kind = KIND_FILL_ERROR;
    end else if (mismatch) begin
      kind = KIND_MISMATCH;
    end else begin
      kind = KIND_TREE_FAULT;
    end
  end

  reg         record_valid;
  reg [255:0] record;

  always @(posedge clk) begin
    if (!rst_n) begin
      done_valid     <= 1'b0;
      record_valid   <= 1'b0;
      ev_mismatch    <= 1'b0;
      ev_tree_fault  <= 1'b0;
      ev_stale       <= 1'b0;
      ev_fill_error  <= 1'b0;
    end else begin
      done_valid     <= checked;
      record_valid   <= stale | fill_failed | mismatch | tree_fault;
      ev_mismatch    <= mismatch;
      ev_tree_fault  <= tree_fault;
      ev_stale       <= stale;
      ev_fill_error  <= fill_failed;
    end

    if (checked) begin
      done_entry    <= compare_entry;
      done_failed   <= failed;
    end

    // record: beat 1 in the high half
    if (compare_valid) begin
      record[3:0]     <= kind;
      record[7:4]     <= 4'd0;
      record[12:8]    <= compare_level;
      record[15:13]   <= 3'd0;
      record[39:16]   <= compare_extent;
      record[63:40]   <= 24'd0;
      record[88:64]   <= compare_node;
      record[95:89]   <= 7'd0;
      record[111:96]  <= pass_id;
      record[127:112] <= 16'd0;
      record[255:128] <= fill_failed ? 128'd0 : compare_hash;
    end
  end

  // --------------------------------------------------------------------------
  // Verdict queue
  // --------------------------------------------------------------------------
  reg  [5:0] write_pointer;
  reg  [5:0] read_pointer;
  reg  [6:0] held;
  reg  [6:0] unread;
  reg        read_pending;

  wire       full        = (held == QUEUE_DEPTH);
  wire       push        = record_valid & ~full;
  wire       leaving     = vrd_valid & vrd_ready & vrd_last;
  wire       pop         = ~push & (unread != 7'd0) & ~read_pending & ~vrd_valid & ~block_ports;

  wire [255:0] queue_rdata;

  // Both counts are formed ahead of vrd_ready, which selects between them
  // late because the port input arrives late in the cycle.
  wire [6:0] held_staying = held + {6'd0, push};
  wire [6:0] held_leaving = held + {6'd0, push} - 7'd1;

  // Writes win the single port. A read waits for a cycle without a write.
  sram_64x256 u_queue (
    .clk        (clk),
    .ce         (push | pop),
    .we         (push),
    .addr       (push ? write_pointer : read_pointer),
    .wdata      (record),
    .rdata      (queue_rdata),
    .mbist_en   (mbist_en),
    .mbist_we   (mbist_we),
    .mbist_re   (mbist_re),
    .mbist_addr (mbist_addr),
    .mbist_bg   (mbist_bg),
    .mbist_fail (mbist_fail[0])
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer  <= 6'd0;
      read_pointer   <= 6'd0;
      held           <= 7'd0;
      unread         <= 7'd0;
      read_pending   <= 1'b0;
      ev_vrd_dropped <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 6'd1;
      end
      held           <= leaving ? held_leaving : held_staying;
      unread         <= unread + {6'd0, push} - {6'd0, pop};
      read_pending   <= pop;
      ev_vrd_dropped <= record_valid & full;
    end
  end

  // --------------------------------------------------------------------------
  // Verdict port
  // --------------------------------------------------------------------------
  reg [127:0] second_beat;

  always @(posedge clk) begin
    if (!rst_n) begin
      vrd_valid <= 1'b0;
      vrd_last  <= 1'b0;
    end else if (read_pending) begin
      vrd_valid <= 1'b1;
      vrd_last  <= 1'b0;
    end else if (vrd_valid & vrd_ready) begin
      vrd_valid <= ~vrd_last;
      vrd_last  <= ~vrd_last;
    end

    if (read_pending) begin
      vrd_data    <= queue_rdata[127:0];
      second_beat <= queue_rdata[255:128];
    end else if (vrd_valid & vrd_ready & ~vrd_last) begin
      vrd_data    <= second_beat;
    end
  end

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= ~cmp_valid & ~arrival_valid & ~compare_valid & ~record_valid & ~done_valid & (held == 7'd0);
    end
  end

endmodule

`default_nettype wire
