// ==========================================================================
// ingress.v: west stream slave, chunker and staging writes
// ==========================================================================
`default_nettype none

module ingress #(
  parameter LANES = 4
) (
  input  wire               clk,
  input  wire               rst_n,

  input  wire [127:0]       s_axis_tdata,
  input  wire [31:0]        s_axis_tuser,
  input  wire               s_axis_tlast,
  input  wire               s_axis_tvalid,
  output wire               s_axis_tready,

  output wire               pt_in_valid,
  input  wire               pt_in_ready,
  output wire [160:0]       pt_in_data,

  input  wire               cfg_verify,
  input  wire [4:0]         cfg_depth,
  input  wire               pass_open,
  input  wire [2:0]         pass_epoch,
  input  wire               hold_first,
  input  wire               block_ports,
  input  wire [9:0]         open_valid,
  input  wire [239:0]       open_extent,

  output reg  [LANES-1:0]   stg_wr_en,
  output reg  [LANES*8-1:0] stg_wr_addr,
  output reg  [127:0]       stg_wr_data,

  output reg  [LANES-1:0]   chk_valid,
  output reg  [1:0]         chk_buffer,
  output reg  [6:0]         chk_beats,
  output wire [5:0]         chk_counter,
  output reg                chk_root,
  output wire [39:0]        chk_tag,

  input  wire [LANES-1:0]   buf_free_valid,
  input  wire [LANES*2-1:0] buf_free_buffer,

  output reg                cs_valid,
  output reg  [23:0]        cs_extent,
  output reg  [5:0]         cs_index,
  output reg  [4:0]         cs_entry,
  output reg  [4:0]         cs_head,
  output reg  [2:0]         cs_epoch,
  output reg                cs_open,
  input  wire               sb_credit,
  input  wire [4:0]         sb_credit_entry,
  input  wire               tree_credit,

  output reg                ev_extent_hashed,
  output reg                ev_err_order,
  output reg                ev_err_range,
  output reg                ev_err_long,
  output reg                busy
);

  localparam                 BUFFERS    = 4 * LANES;
  localparam                 CREDITS    = 24;
  localparam                 TREE_SLOTS = 32;
  localparam                 LANE_BITS  = (LANES > 4) ? 3 : (LANES > 2) ? 2 : 1;

  // --------------------------------------------------------------------------
  // Local copies of configuration
  // --------------------------------------------------------------------------
  reg        verify_open;
  reg [2:0]  open_epoch;
  reg        pass_open_q;
  reg [23:0] range_mask;
  integer    position;

  always @(posedge clk) begin
    open_epoch <= pass_epoch;
    if (!rst_n) begin
      verify_open <= 1'b0;
      pass_open_q <= 1'b0;
      range_mask  <= 24'd0;
    end else begin
      verify_open <= cfg_verify & pass_open;
      pass_open_q <= pass_open;
      for (position = 0; position < 24; position = position + 1) begin
        range_mask[position] <= (position >= cfg_depth);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Returned buffers and credits
  // --------------------------------------------------------------------------
  reg [LANES-1:0]   freed;
  reg [LANES*2-1:0] freed_buffer;
  reg               credit_returned;
  reg [4:0]         credit_entry;
  reg               tree_returned;
  reg [2:0]         freed_count;
  integer           count_lane;

  always @(posedge clk) begin
    if (!rst_n) begin
      freed           <= {LANES{1'b0}};
      credit_returned <= 1'b0;
      tree_returned   <= 1'b0;
    end else begin
      freed           <= buf_free_valid;
      credit_returned <= sb_credit;
      tree_returned   <= tree_credit;
    end
    freed_buffer <= buf_free_buffer;
    credit_entry <= sb_credit_entry;
  end

  always @(*) begin
    freed_count = 3'd0;
    for (count_lane = 0; count_lane < LANES; count_lane = count_lane + 1) begin
      freed_count = freed_count + {2'd0, freed[count_lane]};
    end
  end

  // --------------------------------------------------------------------------
  // West port
  // --------------------------------------------------------------------------
  reg        gate;
  reg        needs;
  reg [2:0]  needs_epoch;
  reg        next_first;
  reg [11:0] index;
  reg        at_cut;
  reg        hashing;
  reg        release_q;
  reg [4:0]  buffers_open;
  reg [4:0]  credits_open;
  reg [5:0]  tree_open;

  // A beat that may start a hashed chunk is taken only when a staging buffer
  // and a scoreboard credit are free. The first beat of an extent also
  // reserves an entry of the scoreboard's tree table for the extent's leaf,
  // which the table returns when any entry leaves. The check is made a cycle ahead into
  // gate, so tready is an AND of flops at the west pins.
  assign s_axis_tready = pt_in_ready & gate & ~block_ports;
  assign pt_in_valid   = s_axis_tvalid & s_axis_tready;
  assign pt_in_data    = {s_axis_tlast, s_axis_tuser, s_axis_tdata};

  wire accept   = pt_in_valid;

  wire eff_last = s_axis_tlast | at_cut;
  wire claim    = accept & needs;
  wire reserve  = claim & next_first;

  // The epoch goes with the decision to hash an extent, because a pass can
  // end between the first beat and the chunk start.
  always @(posedge clk) begin
    if ((accept & eff_last) | (~accept & next_first)) begin
      needs_epoch <= open_epoch;
    end
  end

  wire [4:0] buffers_base = buffers_open + {4'd0, release_q} + {2'd0, freed_count};
  wire [4:0] credits_base = credits_open + {4'd0, release_q} + {4'd0, credit_returned};

  wire room_one   = (buffers_base != 5'd0) & (credits_base != 5'd0);
  wire room_two   = (buffers_base >  5'd1) & (credits_base >  5'd1);
  wire room_after = needs ? room_two : room_one;

  wire [5:0] tree_base  = tree_open + {5'd0, release_q} + {5'd0, tree_returned};
  wire       tree_one   = (tree_base != 6'd0);
  wire       tree_after = (needs & next_first) ? (tree_base > 6'd1) : tree_one;

  wire needs_hold    = next_first ? verify_open : (hashing & (index[5:0] == 6'd0));
  wire boundary_next = hashing & (index[5:0] == 6'd63);
  wire gate_hold     = ~needs_hold | (room_one & (~next_first | tree_one));
  wire gate_last     = ~verify_open | (room_after & tree_after);
  wire gate_more     = ~boundary_next | room_after;

  always @(posedge clk) begin
    if (!rst_n) begin
      gate         <= 1'b0;
      needs        <= 1'b0;
      next_first   <= 1'b1;
      index        <= 12'd0;
      at_cut       <= 1'b0;
      buffers_open <= BUFFERS[4:0];
      credits_open <= CREDITS[4:0];
      tree_open    <= TREE_SLOTS[5:0];
    end else begin
      buffers_open <= buffers_base - {4'd0, claim};
      credits_open <= credits_base - {4'd0, claim};
      tree_open    <= tree_base - {5'd0, reserve};

      if (accept) begin
        next_first <= eff_last;
        index      <= eff_last ? 12'd0 : index + 12'd1;
        at_cut     <= ~eff_last & (index == 12'd4094);
        needs      <= eff_last ? verify_open : boundary_next;
        gate       <= eff_last ? (gate_last & ~hold_first) : gate_more;
      end else begin
        needs      <= needs_hold;
        gate       <= gate_hold & ~(next_first & hold_first);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage A: hashing decision
  // --------------------------------------------------------------------------
  reg         a_valid;
  reg         a_first;
  reg         a_last;
  reg         a_long;
  reg         a_claim;
  reg [2:0]   a_epoch;
  reg [11:0]  a_index;
  reg [23:0]  a_id;
  reg [23:0]  extent_id;
  reg         a_wide;
  reg [127:0] a_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= accept;
    end

    // Loaded every cycle and qualified by a_valid, which keeps accept off
    // the enables of these flops at the west edge.
    a_first <= next_first;
    a_last  <= eff_last;
    a_long  <= at_cut & ~s_axis_tlast;
    a_claim <= needs;
    a_epoch <= needs_epoch;
    a_index <= index;
    a_id    <= s_axis_tuser[23:0];
    a_wide  <= |s_axis_tuser[31:24];
    a_data  <= s_axis_tdata;
  end

  // open check at the first beat of each chunk
  // The open-update table is copied at every edge, so that stage A sees it
  // as it stood in the cycle the beat was accepted. A walk that ends just
  // after the first beat must still make the chunk STALE.
  reg [9:0]   accept_open_valid;
  reg [239:0] accept_open_extent;
  reg         chunk_open;
  integer     open_slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      accept_open_valid <= 10'd0;
    end else begin
      accept_open_valid <= open_valid;
    end
    accept_open_extent <= open_extent;
  end

  always @(*) begin
    chunk_open = 1'b0;
    for (open_slot = 0; open_slot < 10; open_slot = open_slot + 1) begin
      if (accept_open_valid[open_slot]
          && (accept_open_extent[24*open_slot +: 24] == (a_first ? a_id : extent_id))) begin
        chunk_open = 1'b1;
      end
    end
  end

  reg        have_previous;
  reg [23:0] previous_id;

  wire range_ok  = ~a_wide & ~|(a_id & range_mask);
  wire order_ok  = ~have_previous | (a_id > previous_id);
  wire decision  = a_claim & range_ok & order_ok;
  wire a_hashed  = a_first ? decision : hashing;
  wire a_starts  = a_valid & a_first;

  always @(posedge clk) begin
    if (!rst_n) begin
      hashing       <= 1'b0;
      have_previous <= 1'b0;
      release_q     <= 1'b0;
      ev_err_range  <= 1'b0;
      ev_err_order  <= 1'b0;
      ev_err_long   <= 1'b0;
      ev_extent_hashed <= 1'b0;
    end else begin
      if (a_starts) begin
        hashing <= decision;
      end
      have_previous <= pass_open_q & (have_previous | (a_starts & decision));
      release_q     <= a_starts & a_claim & ~decision;
      ev_err_range  <= a_starts & a_claim & ~range_ok;
      ev_err_order  <= a_starts & a_claim & range_ok & ~order_ok;
      ev_err_long   <= a_valid & a_long;
      ev_extent_hashed <= a_starts & decision;
    end

    if (a_starts & decision) begin
      previous_id <= a_id;
    end
  end

  // --------------------------------------------------------------------------
  // Stage B: lane allocation
  // --------------------------------------------------------------------------
  reg         b_valid;
  reg         b_start;
  reg         b_last;
  reg [5:0]   b_beat;
  reg [5:0]   b_chunk;
  reg [127:0] b_data;
  reg         b_open;
  reg [2:0]   extent_epoch;

  always @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid & a_hashed;
    end

    if (a_valid) begin
      b_start <= (a_index[5:0] == 6'd0);
      b_last  <= a_last;
      b_beat  <= a_index[5:0];
      b_chunk <= a_index[11:6];
      b_open  <= chunk_open;
      b_data  <= a_data;
    end

    if (a_starts) begin
      extent_id    <= a_id;
      extent_epoch <= a_epoch;
    end
  end

  reg  [BUFFERS-1:0]   free_mask;
  reg  [LANE_BITS-1:0] select_lane;
  reg  [1:0]           select_buffer;
  reg  [LANE_BITS-1:0] chunk_lane;
  reg  [1:0]           chunk_buffer;

  wire                 alloc        = b_valid & b_start;
  wire [LANE_BITS-1:0] write_lane   = alloc ? select_lane : chunk_lane;
  wire [1:0]           write_buffer = alloc ? select_buffer : chunk_buffer;
  wire                 chunk_end    = b_valid & (b_last | (b_beat == 6'd63));
  wire                 long_write   = b_valid & (b_beat[5:4] != 2'd0);

  // next free mask
  reg [BUFFERS-1:0]   mask_next;
  integer             mask_lane;
  integer             mask_slot;

  always @(*) begin
    for (mask_lane = 0; mask_lane < LANES; mask_lane = mask_lane + 1) begin
      for (mask_slot = 0; mask_slot < 4; mask_slot = mask_slot + 1) begin
        mask_next[4*mask_lane+mask_slot] =
            (free_mask[4*mask_lane+mask_slot]
             & ~(alloc & (select_lane == mask_lane[LANE_BITS-1:0]) & (select_buffer == mask_slot[1:0])))
          | (freed[mask_lane] & (freed_buffer[2*mask_lane +: 2] == mask_slot[1:0]));
      end
    end
  end

  // long chunks held by each lane
  // A chunk counts as long from its first beat until its end shows 16 beats
  // or fewer.
  reg [BUFFERS-1:0]   buffer_long;
  reg [3*LANES-1:0]   long_count;
  integer             long_lane;
  integer             long_slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      buffer_long <= {BUFFERS{1'b0}};
    end else begin
      for (long_lane = 0; long_lane < LANES; long_lane = long_lane + 1) begin
        for (long_slot = 0; long_slot < 4; long_slot = long_slot + 1) begin
          if (alloc & (select_lane == long_lane[LANE_BITS-1:0]) & (select_buffer == long_slot[1:0])) begin
            buffer_long[4*long_lane+long_slot] <= 1'b1;
          end else if (chunk_end & ~long_write & (write_lane == long_lane[LANE_BITS-1:0])
                       & (write_buffer == long_slot[1:0])) begin
            buffer_long[4*long_lane+long_slot] <= 1'b0;
          end
        end
      end
    end
  end

  always @(*) begin
    for (long_lane = 0; long_lane < LANES; long_lane = long_lane + 1) begin
      long_count[3*long_lane +: 3] = 3'd0;
      for (long_slot = 0; long_slot < 4; long_slot = long_slot + 1) begin
        long_count[3*long_lane +: 3] = long_count[3*long_lane +: 3]
                                     + {2'd0, buffer_long[4*long_lane+long_slot] & ~free_mask[4*long_lane+long_slot]};
      end
    end
  end

  // lanes in the order of their last long chunk, oldest first
  reg [LANE_BITS*LANES-1:0] long_order;
  reg [LANE_BITS*LANES-1:0] long_age;
  integer                   order_index;
  integer                   order_lane;

  always @(*) begin
    for (order_lane = 0; order_lane < LANES; order_lane = order_lane + 1) begin
      long_age[LANE_BITS*order_lane +: LANE_BITS] = {LANE_BITS{1'b0}};
      for (order_index = 0; order_index < LANES; order_index = order_index + 1) begin
        if (long_order[LANE_BITS*order_index +: LANE_BITS] == order_lane[LANE_BITS-1:0]) begin
          long_age[LANE_BITS*order_lane +: LANE_BITS] = order_index[LANE_BITS-1:0];
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      for (order_index = 0; order_index < LANES; order_index = order_index + 1) begin
        long_order[LANE_BITS*order_index +: LANE_BITS] <= order_index[LANE_BITS-1:0];
      end
    end else if (chunk_end & long_write) begin
      for (order_index = 0; order_index < LANES - 1; order_index = order_index + 1) begin
        if (order_index[LANE_BITS-1:0] >= long_age[LANE_BITS*write_lane +: LANE_BITS]) begin
          long_order[LANE_BITS*order_index +: LANE_BITS] <= long_order[LANE_BITS*(order_index+1) +: LANE_BITS];
        end
      end
      long_order[LANE_BITS*(LANES-1) +: LANE_BITS] <= write_lane;
    end
  end

  // lanes written with part of a long chunk in the last 32 cycles
  reg [5*LANES-1:0]   quiet_count;
  reg [LANES-1:0]     lane_recent;
  integer             quiet_lane;

  always @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= {5*LANES{1'b0}};
      lane_recent <= {LANES{1'b0}};
    end else begin
      for (quiet_lane = 0; quiet_lane < LANES; quiet_lane = quiet_lane + 1) begin
        if (long_write & (write_lane == quiet_lane[LANE_BITS-1:0])) begin
          quiet_count[5*quiet_lane +: 5] <= 5'd31;
        end else if (quiet_count[5*quiet_lane +: 5] != 5'd0) begin
          quiet_count[5*quiet_lane +: 5] <= quiet_count[5*quiet_lane +: 5] - 5'd1;
        end
        lane_recent[quiet_lane] <= (long_write & (write_lane == quiet_lane[LANE_BITS-1:0]))
                                 | (quiet_count[5*quiet_lane +: 5] != 5'd0);
      end
    end
  end

  // lane choice
  // A chunk goes to a lane with a free buffer, preferring one that took no
  // long burst in the last 32 cycles, then the fewest long chunks, then the
  // oldest last long chunk. Chunks are dealt by load rather than in turn,
  // because extents of a long and a short chunk would otherwise send every
  // long chunk to the same two lanes. A burst takes the lane's staging port
  // for up to 64 cycles, so a second one soon after would hold off the
  // reads that keep its slots fed. The age order deals long chunks in turn
  // when the counts are equal, which keeps the slots of equal extents in
  // step.
  reg [LANES-1:0]     lane_free;
  reg [2*LANES-1:0]   first_buffer;
  reg [LANES-1:0]     lane_best;
  reg [LANE_BITS-1:0] pick_lane;
  reg [1:0]           pick_buffer;
  integer             candidate;
  integer             rival;

  always @(*) begin
    for (candidate = 0; candidate < LANES; candidate = candidate + 1) begin
      lane_free[candidate] = |mask_next[4*candidate +: 4];
      casez (mask_next[4*candidate +: 4])
        4'b???1: first_buffer[2*candidate +: 2] = 2'd0;
        4'b??10: first_buffer[2*candidate +: 2] = 2'd1;
        4'b?100: first_buffer[2*candidate +: 2] = 2'd2;
        default: first_buffer[2*candidate +: 2] = 2'd3;
      endcase
    end

    for (candidate = 0; candidate < LANES; candidate = candidate + 1) begin
      lane_best[candidate] = lane_free[candidate];
      for (rival = 0; rival < LANES; rival = rival + 1) begin
        if (rival != candidate && lane_free[rival]
            && ((lane_recent[candidate] & ~lane_recent[rival])
                || ((lane_recent[candidate] == lane_recent[rival])
                    && ((long_count[3*rival +: 3] < long_count[3*candidate +: 3])
                        || ((long_count[3*rival +: 3] == long_count[3*candidate +: 3])
                            && (long_age[LANE_BITS*rival +: LANE_BITS]
                                < long_age[LANE_BITS*candidate +: LANE_BITS])))))) begin
          lane_best[candidate] = 1'b0;
        end
      end
    end

    pick_lane = {LANE_BITS{1'b0}};
    for (candidate = 0; candidate < LANES; candidate = candidate + 1) begin
      if (lane_best[candidate]) begin
        pick_lane = candidate[LANE_BITS-1:0];
      end
    end

    pick_buffer = 2'd0;
    for (candidate = 0; candidate < LANES; candidate = candidate + 1) begin
      if (pick_lane == candidate[LANE_BITS-1:0]) begin
        pick_buffer = first_buffer[2*candidate +: 2];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      free_mask     <= {BUFFERS{1'b1}};
      select_lane   <= {LANE_BITS{1'b0}};
      select_buffer <= 2'd0;
      chunk_lane    <= {LANE_BITS{1'b0}};
      chunk_buffer  <= 2'd0;
    end else begin
      free_mask     <= mask_next;
      select_lane   <= pick_lane;
      select_buffer <= pick_buffer;
      if (alloc) begin
        chunk_lane   <= select_lane;
        chunk_buffer <= select_buffer;
      end
    end
  end

  // chunk-merge entries
  // The ingress names the chunk-merge entry of each chunk, so that a lane
  // result finds its entry by index. Entries of one extent carry the entry
  // of its first chunk, which stays in use until the extent hash leaves.
  reg  [CREDITS-1:0] entry_free;
  reg  [CREDITS-1:0] entry_free_next;
  reg  [4:0]         select_entry;
  reg  [4:0]         entry_pick;
  reg  [4:0]         chunk_entry;
  reg  [4:0]         head_entry;
  integer            entry_index;

  always @(*) begin
    for (entry_index = 0; entry_index < CREDITS; entry_index = entry_index + 1) begin
      entry_free_next[entry_index] =
          (entry_free[entry_index] & ~(alloc & (select_entry == entry_index[4:0])))
        | (credit_returned & (credit_entry == entry_index[4:0]));
    end

    entry_pick = 5'd0;
    for (entry_index = CREDITS - 1; entry_index >= 0; entry_index = entry_index - 1) begin
      if (entry_free_next[entry_index]) begin
        entry_pick = entry_index[4:0];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_free   <= {CREDITS{1'b1}};
      select_entry <= 5'd0;
    end else begin
      entry_free   <= entry_free_next;
      select_entry <= entry_pick;
    end

    if (alloc) begin
      chunk_entry <= select_entry;
      if (b_chunk == 6'd0) begin
        head_entry <= select_entry;
      end
    end
  end

  wire [4:0] write_entry = alloc ? select_entry : chunk_entry;

  // --------------------------------------------------------------------------
  // Stage C: staging writes and chunk starts
  // --------------------------------------------------------------------------
  reg                 desc_valid;
  reg [LANE_BITS-1:0] desc_lane;
  reg [1:0]           desc_buffer;
  reg [6:0]           desc_beats;
  reg [5:0]           desc_counter;
  reg                 desc_last;
  reg [23:0]          desc_extent;
  reg [4:0]           desc_entry;
  integer             write_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      stg_wr_en        <= {LANES{1'b0}};
      cs_valid         <= 1'b0;
      desc_valid       <= 1'b0;
    end else begin
      for (write_index = 0; write_index < LANES; write_index = write_index + 1) begin
        stg_wr_en[write_index] <= b_valid & (write_lane == write_index[LANE_BITS-1:0]);
      end
      cs_valid         <= alloc;
      desc_valid       <= chunk_end;
    end

    for (write_index = 0; write_index < LANES; write_index = write_index + 1) begin
      if (b_valid & (write_lane == write_index[LANE_BITS-1:0])) begin
        stg_wr_addr[8*write_index +: 8] <= {write_buffer, b_beat};
      end
    end

    if (b_valid) begin
      stg_wr_data <= b_data;
    end

    if (alloc) begin
      cs_extent <= extent_id;
      cs_index  <= b_chunk;
      cs_entry  <= select_entry;
      cs_head   <= (b_chunk == 6'd0) ? select_entry : head_entry;
      cs_epoch  <= extent_epoch;
      cs_open   <= b_open;
    end

    if (chunk_end) begin
      desc_lane    <= write_lane;
      desc_buffer  <= write_buffer;
      desc_beats   <= {1'b0, b_beat} + 7'd1;
      desc_counter <= b_chunk;
      desc_last    <= b_last;
      desc_extent  <= extent_id;
      desc_entry   <= write_entry;
    end
  end

  // --------------------------------------------------------------------------
  // Stage D: chunk descriptors
  // --------------------------------------------------------------------------
  // The descriptor follows the last staging write by one cycle, so the lane
  // never reads a word whose write is still in its input register.
  reg [30:0] chk_fields;
  reg [4:0]  chk_entry;
  integer    desc_index;

  assign chk_tag     = {4'd0, chk_entry, chk_fields};
  assign chk_counter = chk_fields[29:24];

  always @(posedge clk) begin
    if (!rst_n) begin
      chk_valid <= {LANES{1'b0}};
    end else begin
      for (desc_index = 0; desc_index < LANES; desc_index = desc_index + 1) begin
        chk_valid[desc_index] <= desc_valid & (desc_lane == desc_index[LANE_BITS-1:0]);
      end
    end

    if (desc_valid) begin
      chk_buffer  <= desc_buffer;
      chk_beats   <= desc_beats;
      chk_root    <= desc_last & (desc_counter == 6'd0);
      chk_fields  <= {desc_last, desc_counter, desc_extent};
      chk_entry   <= desc_entry;
    end
  end

  // --------------------------------------------------------------------------
  // Busy
  // --------------------------------------------------------------------------
  // Busy is held for two cycles after the last descriptor, to cover the
  // lane's input register before its own idle falls.
  wire active = (hashing & ~next_first) | a_valid | b_valid | desc_valid
              | (|stg_wr_en) | (|chk_valid);
  reg  [1:0] busy_hold;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy_hold <= 2'd0;
      busy      <= 1'b0;
    end else begin
      busy_hold <= {busy_hold[0], active};
      busy      <= active | (|busy_hold);
    end
  end

endmodule

`default_nettype wire
