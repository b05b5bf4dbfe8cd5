// ==========================================================================
// scoreboard.v: chunk merge and tree ordering for parent release
// ==========================================================================
`default_nettype none

module scoreboard #(
  parameter LANES = 4
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 test_en,

  input  wire [4:0]           cfg_depth,
  input  wire                 pass_open,
  input  wire                 pass_start,
  input  wire                 pass_end,

  // chunk starts
  input  wire                 cs_valid,
  input  wire [23:0]          cs_extent,
  input  wire [5:0]           cs_index,
  input  wire [4:0]           cs_entry,
  input  wire [4:0]           cs_head,
  input  wire [2:0]           cs_epoch,
  input  wire                 cs_open,
  output wire                 sb_credit,
  output wire [4:0]           sb_credit_entry,
  output wire                 tree_credit,

  // lane results
  input  wire [LANES-1:0]     res_valid,
  output reg  [LANES-1:0]     res_ready,
  input  wire [LANES*256-1:0] res_hash,
  input  wire [LANES*40-1:0]  res_tag,

  // parent jobs
  output reg  [LANES-1:0]     job_valid,
  input  wire [LANES-1:0]     job_ready,
  output wire [511:0]         job_block,
  output reg  [7:0]           job_flags,
  output reg  [39:0]          job_tag,

  // open-update table and fan-out
  input  wire [9:0]           open_valid,
  input  wire [239:0]         open_extent,
  input  wire                 mark_valid,
  input  wire [23:0]          mark_extent,

  // node cache
  output wire                 lk_valid,
  input  wire                 lk_ready,
  output wire [4:0]           lk_entry,
  output wire [24:0]          lk_node,
  output wire [4:0]           lk_level,
  output wire [23:0]          lk_first,
  input  wire                 ans_valid,
  input  wire [4:0]           ans_entry,
  input  wire [1:0]           ans_status,
  input  wire [255:0]         ans_hash,

  // localizer
  output wire                 cmp_valid,
  output wire                 cmp_stale,
  output wire [4:0]           cmp_entry,
  output wire [4:0]           cmp_level,
  output wire [23:0]          cmp_extent,
  output wire                 cmp_child_failed,
  output wire                 cmp_fill_error,
  output wire [255:0]         cmp_computed,
  output wire [255:0]         cmp_stored,
  input  wire                 done_valid,
  input  wire [4:0]           done_entry,
  input  wire                 done_failed,

  output reg  [7:0]           epoch_live,
  output reg                  idle
);

  integer lane;

  // --------------------------------------------------------------------------
  // Pass epoch and update fan-out register
  // --------------------------------------------------------------------------
  reg [2:0]  epoch;
  reg        mark_q_valid;
  reg [23:0] mark_q_extent;

  always @(posedge clk) begin
    if (!rst_n) begin
      epoch        <= 3'd0;
      mark_q_valid <= 1'b0;
    end else begin
      if (pass_end) begin
        epoch <= epoch + 3'd1;
      end
      mark_q_valid <= mark_valid;
    end

    mark_q_extent <= mark_extent;
  end

  // --------------------------------------------------------------------------
  // Result intake
  // --------------------------------------------------------------------------
  // One lane result a cycle. res_ready is a one-hot flop aimed at a lane that
  // already shows a result, with a rotating start.
  reg  [2:0]       result_pointer;
  reg  [LANES-1:0] result_pick;
  reg              result_found;
  reg              intake_valid;
  reg  [255:0]     intake_hash;
  reg  [39:0]      intake_tag;

  wire             result_take = |(res_valid & res_ready);

  always @(*) begin
    result_pick  = {LANES{1'b0}};
    result_found = 1'b0;
    for (lane = 0; lane < 2 * LANES; lane = lane + 1) begin
      if (!result_found && (lane >= result_pointer) && res_valid[lane % LANES]) begin
        result_pick[lane % LANES] = 1'b1;
        result_found             = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      res_ready      <= {LANES{1'b0}};
      result_pointer <= 3'd0;
      intake_valid   <= 1'b0;
    end else begin
      res_ready    <= result_take ? {LANES{1'b0}} : result_pick;
      intake_valid <= result_take;
      if (result_take) begin
        result_pointer <= (result_pointer == LANES - 1) ? 3'd0 : result_pointer + 3'd1;
      end
    end
  end

  // intake register
  reg  [255:0] result_hash;
  reg  [39:0]  result_tag;
  wire         intake_clk;

  always @(*) begin
    result_hash = 256'd0;
    result_tag  = 40'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      result_hash = result_hash | ({256{res_ready[lane]}} & res_hash[256*lane +: 256]);
      result_tag  = result_tag  | ({40{res_ready[lane]}} & res_tag[40*lane +: 40]);
    end
  end

  clock_gate u_intake_gate (
    .clk         (clk),
    .enable      (result_take),
    .test_enable (test_en),
    .gclk        (intake_clk)
  );

  always @(posedge intake_clk) begin
    intake_hash <= result_hash;
    intake_tag  <= result_tag;
  end

  wire intake_tree  = intake_valid & intake_tag[39] & ~intake_tag[38];
  wire intake_chunk = intake_valid & ~intake_tree;

  // --------------------------------------------------------------------------
  // Node cache answer register
  // --------------------------------------------------------------------------
  // The answer is registered on arrival, because the node cache is placed
  // far from the tree's read port.
  reg          answer_valid;
  reg  [4:0]   answer_entry;
  reg  [1:0]   answer_status;
  reg  [255:0] answer_hash;
  wire         answer_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= ans_valid;
    end

    answer_entry  <= ans_entry;
    answer_status <= ans_status;
  end

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (ans_valid),
    .test_enable (test_en),
    .gclk        (answer_clk)
  );

  always @(posedge answer_clk) begin
    answer_hash <= ans_hash;
  end

  // --------------------------------------------------------------------------
  // Chunk merge table
  // --------------------------------------------------------------------------
  reg          job_loading;
  wire         merge_job_valid;
  wire         merge_job_ready;
  wire [255:0] merge_job_data;
  wire [7:0]   merge_job_flags;
  wire [39:0]  merge_job_tag;
  wire         leaf_valid;
  wire         leaf_ready;
  wire [23:0]  leaf_extent;
  wire [255:0] leaf_hash;
  wire         leaf_stale;
  wire [2:0]   leaf_epoch;
  wire         first_valid;
  wire [23:0]  first_extent;
  wire [23:0]  busy_valid;
  wire [71:0]  busy_epoch;
  wire [575:0] busy_extent;
  wire         merge_idle;

  chunk_merge u_chunk_merge (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .cs_valid     (cs_valid),
    .cs_extent    (cs_extent),
    .cs_index     (cs_index),
    .cs_entry     (cs_entry),
    .cs_head      (cs_head),
    .cs_epoch     (cs_epoch),
    .cs_open      (cs_open),
    .sb_credit    (sb_credit),
    .sb_credit_entry (sb_credit_entry),
    .mark_valid   (mark_q_valid),
    .mark_extent  (mark_q_extent),
    .res_valid    (intake_chunk),
    .res_hash     (intake_hash),
    .res_tag      (intake_tag),
    .job_valid    (merge_job_valid),
    .job_ready    (merge_job_ready),
    .job_half     (job_loading),
    .job_data     (merge_job_data),
    .job_flags    (merge_job_flags),
    .job_tag      (merge_job_tag),
    .leaf_valid   (leaf_valid),
    .leaf_ready   (leaf_ready),
    .leaf_extent  (leaf_extent),
    .leaf_hash    (leaf_hash),
    .leaf_stale   (leaf_stale),
    .leaf_epoch   (leaf_epoch),
    .first_valid  (first_valid),
    .first_extent (first_extent),
    .busy_valid   (busy_valid),
    .busy_epoch   (busy_epoch),
    .busy_extent  (busy_extent),
    .idle         (merge_idle)
  );

  // --------------------------------------------------------------------------
  // Tree ordering table
  // --------------------------------------------------------------------------
  wire         tree_job_valid;
  reg          tree_job_ready;
  wire         tree_job_read_ok;
  wire [255:0] tree_job_data;
  wire [7:0]   tree_job_flags;
  wire [39:0]  tree_job_tag;
  wire         tree_idle;
  wire [7:0]   tree_epochs;

  sb_tree u_tree (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_en          (test_en),
    .cfg_depth        (cfg_depth),
    .pass_open        (pass_open),
    .pass_start       (pass_start),
    .pass_end         (pass_end),
    .epoch            (epoch),
    .start_valid      (first_valid),
    .start_extent     (first_extent),
    .open_valid       (open_valid),
    .open_extent      (open_extent),
    .mark_valid       (mark_q_valid),
    .mark_extent      (mark_q_extent),
    .busy_valid       (busy_valid),
    .busy_epoch       (busy_epoch),
    .busy_extent      (busy_extent),
    .leaf_valid       (leaf_valid),
    .leaf_ready       (leaf_ready),
    .leaf_extent      (leaf_extent),
    .leaf_hash        (leaf_hash),
    .leaf_stale       (leaf_stale),
    .leaf_epoch       (leaf_epoch),
    .res_valid        (intake_tree),
    .res_hash         (intake_hash),
    .res_entry        (intake_tag[4:0]),
    .job_valid        (tree_job_valid),
    .job_ready        (tree_job_ready),
    .job_half         (job_loading),
    .job_read_ok      (tree_job_read_ok),
    .job_data         (tree_job_data),
    .job_flags        (tree_job_flags),
    .job_tag          (tree_job_tag),
    .lk_valid         (lk_valid),
    .lk_ready         (lk_ready),
    .lk_entry         (lk_entry),
    .lk_node          (lk_node),
    .lk_level         (lk_level),
    .lk_first         (lk_first),
    .ans_valid        (answer_valid),
    .ans_entry        (answer_entry),
    .ans_status       (answer_status),
    .ans_hash         (answer_hash),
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
    .entry_freed      (tree_credit),
    .epoch_live       (tree_epochs),
    .idle             (tree_idle)
  );

  // --------------------------------------------------------------------------
  // Lane job register
  // --------------------------------------------------------------------------
  // Each table has one read port, so a job is loaded in two steps: the left
  // half, then the right half. The tree table sees its job_ready one cycle
  // after the right half, which keeps its port arbitration off the entry
  // updates. The chunk table needs no arbitration and is released at once.
  //
  // The offer is registered from job_ready, so it can reach a lane in a cycle
  // in which that lane's ready has dropped. The offer stays on its lane while
  // the lane was ready in this or the previous cycle, because a lane whose
  // ready toggles would otherwise never be hit.
  //
  // job_tag[39] is cleared when a lane takes the job, so that every lane can
  // see from the shared tag whether a job waits, and of which kind, and keep
  // a slot open for it.
  reg job_pending;
  reg job_from_tree;
  reg prefer_tree;

  reg [LANES-1:0] ready_last;

  wire job_taken   = |(job_valid & job_ready);
  wire job_hold    = |(job_valid & (job_ready | ready_last));
  wire job_idle    = ~job_pending & ~job_loading;
  wire start_tree  = job_idle & tree_job_valid & (prefer_tree | ~merge_job_valid);
  wire start_merge = job_idle & merge_job_valid & ~start_tree;
  wire load_left   = (start_tree & tree_job_read_ok) | start_merge;
  wire load_right  = job_loading & (~job_from_tree | tree_job_read_ok);

  // A tree half arrives one cycle after its read, and no chunk half is
  // loaded in that cycle.
  reg tree_left_arrives;
  reg tree_right_arrives;

  wire source_tree = tree_left_arrives | tree_right_arrives;
  wire left_write  = (load_left & ~start_tree) | tree_left_arrives;
  wire right_write = (load_right & ~job_from_tree) | tree_right_arrives;

  wire [255:0] job_data = source_tree ? tree_job_data : merge_job_data;

  // A chunk job is released in the cycle after its left half, the only
  // cycle with job_loading set and job_from_tree clear.
  reg merge_release;

  assign merge_job_ready = merge_release;

  // ready lane picked in turn, from the lane after the last taker
  reg [LANES-1:0] lane_pick;
  reg             lane_found;
  reg [2:0]       job_pointer;

  always @(*) begin
    lane_pick  = {LANES{1'b0}};
    lane_found = 1'b0;
    for (lane = 0; lane < 2 * LANES; lane = lane + 1) begin
      if (!lane_found && (lane >= job_pointer) && job_ready[lane % LANES]) begin
        lane_pick[lane % LANES] = 1'b1;
        lane_found              = 1'b1;
      end
    end
  end

  integer taker;

  always @(posedge clk) begin
    if (!rst_n) begin
      job_pointer <= 3'd0;
    end else begin
      for (taker = 0; taker < LANES; taker = taker + 1) begin
        if (job_valid[taker] & job_ready[taker]) begin
          job_pointer <= (taker == LANES - 1) ? 3'd0 : taker[2:0] + 3'd1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      job_pending    <= 1'b0;
      job_loading    <= 1'b0;
      job_valid      <= {LANES{1'b0}};
      prefer_tree    <= 1'b0;
      tree_job_ready <= 1'b0;
      ready_last     <= {LANES{1'b0}};

      tree_left_arrives  <= 1'b0;
      tree_right_arrives <= 1'b0;
      merge_release      <= 1'b0;
      job_tag[39]        <= 1'b0;
    end else begin
      if (load_left) begin
        job_tag[39] <= start_tree ? tree_job_tag[39] : merge_job_tag[39];
      end else if (job_taken) begin
        job_tag[39] <= 1'b0;
      end

      merge_release      <= start_merge;
      tree_left_arrives  <= load_left & start_tree;
      tree_right_arrives <= load_right & job_from_tree;

      if (load_left) begin
        job_loading <= 1'b1;
        prefer_tree <= ~start_tree;
      end else if (load_right) begin
        job_loading <= 1'b0;
      end

      if (load_right) begin
        job_pending <= 1'b1;
      end else if (job_taken) begin
        job_pending <= 1'b0;
      end

      tree_job_ready <= load_right & job_from_tree;
      ready_last     <= job_ready;
      if (~job_pending | job_taken) begin
        job_valid <= {LANES{1'b0}};
      end else if (~job_hold) begin
        job_valid <= lane_pick;
      end
    end

    if (load_left) begin
      job_from_tree <= start_tree;
      job_flags     <= start_tree ? tree_job_flags : merge_job_flags;
      job_tag[38:0] <= start_tree ? tree_job_tag[38:0] : merge_job_tag[38:0];
    end
  end

  // job halves
  wire left_clk;
  wire right_clk;

  clock_gate u_left_gate (
    .clk         (clk),
    .enable      (left_write),
    .test_enable (test_en),
    .gclk        (left_clk)
  );

  clock_gate u_right_gate (
    .clk         (clk),
    .enable      (right_write),
    .test_enable (test_en),
    .gclk        (right_clk)
  );

  // The kit flops only have an inverted output, so the job halves hold the
  // complement. This saves an inverter per bit at the port.
  reg [255:0] job_left_n;
  reg [255:0] job_right_n;

  always @(posedge left_clk) begin
    job_left_n <= ~job_data;
  end

  always @(posedge right_clk) begin
    job_right_n <= ~job_data;
  end

  assign job_block = ~{job_right_n, job_left_n};

  // --------------------------------------------------------------------------
  // Idle and epochs in use
  // --------------------------------------------------------------------------
  integer epoch_value;
  integer merge_entry;

  always @(posedge clk) begin
    for (epoch_value = 0; epoch_value < 8; epoch_value = epoch_value + 1) begin
      epoch_live[epoch_value] <= tree_epochs[epoch_value];
      for (merge_entry = 0; merge_entry < 24; merge_entry = merge_entry + 1) begin
        if (busy_valid[merge_entry] && (busy_epoch[3*merge_entry +: 3] == epoch_value[2:0])) begin
          epoch_live[epoch_value] <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= merge_idle & tree_idle & ~job_pending & ~job_loading & ~intake_valid & ~(|res_valid) & ~cs_valid;
    end
  end

endmodule

`default_nettype wire
