// ==========================================================================
// chunk_merge.v: chunk chaining values merged into extent hashes
// ==========================================================================
`default_nettype none

module chunk_merge (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_en,

  // chunk starts from the ingress
  input  wire         cs_valid,
  input  wire [23:0]  cs_extent,
  input  wire [5:0]   cs_index,
  input  wire [4:0]   cs_entry,
  input  wire [4:0]   cs_head,
  input  wire [2:0]   cs_epoch,
  input  wire         cs_open,
  output reg          sb_credit,
  output reg  [4:0]   sb_credit_entry,

  // update fan-out, registered by the scoreboard
  input  wire         mark_valid,
  input  wire [23:0]  mark_extent,

  // lane results, registered by the scoreboard
  input  wire         res_valid,
  input  wire [255:0] res_hash,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [39:0]  res_tag,
  // verilator lint_on UNUSEDSIGNAL

  // parent jobs, read out one half at a time
  output reg          job_valid,
  input  wire         job_ready,
  input  wire         job_half,
  output wire [255:0] job_data,
  output wire [7:0]   job_flags,
  output wire [39:0]  job_tag,

  // extent hashes to the tree table
  output reg          leaf_valid,
  input  wire         leaf_ready,
  output reg  [23:0]  leaf_extent,
  output wire [255:0] leaf_hash,
  output wire         leaf_stale,
  output wire [2:0]   leaf_epoch,

  // extents in flight
  output wire         first_valid,
  output wire [23:0]  first_extent,
  output wire [23:0]  busy_valid,
  output wire [71:0]  busy_epoch,
  output wire [575:0] busy_extent,

  output reg          idle
);

  localparam ENTRIES = 24;

  localparam [2:0] PICK    = 3'd0;
  localparam [2:0] KEY     = 3'd1;
  localparam [2:0] SEARCH  = 3'd2;
  localparam [2:0] PARTNER = 3'd3;
  localparam [2:0] DECIDE  = 3'd4;
  localparam [2:0] MERGE   = 3'd5;
  localparam [2:0] LEAF    = 3'd6;

  localparam [7:0] FLAGS_PARENT = 8'h14;
  localparam [7:0] FLAG_ROOT    = 8'h08;

  integer j;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  // An entry is the node [first, end) of its extent's chunk tree. left is
  // first with its lowest set bit cleared, the start of a left partner.
  reg [ENTRIES-1:0] entry_used;
  reg [ENTRIES-1:0] entry_ready;
  reg [ENTRIES-1:0] entry_chunk;
  reg [ENTRIES-1:0] entry_last;
  reg [ENTRIES-1:0] entry_stale;
  reg [2:0]         entry_epoch  [0:ENTRIES-1];
  reg [4:0]         entry_head   [0:ENTRIES-1];
  reg [23:0]        entry_extent [0:ENTRIES-1];
  reg [5:0]         entry_first  [0:ENTRIES-1];
  reg [5:0]         entry_left   [0:ENTRIES-1];
  reg [6:0]         entry_end    [0:ENTRIES-1];

  reg [ENTRIES-1:0] mark_match;
  reg [ENTRIES-1:0] pending;

  wire [ENTRIES-1:0] stale_now = entry_stale | mark_match;

  // --------------------------------------------------------------------------
  // Chunk start register
  // --------------------------------------------------------------------------
  reg        start_valid;
  reg [23:0] start_extent;
  reg [5:0]  start_index;
  reg [4:0]  start_entry;
  reg [4:0]  start_head;
  reg [2:0]  start_epoch;
  reg        start_open;

  always @(posedge clk) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= cs_valid;
    end

    if (cs_valid) begin
      start_extent <= cs_extent;
      start_index  <= cs_index;
      start_entry  <= cs_entry;
      start_head   <= cs_head;
      start_epoch  <= cs_epoch;
      start_open   <= cs_open;
    end
  end

  // marks while the chunk start is in flight
  // A chunk reaches its entry four cycles after its first beat, and a MARK
  // fanned out in that time is matched into no entry. The fan-out is kept
  // for three cycles and checked at the allocation. Such a MARK was taken
  // at the earliest in the cycle before the first beat, so the extent was
  // open at that beat or marked after it, and the chunk is STALE either way.
  reg [2:0]  recent_mark_valid;
  reg [71:0] recent_mark_extent;
  reg        start_marked;
  integer    recent;

  always @(posedge clk) begin
    if (!rst_n) begin
      recent_mark_valid <= 3'd0;
    end else begin
      recent_mark_valid <= {recent_mark_valid[1:0], mark_valid};
    end
    recent_mark_extent <= {recent_mark_extent[47:0], mark_extent};
  end

  always @(*) begin
    start_marked = mark_valid & (mark_extent == start_extent);
    for (recent = 0; recent < 3; recent = recent + 1) begin
      if (recent_mark_valid[recent] && (recent_mark_extent[24*recent +: 24] == start_extent)) begin
        start_marked = 1'b1;
      end
    end
  end

  wire [ENTRIES-1:0] allocate = start_valid ? ({{(ENTRIES-1){1'b0}}, 1'b1} << start_entry) : {ENTRIES{1'b0}};

  // --------------------------------------------------------------------------
  // Result match
  // --------------------------------------------------------------------------
  wire               result_chunk  = res_valid & ~res_tag[39];
  wire               result_parent = res_valid & res_tag[39] & res_tag[38];
  reg  [ENTRIES-1:0] result_hits;

  always @(*) begin
    for (j = 0; j < ENTRIES; j = j + 1) begin
      result_hits[j] = (result_chunk & entry_used[j] & ~entry_ready[j] & entry_chunk[j]
                        & (res_tag[35:31] == j[4:0]))
                     | (result_parent & (res_tag[4:0] == j[4:0]));
    end
  end

  reg [ENTRIES-1:0] fill_onehot;
  reg               fill_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_onehot <= {ENTRIES{1'b0}};
    end else begin
      fill_onehot <= result_hits;
    end

    if (res_valid) begin
      fill_last <= res_tag[30];
    end
  end

  // --------------------------------------------------------------------------
  // Event machine
  // --------------------------------------------------------------------------
  // Every entry that turns READY is queued once in pending. The machine
  // takes one at a time and looks for its left or right partner, so that a
  // merge is found by whichever of the two nodes became READY last.
  reg [2:0]         state;
  reg [ENTRIES-1:0] current;
  reg [4:0]         current_index;
  reg [23:0]        key_extent;
  reg [4:0]         key_head;
  reg [5:0]         key_first;
  reg [5:0]         key_left;
  reg [6:0]         key_end;
  reg               key_last;
  reg [ENTRIES-1:0] left_hits;
  reg [ENTRIES-1:0] right_hits;
  reg               left_found;
  reg [ENTRIES-1:0] left_partner;
  reg [4:0]         left_index;
  reg [5:0]         left_first;
  reg               right_found;
  reg [ENTRIES-1:0] right_partner;
  reg [6:0]         right_end;
  reg               right_last;
  reg [ENTRIES-1:0] merge_left;
  reg [ENTRIES-1:0] merge_right;
  reg [4:0]         merge_index;
  reg [6:0]         merge_end;
  reg               merge_last;
  reg               merge_root;
  reg [6:0]         left_target;
  reg [6:0]         right_target;

  // lowest pending entry
  wire [ENTRIES-1:0] pending_first = pending & ~(pending - {{(ENTRIES-1){1'b0}}, 1'b1});

  // A node can have both a left and a right partner, but at most one of the
  // two pairs may merge. Each search result is one-hot.
  wire [ENTRIES-1:0] left_first_hit  = left_hits  & ~(left_hits  - {{(ENTRIES-1){1'b0}}, 1'b1});
  wire [ENTRIES-1:0] right_first_hit = right_hits & ~(right_hits - {{(ENTRIES-1){1'b0}}, 1'b1});

  reg [4:0]   pending_index;
  reg [4:0]   left_hit_index;
  reg [23:0]  select_extent;
  reg [4:0]   select_head;
  reg [2:0]   select_epoch;
  reg [4:0]   merge_right_index;
  reg [5:0]   select_first;
  reg [5:0]   select_left;
  reg [6:0]   select_end;
  reg         select_last;
  reg [5:0]   left_hit_first;
  reg [6:0]   right_hit_end;
  reg         right_hit_last;

  always @(*) begin
    pending_index   = 5'd0;
    left_hit_index  = 5'd0;
    select_extent   = 24'd0;
    select_head     = 5'd0;
    select_epoch    = 3'd0;
    merge_right_index = 5'd0;
    select_first    = 6'd0;
    select_left     = 6'd0;
    select_end      = 7'd0;
    select_last     = 1'b0;
    left_hit_first  = 6'd0;
    right_hit_end   = 7'd0;
    right_hit_last  = 1'b0;
    for (j = 0; j < ENTRIES; j = j + 1) begin
      pending_index   = pending_index   | ({5{pending_first[j]}} & j[4:0]);
      left_hit_index  = left_hit_index  | ({5{left_first_hit[j]}} & j[4:0]);
      select_extent   = select_extent   | ({24{current[j]}} & entry_extent[j]);
      select_head     = select_head     | ({5{current[j]}} & entry_head[j]);
      select_epoch    = select_epoch    | ({3{current[j]}} & entry_epoch[j]);
      merge_right_index = merge_right_index | ({5{merge_right[j]}} & j[4:0]);
      select_first    = select_first    | ({6{current[j]}} & entry_first[j]);
      select_left     = select_left     | ({6{current[j]}} & entry_left[j]);
      select_end      = select_end      | ({7{current[j]}} & entry_end[j]);
      select_last     = select_last     | (current[j] & entry_last[j]);
      left_hit_first  = left_hit_first  | ({6{left_first_hit[j]}} & entry_first[j]);
      right_hit_end   = right_hit_end   | ({7{right_first_hit[j]}} & entry_end[j]);
      right_hit_last  = right_hit_last  | (right_first_hit[j] & entry_last[j]);
    end
  end

  // partner search
  reg [ENTRIES-1:0] left_search;
  reg [ENTRIES-1:0] right_search;

  always @(*) begin
    for (j = 0; j < ENTRIES; j = j + 1) begin
      left_search[j]  = entry_used[j] & entry_ready[j] & (key_first != 6'd0)
                      & (entry_head[j] == key_head)
                      & (entry_extent[j] == key_extent)
                      & (entry_end[j] == {1'b0, key_first})
                      & (entry_first[j] == key_left);
      right_search[j] = entry_used[j] & entry_ready[j] & ~key_last
                      & (entry_head[j] == key_head)
                      & (entry_extent[j] == key_extent)
                      & ({1'b0, entry_first[j]} == key_end)
                      & (entry_left[j] == key_first);
    end
  end

  // merge rule
  // A partner merges when its size equals the key size. The partner ends
  // that give an equal size are computed from the key before the decision,
  // in the same 7-bit arithmetic as the sizes.
  wire [6:0] key_size    = key_end - {1'b0, key_first};
  wire       left_merge  = left_found & (key_last | ({1'b0, left_first} == left_target));
  wire       right_merge = right_found & (right_last | (right_end == right_target));
  wire       rule_merge  = left_merge | right_merge;
  wire       rule_root   = left_merge ? (key_last & (left_first == 6'd0))
                                      : (right_last & (key_first == 6'd0));
  wire       rule_leaf   = (key_first == 6'd0) & key_last;

  wire       merge_take  = job_valid & job_ready;
  wire       leaf_take   = leaf_valid & leaf_ready;
  wire       merge_stale = |(stale_now & (merge_left | merge_right));

  assign job_flags  = FLAGS_PARENT | (merge_root ? FLAG_ROOT : 8'h00);
  assign job_tag    = {2'b11, 33'd0, merge_index};
  assign leaf_stale = |(stale_now & current);
  assign leaf_epoch = select_epoch;
  assign busy_valid = entry_used;

  // Extent starts are passed on from the start register, so that the tree
  // table sees a new extent in the same cycle as its busy entry.
  assign first_valid  = start_valid & (start_index == 6'd0);
  assign first_extent = start_extent;

  genvar g;
  generate
    for (g = 0; g < ENTRIES; g = g + 1) begin : g_busy
      assign busy_extent[24*g +: 24] = entry_extent[g];
      assign busy_epoch[3*g +: 3]    = entry_epoch[g];
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      state      <= PICK;
      current    <= {ENTRIES{1'b0}};
      job_valid  <= 1'b0;
      leaf_valid <= 1'b0;
    end else begin
      case (state)
        PICK: begin
          if (pending != {ENTRIES{1'b0}}) begin
            current <= pending_first;
            state   <= KEY;
          end
        end

        KEY: begin
          state <= SEARCH;
        end

        SEARCH: begin
          state <= PARTNER;
        end

        PARTNER: begin
          state <= DECIDE;
        end

        DECIDE: begin
          if (rule_merge) begin
            job_valid <= 1'b1;
            state     <= MERGE;
          end else if (rule_leaf) begin
            leaf_valid <= 1'b1;
            state      <= LEAF;
          end else begin
            state <= PICK;
          end
        end

        MERGE: begin
          if (job_ready) begin
            job_valid <= 1'b0;
            state     <= PICK;
          end
        end

        LEAF: begin
          if (leaf_ready) begin
            leaf_valid <= 1'b0;
            state      <= PICK;
          end
        end

        default: begin
          state <= PICK;
        end
      endcase
    end

    if (state == PICK) begin
      current_index <= pending_index;
    end

    if (state == KEY) begin
      key_extent <= select_extent;
      key_head   <= select_head;
      key_first  <= select_first;
      key_left   <= select_left;
      key_end    <= select_end;
      key_last   <= select_last;
    end

    if (state == SEARCH) begin
      left_hits    <= left_search;
      right_hits   <= right_search;
      left_target  <= {1'b0, key_first} - key_size;
      right_target <= key_end + key_size;
    end

    if (state == PARTNER) begin
      left_found    <= (left_hits != {ENTRIES{1'b0}});
      left_partner  <= left_first_hit;
      left_index    <= left_hit_index;
      left_first    <= left_hit_first;
      right_found   <= (right_hits != {ENTRIES{1'b0}});
      right_partner <= right_first_hit;
      right_end     <= right_hit_end;
      right_last    <= right_hit_last;
    end

    if (state == DECIDE) begin
      merge_left      <= left_merge ? left_partner : current;
      merge_right     <= left_merge ? current : right_partner;
      merge_index     <= left_merge ? left_index : current_index;
      merge_end       <= left_merge ? key_end : right_end;
      merge_last      <= left_merge ? key_last : right_last;
      merge_root      <= rule_root;
      leaf_extent     <= key_extent;
    end
  end

  // --------------------------------------------------------------------------
  // Extent hashes
  // --------------------------------------------------------------------------
  // A hash is written in the cycle its lane result shows, one cycle ahead of
  // the flag update, so that the intake register is the only write source.
  wire [256*ENTRIES-1:0] entry_hash;

  generate
    for (g = 0; g < ENTRIES; g = g + 1) begin : g_hash
      wire        hash_clk;
      reg [255:0] hash;

      clock_gate u_hash_gate (
        .clk         (clk),
        .enable      (result_hits[g]),
        .test_enable (test_en),
        .gclk        (hash_clk)
      );

      always @(posedge hash_clk) begin
        hash <= res_hash;
      end

      assign entry_hash[256*g +: 256] = hash;
    end
  endgenerate

  // shared read port
  wire [ENTRIES-1:0] read_pick = (state == MERGE) ? (job_half ? merge_right : merge_left) : current;
  reg  [255:0]       read_data;

  always @(*) begin
    read_data = 256'd0;
    for (j = 0; j < ENTRIES; j = j + 1) begin
      read_data = read_data | ({256{read_pick[j]}} & entry_hash[256*j +: 256]);
    end
  end

  assign job_data  = read_data;
  assign leaf_hash = read_data;

  // --------------------------------------------------------------------------
  // Entry updates
  // --------------------------------------------------------------------------
  wire [ENTRIES-1:0] merge_keep = merge_take ? merge_left  : {ENTRIES{1'b0}};
  wire [ENTRIES-1:0] merge_free = merge_take ? merge_right : {ENTRIES{1'b0}};
  wire [ENTRIES-1:0] leaf_free  = leaf_take  ? current     : {ENTRIES{1'b0}};
  wire [ENTRIES-1:0] picked     = (state == PICK) ? pending_first : {ENTRIES{1'b0}};

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_used  <= {ENTRIES{1'b0}};
      entry_ready <= {ENTRIES{1'b0}};
      entry_chunk <= {ENTRIES{1'b0}};
      entry_last  <= {ENTRIES{1'b0}};
      entry_stale <= {ENTRIES{1'b0}};
      mark_match  <= {ENTRIES{1'b0}};
      pending     <= {ENTRIES{1'b0}};
      sb_credit   <= 1'b0;
      sb_credit_entry <= 5'd0;
    end else begin
      sb_credit <= merge_take | leaf_take;
      sb_credit_entry <= merge_take ? merge_right_index : current_index;
      pending   <= (pending & ~picked & ~merge_keep & ~merge_free) | fill_onehot;

      for (j = 0; j < ENTRIES; j = j + 1) begin
        mark_match[j] <= mark_valid & entry_used[j] & ~allocate[j]
                       & (entry_extent[j] == mark_extent);

        if (allocate[j]) begin
          entry_used[j]  <= 1'b1;
          entry_ready[j] <= 1'b0;
          entry_chunk[j] <= 1'b1;
          entry_last[j]  <= 1'b0;
          entry_stale[j] <= start_open | start_marked;
        end else if (merge_free[j] | leaf_free[j]) begin
          entry_used[j]  <= 1'b0;
          entry_ready[j] <= 1'b0;
        end else if (merge_keep[j]) begin
          entry_ready[j] <= 1'b0;
          entry_chunk[j] <= 1'b0;
          entry_last[j]  <= merge_last;
          entry_stale[j] <= merge_stale;
        end else begin
          if (fill_onehot[j]) begin
            entry_ready[j] <= 1'b1;
          end
          if (fill_onehot[j] & entry_chunk[j]) begin
            entry_last[j] <= fill_last;
          end
          entry_stale[j] <= stale_now[j];
        end
      end
    end

    for (j = 0; j < ENTRIES; j = j + 1) begin
      if (allocate[j]) begin
        entry_epoch[j]  <= start_epoch;
        entry_head[j]   <= start_head;
        entry_extent[j] <= start_extent;
        entry_first[j]  <= start_index;
        entry_left[j]   <= start_index & (start_index - 6'd1);
        entry_end[j]    <= {1'b0, start_index} + 7'd1;
      end
      if (merge_keep[j]) begin
        entry_end[j] <= merge_end;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= (entry_used == {ENTRIES{1'b0}}) & ~start_valid & ~cs_valid & ~res_valid
            & (fill_onehot == {ENTRIES{1'b0}}) & (state == PICK);
    end
  end

endmodule

`default_nettype wire
