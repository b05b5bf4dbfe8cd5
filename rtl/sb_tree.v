// ==========================================================================
// sb_tree.v: tree ordering table of the scoreboard
// ==========================================================================
`default_nettype none

module sb_tree (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_en,
  input  wire [4:0]   cfg_depth,
  input  wire         pass_open,
  input  wire         pass_start,
  input  wire         pass_end,
  input  wire [2:0]   epoch,

  // extent starts
  input  wire         start_valid,
  input  wire [23:0]  start_extent,

  // open-update table and fan-out
  input  wire [9:0]   open_valid,
  input  wire [239:0] open_extent,
  input  wire         mark_valid,
  input  wire [23:0]  mark_extent,

  // extents still in the chunk table
  input  wire [23:0]  busy_valid,
  input  wire [71:0]  busy_epoch,
  input  wire [575:0] busy_extent,

  // extent hashes
  input  wire         leaf_valid,
  output wire         leaf_ready,
  input  wire [23:0]  leaf_extent,
  input  wire [255:0] leaf_hash,
  input  wire         leaf_stale,
  input  wire [2:0]   leaf_epoch,

  // parent results
  input  wire         res_valid,
  input  wire [255:0] res_hash,
  input  wire [4:0]   res_entry,

  // parent jobs, read out one half at a time
  output reg          job_valid,
  input  wire         job_ready,
  input  wire         job_half,
  output wire         job_read_ok,
  output wire [255:0] job_data,
  output wire [7:0]   job_flags,
  output wire [39:0]  job_tag,

  // lookups and answers
  output reg          lk_valid,
  input  wire         lk_ready,
  output reg  [4:0]   lk_entry,
  output reg  [24:0]  lk_node,
  output reg  [4:0]   lk_level,
  output reg  [23:0]  lk_first,
  input  wire         ans_valid,
  input  wire [4:0]   ans_entry,
  input  wire [1:0]   ans_status,
  input  wire [255:0] ans_hash,

  // comparisons and STALE verdicts
  output reg          cmp_valid,
  output reg          cmp_stale,
  output reg  [4:0]   cmp_entry,
  output reg  [4:0]   cmp_level,
  output reg  [23:0]  cmp_extent,
  output reg          cmp_child_failed,
  output reg          cmp_fill_error,
  output wire [255:0] cmp_computed,
  output reg  [255:0] cmp_stored,
  input  wire         done_valid,
  input  wire [4:0]   done_entry,
  input  wire         done_failed,

  output reg          entry_freed,
  output reg  [7:0]   epoch_live,
  output reg          idle
);

  localparam ENTRIES = 32;

  localparam [2:0] IN_LANE = 3'd0;
  localparam [2:0] NEED    = 3'd1;
  localparam [2:0] LOOKUP  = 3'd2;
  localparam [2:0] COMPARE = 3'd3;
  localparam [2:0] DONE    = 3'd4;

  localparam [1:0] ANSWER_FILL_ERROR = 2'd1;
  localparam [1:0] ANSWER_RETRY      = 2'd2;

  localparam [3:0] IDLE          = 4'd0;
  localparam [3:0] ALLOCATE      = 4'd1;
  localparam [3:0] FORCE_KEY     = 4'd2;
  localparam [3:0] FORCE_CHECK   = 4'd3;
  localparam [3:0] FORCE_ACT     = 4'd4;
  localparam [3:0] CANDIDATE_KEY = 4'd6;
  localparam [3:0] SEARCH        = 4'd7;
  localparam [3:0] DECIDE        = 4'd8;
  localparam [3:0] RELEASE       = 4'd9;

  localparam [7:0] FLAGS_TREE = 8'h1B;

  integer j;
  integer m;

  function automatic covers;
    input [23:0] extent;
    input [23:0] first;
    input [4:0]  level;
    begin
      covers = (((extent ^ first) & (24'hFFFFFF << level)) == 24'd0);
    end
  endfunction

  function automatic [4:0] encode;
    input [ENTRIES-1:0] onehot;
    integer b;
    begin
      encode = 5'd0;
      for (b = 0; b < ENTRIES; b = b + 1) begin
        encode = encode | ({5{onehot[b]}} & b[4:0]);
      end
    end
  endfunction

  function automatic [ENTRIES-1:0] lowest;
    input [ENTRIES-1:0] vector;
    begin
      lowest = vector & ~(vector - {{(ENTRIES-1){1'b0}}, 1'b1});
    end
  endfunction

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  reg [ENTRIES-1:0] used;
  reg [2:0]         state [0:ENTRIES-1];
  reg [4:0]         level [0:ENTRIES-1];
  reg [23:0]        first [0:ENTRIES-1];
  reg [ENTRIES-1:0] stale;
  reg [ENTRIES-1:0] own;
  reg [ENTRIES-1:0] compared;
  reg [ENTRIES-1:0] failed;
  reg [ENTRIES-1:0] child_failed;
  reg [ENTRIES-1:0] reported;
  reg [ENTRIES-1:0] orphan;
  reg [2:0]         pass_epoch [0:ENTRIES-1];
  reg [ENTRIES-1:0] evict;
  reg [ENTRIES*(ENTRIES-1)/2-1:0] newer;
  reg [ENTRIES-1:0] mark_match;

  wire [ENTRIES-1:0] stale_now = stale | mark_match;

  reg [ENTRIES-1:0] is_done;
  reg [ENTRIES-1:0] is_need;
  reg [ENTRIES-1:0] due;
  reg [ENTRIES-1:0] older;
  reg [ENTRIES-1:0] held;
  reg [ENTRIES-1:0] oldest_held_now;

  // Only one of each pair of age bits is kept: newer holds, for j above m,
  // whether entry j was created after entry m.
  always @(*) begin
    held = used & stale_now & ~evict;
    for (j = 0; j < ENTRIES; j = j + 1) begin
      is_done[j] = used[j] & (state[j] == DONE);
      is_need[j] = used[j] & (state[j] == NEED);
      due[j]     = is_done[j] & stale[j] & own[j] & ~compared[j] & ~reported[j];
      for (m = 0; m < ENTRIES; m = m + 1) begin
        if (m < j) begin
          older[m] = newer[j * (j - 1) / 2 + m];
        end else if (m > j) begin
          older[m] = ~newer[m * (m - 1) / 2 + j];
        end else begin
          older[m] = 1'b0;
        end
      end
      oldest_held_now[j] = held[j] & ((older & held) == {ENTRIES{1'b0}});
    end
  end

  // A mark in its compare stage is checked directly by any entry that is
  // created or widened in that cycle, because the registered match misses it.
  wire        mark_stage_valid  = mark_valid;
  wire [23:0] mark_stage_extent = mark_extent;

  // --------------------------------------------------------------------------
  // Extent order within the pass
  // --------------------------------------------------------------------------
  reg        highest_valid;
  reg [23:0] highest_extent;

  always @(posedge clk) begin
    if (!rst_n) begin
      highest_valid <= 1'b0;
    end else if (pass_start) begin
      highest_valid <= 1'b0;
    end else if (start_valid) begin
      highest_valid <= 1'b1;
    end

    if (start_valid) begin
      highest_extent <= start_extent;
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  reg [3:0]         sequence_state;
  reg [ENTRIES-1:0] oldest_held;
  reg [ENTRIES-1:0] candidate;
  reg [4:0]         candidate_index;
  reg [4:0]         pointer;
  reg [4:0]         key_level;
  reg [23:0]        key_first;
  reg [23:0]        level_mask;
  reg [23:0]        above_mask;
  reg [23:0]        key_bit;
  reg [23:0]        sibling_first;
  reg [23:0]        sibling_last;
  reg               key_beyond;
  reg [2:0]         key_state;
  reg               key_stale;
  reg               key_done_free;
  reg               key_leave;
  reg               key_orphan;
  reg [2:0]         key_epoch;
  reg               key_void;
  reg               pass_end_last;
  reg [ENTRIES-1:0] sibling;
  reg               sibling_ready;
  reg [ENTRIES-1:0] pending_nodes;
  reg [23:0]        pending_chunks;
  reg               parent_open;
  reg               arrivals;
  reg [ENTRIES-1:0] force_path;
  reg               release_stale;
  reg [ENTRIES-1:0] release_left;
  reg [ENTRIES-1:0] release_right;

  wire full        = (used == {ENTRIES{1'b1}});
  wire [ENTRIES-1:0] free_entry = lowest(~used);

  // candidates: evicted entries first, then a rotating scan
  wire [ENTRIES-1:0] ready_nodes  = is_done & ~due;
  wire [ENTRIES-1:0] evicted      = ready_nodes & evict;
  wire [ENTRIES-1:0] above        = ready_nodes & ~(({ENTRIES{1'b1}}) >> (5'd31 - pointer));
  wire [ENTRIES-1:0] scan_pick    = (evicted != {ENTRIES{1'b0}}) ? lowest(evicted)
                                  : (above != {ENTRIES{1'b0}}) ? lowest(above) : lowest(ready_nodes);

  // key mux
  reg [4:0]   select_level;
  reg [23:0]  select_first;
  reg [2:0]   select_state;
  reg         select_stale;
  reg         select_leave;
  reg         select_orphan;
  reg [2:0]   select_epoch;
  reg         select_due;

  always @(*) begin
    select_level  = 5'd0;
    select_first  = 24'd0;
    select_state  = 3'd0;
    select_stale  = 1'b0;
    select_leave  = 1'b0;
    select_orphan = 1'b0;
    select_epoch  = 3'd0;
    select_due    = 1'b0;
    for (j = 0; j < ENTRIES; j = j + 1) begin
      select_level  = select_level  | ({5{candidate[j]}} & level[j]);
      select_first  = select_first  | ({24{candidate[j]}} & first[j]);
      select_state  = select_state  | ({3{candidate[j]}} & state[j]);
      select_stale  = select_stale  | (candidate[j] & stale_now[j]);
      select_leave  = select_leave  | (candidate[j] & evict[j]);
      select_orphan = select_orphan | (candidate[j] & orphan[j]);
      select_epoch  = select_epoch  | ({3{candidate[j]}} & pass_epoch[j]);
      select_due    = select_due    | (candidate[j] & due[j]);
    end
  end

  // sibling, pending nodes and open updates
  wire [23:0] parent_first   = key_first & ~key_bit;
  wire [4:0]  parent_level   = key_level + 5'd1;
  wire        key_is_left    = ~|(key_first & key_bit);

  // The sibling, pending and path checks share one difference per entry.
  // Their masks are registered with the key. A level of 24 or more leaves
  // no key bit inside the 24-bit extent.
  wire [23:0] select_mask  = 24'hFFFFFF << select_level;
  wire [23:0] select_bit   = 24'd1 << select_level;
  wire        key_low_zero = ((key_first & ~level_mask) == 24'd0);

  reg [ENTRIES-1:0] sibling_hits;
  reg [ENTRIES-1:0] node_hits;
  reg [23:0]        chunk_hits;
  reg               open_hits;
  reg [ENTRIES-1:0] path_hits;
  reg [23:0]        difference;
  reg               above_zero;
  reg               low_zero;
  reg               at_key;
  reg               searchable;

  always @(*) begin
    for (j = 0; j < ENTRIES; j = j + 1) begin
      difference = first[j] ^ key_first;
      above_zero = ((difference & above_mask) == 24'd0);
      low_zero   = ((difference & ~level_mask) == 24'd0);
      at_key     = (|(difference & key_bit)) | key_beyond;
      searchable = used[j] & ~evict[j] & (orphan[j] == key_orphan) & (pass_epoch[j] == key_epoch);

      sibling_hits[j] = searchable & (level[j] == key_level) & above_zero & at_key & low_zero;
      node_hits[j]    = searchable & (level[j] < key_level) & above_zero & at_key & key_low_zero;
      path_hits[j]    = used[j] & ((difference & (24'hFFFFFF << level[j]) & level_mask) == 24'd0);
    end
    for (j = 0; j < 24; j = j + 1) begin
      chunk_hits[j] = busy_valid[j] & (busy_epoch[3*j +: 3] == key_epoch)
                    & ((busy_extent[24*j +: 24] & level_mask) == sibling_first);
    end
    open_hits = 1'b0;
    for (j = 0; j < 10; j = j + 1) begin
      if (open_valid[j] && covers(open_extent[24*j +: 24], parent_first, parent_level)) begin
        open_hits = 1'b1;
      end
    end
  end

  reg [4:0] depth;

  always @(posedge clk) begin
    depth <= cfg_depth;
  end

  // sibling fields at decision time
  wire sibling_stale  = |(sibling & stale_now);
  wire left_stale     = |(release_left & stale_now);
  wire right_stale    = |(release_right & stale_now);
  wire left_failed    = |(release_left & failed);
  wire right_failed   = |(release_right & failed);

  wire pending_any = (pending_nodes != {ENTRIES{1'b0}}) | (pending_chunks != 24'd0);
  wire can_arrive  = pending_any | (key_is_left & arrivals);
  wire do_retire   = ~key_void & (key_leave | (key_level == depth) | (~(|sibling) & ~can_arrive));
  wire do_release  = ~key_void & ~key_leave & (key_level != depth) & key_is_left & (|sibling) & sibling_ready
                   & (key_stale | sibling_stale | ~parent_open);

  wire release_take  = (sequence_state == RELEASE) & (release_stale | (job_valid & job_ready));
  wire retire_now    = (sequence_state == DECIDE) & do_retire;
  wire allocate_now  = (sequence_state == ALLOCATE) & ~res_valid;
  wire force_retire  = (sequence_state == FORCE_ACT) & (key_state == DONE) & key_done_free;
  wire force_stale   = (sequence_state == FORCE_ACT) & (key_state != DONE) & key_stale;
  wire force_evict   = (sequence_state == FORCE_ACT) & ~force_retire & ~force_stale;

  assign leaf_ready = allocate_now;

  reg [ENTRIES-1:0] allocated;

  always @(*) begin
    allocated = allocate_now ? free_entry : {ENTRIES{1'b0}};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      sequence_state <= IDLE;
      pointer        <= 5'd0;
      job_valid      <= 1'b0;
      candidate      <= {ENTRIES{1'b0}};
    end else begin
      case (sequence_state)
        IDLE: begin
          // Every hashed extent holds a reserved entry from its first beat,
          // so a leaf always finds room. A full table retires its oldest
          // STALE entry, so the stream does not wait on an update, and a
          // clean waiting node is never pushed out before its parent.
          if (leaf_valid & ~full) begin
            sequence_state <= ALLOCATE;
          end else if (full & (oldest_held != {ENTRIES{1'b0}}) & ((oldest_held & held) != {ENTRIES{1'b0}})) begin
            candidate      <= oldest_held;
            sequence_state <= FORCE_KEY;
          end else if (ready_nodes != {ENTRIES{1'b0}}) begin
            candidate      <= scan_pick;
            sequence_state <= CANDIDATE_KEY;
          end
        end

        ALLOCATE: begin
          if (allocate_now) begin
            sequence_state <= IDLE;
          end
        end

        FORCE_KEY: begin
          sequence_state <= FORCE_CHECK;
        end

        FORCE_CHECK: begin
          sequence_state <= FORCE_ACT;
        end

        FORCE_ACT: begin
          sequence_state <= IDLE;
        end

        CANDIDATE_KEY: begin
          pointer        <= encode(candidate);
          sequence_state <= SEARCH;
        end

        SEARCH: begin
          sequence_state <= DECIDE;
        end

        DECIDE: begin
          if (do_release) begin
            job_valid      <= ~(key_stale | sibling_stale);
            sequence_state <= RELEASE;
          end else begin
            sequence_state <= IDLE;
          end
        end

        RELEASE: begin
          if (release_take) begin
            job_valid      <= 1'b0;
            sequence_state <= IDLE;
          end
        end

        default: begin
          sequence_state <= IDLE;
        end
      endcase
    end

    if (sequence_state == CANDIDATE_KEY || sequence_state == FORCE_KEY) begin
      candidate_index <= encode(candidate);
      key_level       <= select_level;
      key_first       <= select_first;
      level_mask      <= select_mask;
      above_mask      <= select_mask & ~select_bit;
      key_bit         <= select_bit;
      sibling_first   <= select_first ^ select_bit;
      sibling_last    <= (select_first ^ select_bit) | ~select_mask;
      key_beyond      <= (select_level >= 5'd24);
      key_state       <= select_state;
      key_stale       <= select_stale;
      key_leave       <= select_leave;
      key_orphan      <= select_orphan;
      key_epoch       <= select_epoch;
      key_done_free   <= ~select_due;
    end

    // A pass end in the key cycle changes every entry's orphan bit behind
    // the captured key, so that decision is dropped and taken again later.
    pass_end_last <= pass_end;

    if (sequence_state == SEARCH) begin
      sibling        <= sibling_hits;
      sibling_ready  <= |(sibling_hits & ready_nodes);
      pending_nodes  <= node_hits;
      pending_chunks <= chunk_hits;
      parent_open    <= open_hits;
      arrivals       <= pass_open & ~key_orphan & (~highest_valid | (highest_extent < sibling_last));
      key_void       <= pass_end_last;
    end

    if (sequence_state == FORCE_CHECK) begin
      force_path <= path_hits | candidate;
    end

    if (sequence_state == DECIDE) begin
      release_left  <= candidate;
      release_right <= sibling;
      release_stale <= key_stale | sibling_stale;
    end
  end

  // parent job
  assign job_flags = FLAGS_TREE;
  assign job_tag   = {2'b10, 33'd0, candidate_index};

  wire parent_marked = mark_stage_valid & covers(mark_stage_extent, parent_first, parent_level);
  wire leaf_marked   = mark_stage_valid & (mark_stage_extent == leaf_extent);

  // --------------------------------------------------------------------------
  // Lookup issue
  // --------------------------------------------------------------------------
  reg               look_busy;
  reg [ENTRIES-1:0] look_pick;
  wire [ENTRIES-1:0] look_ready = is_need & ~stale_now;
  wire [ENTRIES-1:0] look_first = lowest(look_ready);
  wire               look_start = ~look_busy & ~lk_valid & (look_ready != {ENTRIES{1'b0}});
  wire [ENTRIES-1:0] look_taken = look_start ? look_first : {ENTRIES{1'b0}};

  reg [4:0]  look_level;
  reg [23:0] look_extent;

  always @(*) begin
    look_level  = 5'd0;
    look_extent = 24'd0;
    for (j = 0; j < ENTRIES; j = j + 1) begin
      look_level  = look_level  | ({5{look_pick[j]}} & level[j]);
      look_extent = look_extent | ({24{look_pick[j]}} & first[j]);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      look_busy <= 1'b0;
      lk_valid  <= 1'b0;
    end else begin
      if (look_start) begin
        look_busy <= 1'b1;
      end else if (look_busy) begin
        look_busy <= 1'b0;
      end
      if (look_busy) begin
        lk_valid <= 1'b1;
      end else if (lk_ready) begin
        lk_valid <= 1'b0;
      end
    end

    if (look_start) begin
      look_pick <= look_first;
    end

    if (look_busy) begin
      lk_entry <= encode(look_pick);
      lk_level <= look_level;
      lk_first <= look_extent;
      lk_node  <= (25'd1 << (depth - look_level)) | {1'b0, look_extent >> look_level};
    end
  end

  // --------------------------------------------------------------------------
  // Answers, comparisons and STALE verdicts
  // --------------------------------------------------------------------------
  wire [ENTRIES-1:0] answer_hit   = ans_valid ? ({{(ENTRIES-1){1'b0}}, 1'b1} << ans_entry) : {ENTRIES{1'b0}};
  wire               answer_retry = (ans_status == ANSWER_RETRY);
  wire               answer_stale = |(answer_hit & stale_now);
  wire               forward      = ans_valid & ~answer_retry & ~answer_stale;
  wire [ENTRIES-1:0] verdict_pick = forward ? {ENTRIES{1'b0}} : lowest(due);
  wire               verdict_now  = (verdict_pick != {ENTRIES{1'b0}});
  wire [ENTRIES-1:0] compare_pick = forward ? answer_hit : verdict_pick;

  wire               compare_now  = forward | verdict_now;

  // The comparison is decided here and read out over the next two cycles,
  // so the read port select and the entry fields come from registers.
  reg                compare_valid;
  reg  [ENTRIES-1:0] compare_select;
  reg                compare_forward;
  reg                compare_fill_error;
  reg  [255:0]       compare_stored;
  wire               stored_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= compare_now;
    end

    if (compare_now) begin
      compare_select     <= compare_pick;
      compare_forward    <= forward;
      compare_fill_error <= (ans_status == ANSWER_FILL_ERROR);
    end
  end

  clock_gate u_stored_gate (
    .clk         (clk),
    .enable      (compare_now),
    .test_enable (test_en),
    .gclk        (stored_clk)
  );

  always @(posedge stored_clk) begin
    compare_stored <= ans_hash;
  end

  // second read stage
  reg                readout_valid;
  reg  [ENTRIES-1:0] readout_select;
  reg                readout_forward;
  reg                readout_fill_error;
  reg  [255:0]       readout_stored;
  wire               readout_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      readout_valid <= 1'b0;
    end else begin
      readout_valid <= compare_valid;
    end

    if (compare_valid) begin
      readout_select     <= compare_select;
      readout_forward    <= compare_forward;
      readout_fill_error <= compare_fill_error;
    end
  end

  clock_gate u_readout_gate (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (test_en),
    .gclk        (readout_clk)
  );

  always @(posedge readout_clk) begin
    readout_stored <= compare_stored;
  end

  reg [4:0]   compare_level;
  reg [23:0]  compare_first;
  reg         compare_child;

  always @(*) begin
    compare_level = 5'd0;
    compare_first = 24'd0;
    compare_child = 1'b0;
    for (j = 0; j < ENTRIES; j = j + 1) begin
      compare_level = compare_level | ({5{readout_select[j]}} & level[j]);
      compare_first = compare_first | ({24{readout_select[j]}} & first[j]);
      compare_child = compare_child | (readout_select[j] & child_failed[j]);
    end
  end

  // --------------------------------------------------------------------------
  // Node hashes
  // --------------------------------------------------------------------------
  // An allocation waits for a cycle without a parent result, so every hash
  // register has the one write bus below.
  wire [ENTRIES-1:0] result_hit = res_valid ? ({{(ENTRIES-1){1'b0}}, 1'b1} << res_entry) : {ENTRIES{1'b0}};
  wire [256*ENTRIES-1:0] hash;

  // The write is registered and lands one cycle later, because the hash
  // registers are spread over the whole unit. No entry is read in the cycle
  // after it is written, so the delay is not visible at the read port.
  reg  [ENTRIES-1:0] hash_write;
  reg  [255:0]       write_hash;
  wire               write_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      hash_write <= {ENTRIES{1'b0}};
    end else begin
      hash_write <= allocated | result_hit;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (res_valid | (sequence_state == ALLOCATE)),
    .test_enable (test_en),
    .gclk        (write_clk)
  );

  always @(posedge write_clk) begin
    write_hash <= res_valid ? res_hash : leaf_hash;
  end

  genvar g;
  generate
    for (g = 0; g < ENTRIES; g = g + 1) begin : g_hash
      wire        hash_clk;
      reg [255:0] value;

      clock_gate u_hash_gate (
        .clk         (clk),
        .enable      (hash_write[g]),
        .test_enable (test_en),
        .gclk        (hash_clk)
      );

      always @(posedge hash_clk) begin
        value <= write_hash;
      end

      assign hash[256*g +: 256] = value;
    end
  endgenerate

  // Shared read port in two register stages: eight entries to a group,
  // then the group. Answers and verdicts cannot wait, so a job half is read
  // only in a cycle without a comparison. Its data is on job_data one cycle
  // after the request.
  localparam GROUP  = 8;
  localparam GROUPS = ENTRIES / GROUP;

  wire [ENTRIES-1:0]    read_pick = compare_valid ? compare_select : (job_half ? release_right : release_left);
  wire [256*GROUPS-1:0] group_data;
  reg  [GROUPS-1:0]     group_pick;
  reg  [255:0]          read_data;

  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : g_group
      wire        group_clk;
      wire        group_read = |read_pick[GROUP*g +: GROUP];
      reg [255:0] select_data;
      reg [255:0] data;
      integer     e;

      always @(*) begin
        select_data = 256'd0;
        for (e = GROUP * g; e < GROUP * (g + 1); e = e + 1) begin
          select_data = select_data | ({256{read_pick[e]}} & hash[256*e +: 256]);
        end
      end

      clock_gate u_group_gate (
        .clk         (clk),
        .enable      (group_read),
        .test_enable (test_en),
        .gclk        (group_clk)
      );

      always @(posedge group_clk) begin
        data <= select_data;
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          group_pick[g] <= 1'b0;
        end else begin
          group_pick[g] <= group_read;
        end
      end

      assign group_data[256*g +: 256] = data;
    end
  endgenerate

  always @(*) begin
    read_data = 256'd0;
    for (j = 0; j < GROUPS; j = j + 1) begin
      read_data = read_data | ({256{group_pick[j]}} & group_data[256*j +: 256]);
    end
  end

  assign job_data    = read_data;
  assign job_read_ok = ~compare_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= readout_valid;
    end

    if (readout_valid) begin
      cmp_stale        <= ~readout_forward;
      cmp_entry        <= encode(readout_select);
      cmp_level        <= compare_level;
      cmp_extent       <= compare_first;
      cmp_child_failed <= compare_child;
      cmp_fill_error   <= readout_fill_error;
    end
  end

  // Compared hashes. The computed hash is held as its complement, because
  // the kit flops only have an inverted output.
  wire        compare_clk;
  reg [255:0] computed_n;

  assign cmp_computed = ~computed_n;

  clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (readout_valid),
    .test_enable (test_en),
    .gclk        (compare_clk)
  );

  always @(posedge compare_clk) begin
    computed_n <= ~read_data;
    cmp_stored <= readout_stored;
  end

  wire [ENTRIES-1:0] done_hit = done_valid ? ({{(ENTRIES-1){1'b0}}, 1'b1} << done_entry) : {ENTRIES{1'b0}};

  // --------------------------------------------------------------------------
  // Entry updates
  // --------------------------------------------------------------------------
  wire [ENTRIES-1:0] retired   = (retire_now ? candidate : {ENTRIES{1'b0}})
                               | (force_retire ? candidate : {ENTRIES{1'b0}})
                               | (release_take ? release_right : {ENTRIES{1'b0}});
  wire [ENTRIES-1:0] parents   = release_take ? release_left : {ENTRIES{1'b0}};
  wire [ENTRIES-1:0] forced    = force_stale ? force_path : {ENTRIES{1'b0}};
  wire [ENTRIES-1:0] created   = allocated | parents;
  wire               new_stale = allocate_now ? (leaf_stale | leaf_marked)
                                              : (left_stale | right_stale | parent_marked);
  wire               new_own   = allocate_now | ~(left_stale | right_stale);
  wire               release_orphan = |((release_left | release_right) & orphan);
  reg  [2:0]         release_epoch;

  // passes ended by epoch
  // The epoch counts pass ends modulo eight, so a leaf whose pass ended eight
  // ends ago carries the current number. Each epoch keeps its own ended flag
  // until a pass with that number starts, which waits until no node of the
  // old pass is held.
  reg [7:0] epoch_ended;
  integer   ended_value;

  always @(posedge clk) begin
    if (!rst_n) begin
      epoch_ended <= 8'hFF;
    end else begin
      for (ended_value = 0; ended_value < 8; ended_value = ended_value + 1) begin
        if (pass_end && (epoch == ended_value[2:0])) begin
          epoch_ended[ended_value] <= 1'b1;
        end else if (pass_start && (epoch == ended_value[2:0])) begin
          epoch_ended[ended_value] <= 1'b0;
        end
      end
    end
  end

  always @(*) begin
    release_epoch = 3'd0;
    for (j = 0; j < ENTRIES; j = j + 1) begin
      release_epoch = release_epoch | ({3{release_left[j]}} & pass_epoch[j]);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      used              <= {ENTRIES{1'b0}};
      mark_match        <= {ENTRIES{1'b0}};
    end else begin

      for (j = 0; j < ENTRIES; j = j + 1) begin
        mark_match[j] <= mark_stage_valid & used[j] & ~created[j]
                       & covers(mark_stage_extent, first[j], level[j]);

        if (created[j]) begin
          used[j]         <= 1'b1;
          state[j]        <= new_stale ? (allocate_now ? DONE : (release_stale ? DONE : IN_LANE)) : (allocate_now ? NEED : IN_LANE);
          stale[j]        <= new_stale;
          own[j]          <= new_stale & new_own;
          compared[j]     <= 1'b0;
          failed[j]       <= 1'b0;
          child_failed[j] <= ~allocate_now & (left_failed | right_failed);
          reported[j]     <= 1'b0;
          orphan[j]       <= pass_end | (allocate_now ? epoch_ended[leaf_epoch] : release_orphan);
          pass_epoch[j]   <= allocate_now ? leaf_epoch : release_epoch;
          evict[j]        <= 1'b0;
        end else if (retired[j]) begin
          used[j] <= 1'b0;
        end else begin
          // state
          if (result_hit[j] & (state[j] == IN_LANE)) begin
            state[j] <= NEED;
          end else if (look_taken[j]) begin
            state[j] <= LOOKUP;
          end else if (is_need[j] & stale_now[j]) begin
            state[j] <= DONE;
          end else if (answer_hit[j] & (state[j] == LOOKUP)) begin
            state[j] <= answer_retry ? NEED : (stale_now[j] ? DONE : COMPARE);
          end else if (done_hit[j] & (state[j] == COMPARE)) begin
            state[j]    <= DONE;
            compared[j] <= 1'b1;
            failed[j]   <= done_failed;
          end

          // flags
          stale[j]    <= stale_now[j] | forced[j];
          own[j]      <= own[j] | ((mark_match[j] | forced[j]) & ~stale[j]);
          reported[j] <= reported[j] | verdict_pick[j];
          orphan[j]   <= orphan[j] | pass_end;
          evict[j]    <= evict[j] | forced[j] | (force_evict & candidate[j]);
        end
      end
    end

    for (j = 0; j < ENTRIES; j = j + 1) begin
      if (allocated[j]) begin
        level[j] <= 5'd0;
        first[j] <= leaf_extent;
      end
      if (parents[j]) begin
        level[j] <= parent_level;
      end
    end
  end

  // age order
  always @(posedge clk) begin
    for (j = 1; j < ENTRIES; j = j + 1) begin
      for (m = 0; m < j; m = m + 1) begin
        if (created[j]) begin
          newer[j * (j - 1) / 2 + m] <= 1'b1;
        end else if (created[m]) begin
          newer[j * (j - 1) / 2 + m] <= 1'b0;
        end
      end
    end
    oldest_held <= oldest_held_now;
  end

  // --------------------------------------------------------------------------
  // Idle and epochs in use
  // --------------------------------------------------------------------------
  // The leaf being taken counts as well. Its chunk entry is freed as its
  // tree entry is made, so the registered view would show neither for a
  // cycle and let a waiting start reuse the epoch.
  integer epoch_value;

  always @(posedge clk) begin
    for (epoch_value = 0; epoch_value < 8; epoch_value = epoch_value + 1) begin
      epoch_live[epoch_value] <= leaf_valid & (leaf_epoch == epoch_value[2:0]);
      for (j = 0; j < ENTRIES; j = j + 1) begin
        if (used[j] && (pass_epoch[j] == epoch_value[2:0])) begin
          epoch_live[epoch_value] <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_freed <= 1'b0;
    end else begin
      entry_freed <= (retired != {ENTRIES{1'b0}});
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= (used == {ENTRIES{1'b0}}) & (sequence_state == IDLE) & ~leaf_valid
            & ~look_busy & ~lk_valid & ~compare_valid & ~readout_valid & ~cmp_valid
            & ~ans_valid & ~done_valid;
    end
  end

endmodule

`default_nettype wire
