// ==========================================================================
// node_cache.v: tree-node cache, fill slots and open-update table
// ==========================================================================
`default_nettype none

module node_cache (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         block_ports,
  input  wire         cache_init,
  output reg          init_busy,

  input  wire [4:0]   cfg_depth,

  // update port
  input  wire         upd_valid,
  output reg          upd_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [127:0] upd_data,
  // verilator lint_on UNUSEDSIGNAL
  output reg          upd_ack,
  output reg  [7:0]   upd_ack_tag,
  output reg          upd_ack_refused,

  // open extents and update fan-out to the scoreboard
  output reg  [9:0]   open_valid,
  output wire [239:0] open_extent,
  output reg          mark_valid,
  output reg  [23:0]  mark_extent,

  // lookups from the scoreboard
  input  wire         lk_valid,
  output reg          lk_ready,
  input  wire [4:0]   lk_entry,
  input  wire [24:0]  lk_node,
  input  wire [4:0]   lk_level,
  input  wire [23:0]  lk_first,

  // answers to the scoreboard
  output reg          ans_valid,
  output reg  [4:0]   ans_entry,
  output reg  [1:0]   ans_status,
  output reg  [255:0] ans_hash,

  // fill engine
  output reg          fill_valid,
  input  wire         fill_ready,
  output reg  [1:0]   fill_id,
  output reg  [24:0]  fill_node,
  input  wire         rsp_valid,
  input  wire [1:0]   rsp_id,
  input  wire         rsp_error,
  input  wire [255:0] rsp_data,

  output reg          idle,

  // memory BIST
  input  wire         mbist_en,
  input  wire         mbist_we,
  input  wire         mbist_re,
  input  wire [7:0]   mbist_addr,
  input  wire         mbist_bg,
  output wire [11:0]  mbist_fail
);

  localparam [1:0] ANSWER_STORED     = 2'd0;
  localparam [1:0] ANSWER_FILL_ERROR = 2'd1;
  localparam [1:0] ANSWER_RETRY      = 2'd2;

  localparam [1:0] OPCODE_MARK       = 2'd1;
  localparam [1:0] OPCODE_CLEAR      = 2'd2;

  localparam [2:0] SLOT_FREE         = 3'd0;
  localparam [2:0] SLOT_ADDRESS      = 3'd1;
  localparam [2:0] SLOT_READ         = 3'd2;
  localparam [2:0] SLOT_INSTALL      = 3'd3;
  localparam [2:0] SLOT_ANSWER       = 3'd4;

  localparam [2:0] OP_NONE           = 3'd0;
  localparam [2:0] OP_SWEEP          = 3'd1;
  localparam [2:0] OP_INSTALL        = 3'd2;
  localparam [2:0] OP_WALK           = 3'd3;
  localparam [2:0] OP_LOOKUP         = 3'd4;
  localparam [2:0] OP_WRITE          = 3'd5;

  integer k;
  integer r;
  integer w;

  // Node (level, first extent) covers extent e when they agree above bit
  // level. Callers keep the mask of the level in a register.
  function automatic covers;
    input [23:0] extent;
    input [23:0] first;
    input [23:0] mask;
    begin
      covers = (((extent ^ first) & mask) == 24'd0);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Update records
  // --------------------------------------------------------------------------
  // Records wait in order in a two-entry queue. The head is checked against
  // the table in one cycle and acted on in the next, and the acknowledge
  // follows a fixed two cycles later, when the scoreboard has applied the
  // fan-out.
  reg        queue_valid [0:1];
  reg [1:0]  queue_opcode [0:1];
  reg [7:0]  queue_tag    [0:1];
  reg [23:0] queue_extent [0:1];

  reg [7:0]  row_valid;
  reg [23:0] row_extent [0:7];
  reg [1:0]  walk_busy;
  reg [23:0] walk_extent_0;
  reg [23:0] walk_extent_1;
  wire [47:0] walk_extents = {walk_extent_1, walk_extent_0};
  reg [24:0] walk_node   [0:1];

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_open_rows
      assign open_extent[24*g +: 24] = row_extent[g];
    end
    for (g = 0; g < 2; g = g + 1) begin : g_open_walks
      assign open_extent[192 + 24*g +: 24] = walk_extents[24*g +: 24];
    end
  endgenerate

  always @(*) begin
    open_valid = {walk_busy, row_valid};
  end

  wire       head_valid  = queue_valid[0];
  wire [1:0] head_opcode = queue_opcode[0];
  wire [23:0] head_extent = queue_extent[0];

  reg  [7:0] head_row_hits;
  reg  [7:0] row_free;
  reg  [1:0] walk_free;

  always @(*) begin
    for (k = 0; k < 8; k = k + 1) begin
      head_row_hits[k] = row_valid[k] & (row_extent[k] == head_extent);
    end
    row_free  = ~row_valid & (row_valid + 8'd1);
    walk_free = walk_busy[0] ? (walk_busy[1] ? 2'b00 : 2'b10) : 2'b01;
  end

  // head check
  // The table only changes when a record is taken, so a check made in the
  // previous cycle holds unless that cycle took the head. A walk slot that
  // frees meanwhile is seen one cycle late, which only delays a CLEAR.
  reg  [7:0] check_row_hits;
  reg  [7:0] check_row_free;
  reg        check_go;
  reg  [1:0] walk_take;
  wire       head_done;

  wire mark_head   = head_valid & (head_opcode == OPCODE_MARK);
  wire clear_head  = head_valid & (head_opcode == OPCODE_CLEAR);
  wire clear_room  = clear_head & (walk_free != 2'b00);
  wire other_room  = ~clear_head;

  // A MARK never waits for a row. With every row taken it is refused, so a
  // CLEAR queued behind it can still free one.
  always @(posedge clk) begin
    if (!rst_n) begin
      check_go <= 1'b0;
    end else begin
      check_go <= head_valid & ~head_done & (clear_room | other_room);
    end

    check_row_hits <= head_row_hits;
    check_row_free <= row_free;
    walk_take      <= walk_free;
  end

  assign head_done = check_go & ~init_busy;

  reg  [7:0] row_take;

  wire mark_refused = mark_head & (check_row_hits == 8'd0) & (check_row_free == 8'd0);

  always @(*) begin
    row_take = (mark_head & (check_row_hits == 8'd0)) ? check_row_free : 8'd0;
  end

  wire accept = upd_valid & upd_ready;

  // queue
  wire       shift_valid = head_done ? queue_valid[1] : queue_valid[0];
  wire       keep_second = ~head_done & queue_valid[1];
  wire       push_head   = accept & ~shift_valid;
  wire       push_second = accept & shift_valid;
  wire [1:0] count_next  = {1'b0, shift_valid} + {1'b0, keep_second} + {1'b0, accept};

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_valid[0] <= 1'b0;
      queue_valid[1] <= 1'b0;
      upd_ready      <= 1'b0;
    end else begin
      queue_valid[0] <= shift_valid | push_head;
      queue_valid[1] <= keep_second | push_second;
      upd_ready      <= ~block_ports & ~init_busy & (count_next != 2'd2);
    end

    // An entry that will be empty loads the port whether or not a record is
    // offered, so upd_valid reaches only the two valid flops.
    if (~shift_valid) begin
      queue_opcode[0] <= upd_data[1:0];
      queue_tag[0]    <= upd_data[15:8];
      queue_extent[0] <= upd_data[55:32];
    end else if (head_done) begin
      queue_opcode[0] <= queue_opcode[1];
      queue_tag[0]    <= queue_tag[1];
      queue_extent[0] <= queue_extent[1];
    end
    if (shift_valid & ~keep_second) begin
      queue_opcode[1] <= upd_data[1:0];
      queue_tag[1]    <= upd_data[15:8];
      queue_extent[1] <= upd_data[55:32];
    end
  end

  // table and walks
  reg        walk_step;
  reg        walk_select;
  wire [24:0] leaf_node = (25'd1 << cfg_depth) | {1'b0, head_extent};

  always @(posedge clk) begin
    if (!rst_n) begin
      row_valid  <= 8'd0;
      walk_busy  <= 2'b00;
      mark_valid <= 1'b0;
    end else begin
      mark_valid <= head_done & mark_head & ~mark_refused;

      for (k = 0; k < 8; k = k + 1) begin
        if (head_done & row_take[k]) begin
          row_valid[k] <= 1'b1;
        end else if (head_done & clear_head & check_row_hits[k]) begin
          row_valid[k] <= 1'b0;
        end
      end

      for (k = 0; k < 2; k = k + 1) begin
        if (head_done & clear_head & walk_take[k]) begin
          walk_busy[k] <= 1'b1;
        end else if (walk_step & (walk_select == k[0]) & (walk_node[k] == 25'd1)) begin
          walk_busy[k] <= 1'b0;
        end
      end
    end

    if (head_done) begin
      mark_extent <= head_extent;
    end

    for (k = 0; k < 8; k = k + 1) begin
      if (head_done & row_take[k]) begin
        row_extent[k] <= head_extent;
      end
    end

    if (head_done & clear_head & walk_take[0]) begin
      walk_extent_0 <= head_extent;
    end
    if (head_done & clear_head & walk_take[1]) begin
      walk_extent_1 <= head_extent;
    end

    for (k = 0; k < 2; k = k + 1) begin
      if (head_done & clear_head & walk_take[k]) begin
        walk_node[k]   <= leaf_node;
      end else if (walk_step & (walk_select == k[0])) begin
        walk_node[k] <= walk_node[k] >> 1;
      end
    end
  end

  // acknowledge
  // The scoreboard registers mark_valid and then matches it into its
  // entries, so the entries hold a MARK in the cycle in which upd_ack is
  // high. A shorter pipe would acknowledge ahead of the entries.
  reg [1:0] ack_stage;
  reg [1:0] ack_refused_stage;
  reg [7:0] ack_tag_stage [0:1];

  always @(posedge clk) begin
    if (!rst_n) begin
      ack_stage         <= 2'd0;
      ack_refused_stage <= 2'd0;
      upd_ack           <= 1'b0;
      upd_ack_refused   <= 1'b0;
    end else begin
      ack_stage         <= {ack_stage[0], head_done};
      ack_refused_stage <= {ack_refused_stage[0], head_done & mark_refused};
      upd_ack           <= ack_stage[1];
      upd_ack_refused   <= ack_refused_stage[1];
    end

    ack_tag_stage[0] <= queue_tag[0];
    ack_tag_stage[1] <= ack_tag_stage[0];
    upd_ack_tag      <= ack_tag_stage[1];
  end

  // --------------------------------------------------------------------------
  // Initialization sweep
  // --------------------------------------------------------------------------
  reg [7:0] sweep_set;

  always @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      sweep_set <= 8'd0;
    end else if (cache_init) begin
      init_busy <= 1'b1;
      sweep_set <= 8'd0;
    end else if (init_busy & ~mbist_en) begin
      sweep_set <= sweep_set + 8'd1;
      if (sweep_set == 8'd255) begin
        init_busy <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fill slots
  // --------------------------------------------------------------------------
  reg [2:0]   slot_state [0:3];
  reg [24:0]  slot_node  [0:3];
  reg [4:0]   slot_entry [0:3];
  reg [95:0]  slot_firsts;
  reg [95:0]  slot_masks;
  reg [3:0]   slot_poison;
  reg [3:0]   slot_error;
  reg [255:0] slot_data  [0:3];

  // Every queued record poisons the outstanding fills on its path, from its
  // acceptance on, so a fill that was outstanding then is never installed.
  reg [3:0] poison_hits;
  reg [3:0] slot_busy;
  reg [3:0] slot_open;
  reg [3:0] slot_covered;

  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      slot_busy[k]   = (slot_state[k] != SLOT_FREE);
      poison_hits[k] = slot_busy[k]
                     & ((queue_valid[0] & covers(queue_extent[0], slot_firsts[24*k +: 24], slot_masks[24*k +: 24]))
                      | (queue_valid[1] & covers(queue_extent[1], slot_firsts[24*k +: 24], slot_masks[24*k +: 24])));
      slot_open[k]   = 1'b0;
      for (r = 0; r < 8; r = r + 1) begin
        if (row_valid[r] && covers(row_extent[r], slot_firsts[24*k +: 24], slot_masks[24*k +: 24])) begin
          slot_open[k] = 1'b1;
        end
      end
      for (w = 0; w < 2; w = w + 1) begin
        if (walk_busy[w] && covers(walk_extents[24*w +: 24], slot_firsts[24*k +: 24], slot_masks[24*k +: 24])) begin
          slot_open[k] = 1'b1;
        end
      end
    end
  end

  // The table check of an install uses the table of the previous cycle. A
  // row or walk that appeared since came from a queued record, which has
  // already set the poison bit of every busy slot it covers.
  always @(posedge clk) begin
    slot_covered <= slot_open;
  end

  // --------------------------------------------------------------------------
  // Tag port arbitration
  // --------------------------------------------------------------------------
  // One operation a cycle: sweep, then fill install, then CLEAR walk, then
  // lookup. Installs come first because the read channel is never held off.
  // An install is decided in one cycle and written in the next, so the
  // poison check and the bank controls each get their own cycle.
  reg        look_valid;
  reg [4:0]  look_entry;
  reg [24:0] look_node;
  reg [23:0] look_first;
  reg [23:0] look_mask;

  reg [2:0]  op_q;
  reg [1:0]  op_slot_q;

  // install_ready is a registered copy of the SLOT_INSTALL states, so the
  // arbitration reads flops rather than decoding slot_state.
  reg [3:0]  install_ready;
  reg [1:0]  install_slot;
  reg [1:0]  address_slot;
  reg        address_found;

  always @(*) begin
    install_slot = 2'd0;
    for (k = 3; k >= 0; k = k - 1) begin
      if (install_ready[k]) begin
        install_slot = k[1:0];
      end
    end
    address_slot  = 2'd0;
    address_found = 1'b0;
    for (k = 3; k >= 0; k = k - 1) begin
      if (slot_state[k] == SLOT_ADDRESS) begin
        address_slot  = k[1:0];
        address_found = 1'b1;
      end
    end
  end

  reg [2:0]  op;
  reg        write_pending;
  reg        write_ok;
  reg [24:0] write_node;
  reg [1:0]  write_slot;

  always @(*) begin
    if (mbist_en) begin
      op = OP_NONE;
    end else if (init_busy) begin
      op = OP_SWEEP;
    end else if (write_pending) begin
      op = OP_WRITE;
    end else if (install_ready != 4'd0) begin
      op = OP_INSTALL;
    end else if (walk_busy != 2'b00) begin
      op = OP_WALK;
    end else if (look_valid) begin
      op = OP_LOOKUP;
    end else begin
      op = OP_NONE;
    end
    walk_step   = (op == OP_WALK);
    walk_select = ~walk_busy[0];
  end

  wire [24:0] install_node = slot_node[install_slot];
  wire        install_ok   = ~slot_poison[install_slot] & ~slot_error[install_slot]
                           & ~slot_covered[install_slot] & ~poison_hits[install_slot];
  wire [9:0]  walk_target  = walk_node[walk_select][9:0];

  // install write
  // The write fields load on every cycle and are used only in the cycle
  // after OP_INSTALL. A sweep that starts in the write cycle drops the
  // write, which is safe because the sweep clears that set anyway.
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= (op == OP_INSTALL);
    end

    write_ok   <= install_ok;
    write_node <= install_node;
    write_slot <= install_slot;
  end

  reg [1:0]   port_bank;
  reg [7:0]   port_set;
  reg         port_write;
  reg [15:0]  port_tag;

  always @(*) begin
    port_bank  = look_node[1:0];
    port_set   = look_node[9:2];
    port_write = 1'b0;
    port_tag   = 16'd0;
    case (op)
      OP_SWEEP: begin
        port_set   = sweep_set;
        port_write = 1'b1;
      end
      OP_WRITE: begin
        port_bank  = write_node[1:0];
        port_set   = write_node[9:2];
        port_write = write_ok;
        port_tag   = {1'b1, write_node[24:10]};
      end
      OP_WALK: begin
        port_bank  = walk_target[1:0];
        port_set   = walk_target[9:2];
        port_write = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  // The port decision is registered per macro, so every control and address
  // pin is driven by a flop placed next to its macro. Each access reaches
  // its macro one cycle after arbitration.
  wire [63:0]  tag_rdata  [0:3];
  wire [127:0] low_rdata  [0:3];
  wire [127:0] high_rdata [0:3];

  generate
    for (g = 0; g < 4; g = g + 1) begin : bank
      wire access      = (op == OP_WALK) | (op == OP_LOOKUP) | (op == OP_WRITE);
      wire selected    = (op == OP_SWEEP) | (access & (port_bank == g));
      wire tag_enable  = selected & ((op != OP_WRITE) | port_write);
      wire data_write  = (op == OP_WRITE) & port_write;
      wire data_enable = selected & ((op == OP_LOOKUP) | data_write);

      reg        tag_enable_q;
      reg        tag_write_q;
      reg [7:0]  tag_set_q;
      reg [15:0] tag_word_q;
      reg        low_enable_q;
      reg        low_write_q;
      reg [7:0]  low_set_q;
      reg        high_enable_q;
      reg        high_write_q;
      reg [7:0]  high_set_q;
      reg [3:0]  data_slot_q;
      reg [255:0] write_data;

      always @(posedge clk) begin
        if (!rst_n) begin
          tag_enable_q  <= 1'b0;
          tag_write_q   <= 1'b0;
          low_enable_q  <= 1'b0;
          low_write_q   <= 1'b0;
          high_enable_q <= 1'b0;
          high_write_q  <= 1'b0;
        end else begin
          tag_enable_q  <= tag_enable;
          tag_write_q   <= port_write;
          low_enable_q  <= data_enable;
          low_write_q   <= data_write;
          high_enable_q <= data_enable;
          high_write_q  <= data_write;
        end

        tag_set_q   <= port_set;
        tag_word_q  <= port_tag;
        low_set_q   <= port_set;
        high_set_q  <= port_set;
        for (k = 0; k < 4; k = k + 1) begin
          data_slot_q[k] <= (write_slot == k[1:0]);
        end
      end

      // write data mux
      always @(*) begin
        write_data = 256'd0;
        for (k = 0; k < 4; k = k + 1) begin
          if (data_slot_q[k]) begin
            write_data = write_data | slot_data[k];
          end
        end
      end

      sram_256x64 u_tag (
        .clk        (clk),
        .ce         (tag_enable_q),
        .we         (tag_write_q),
        .addr       (tag_set_q),
        .wdata      ({48'd0, tag_word_q}),
        .rdata      (tag_rdata[g]),
        .mbist_en   (mbist_en),
        .mbist_we   (mbist_we),
        .mbist_re   (mbist_re),
        .mbist_addr (mbist_addr),
        .mbist_bg   (mbist_bg),
        .mbist_fail (mbist_fail[g])
      );

      sram_256x128 u_data_lo (
        .clk        (clk),
        .ce         (low_enable_q),
        .we         (low_write_q),
        .addr       (low_set_q),
        .wdata      (write_data[127:0]),
        .rdata      (low_rdata[g]),
        .mbist_en   (mbist_en),
        .mbist_we   (mbist_we),
        .mbist_re   (mbist_re),
        .mbist_addr (mbist_addr),
        .mbist_bg   (mbist_bg),
        .mbist_fail (mbist_fail[4 + 2*g])
      );

      sram_256x128 u_data_hi (
        .clk        (clk),
        .ce         (high_enable_q),
        .we         (high_write_q),
        .addr       (high_set_q),
        .wdata      (write_data[255:128]),
        .rdata      (high_rdata[g]),
        .mbist_en   (mbist_en),
        .mbist_we   (mbist_we),
        .mbist_re   (mbist_re),
        .mbist_addr (mbist_addr),
        .mbist_bg   (mbist_bg),
        .mbist_fail (mbist_fail[5 + 2*g])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Lookup input register
  // --------------------------------------------------------------------------
  wire look_take  = lk_valid & lk_ready;
  wire look_grant = (op == OP_LOOKUP);
  wire look_next  = (look_valid & ~look_grant) | look_take;

  always @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
      lk_ready   <= 1'b0;
    end else begin
      look_valid <= look_next;
      lk_ready   <= ~look_next & ~init_busy & ~block_ports;
    end

    if (look_take) begin
      look_entry <= lk_entry;
      look_node  <= lk_node;
      look_first <= lk_first;
      look_mask  <= 24'hFFFFFF << lk_level;
    end
  end

  // --------------------------------------------------------------------------
  // Port stage
  // --------------------------------------------------------------------------
  // The macros are addressed in this cycle. A lookup is checked against the
  // open-update table here, in its tag read cycle.
  reg [4:0]  read_entry;
  reg [24:0] read_node;
  reg [23:0] read_first;
  reg [23:0] read_mask;
  reg        read_ok;
  reg        read_error;

  always @(posedge clk) begin
    if (!rst_n) begin
      op_q <= OP_NONE;
    end else begin
      op_q <= op;
    end

    op_slot_q <= install_slot;
    if (look_grant) begin
      read_entry <= look_entry;
      read_node  <= look_node;
      read_first <= look_first;
      read_mask  <= look_mask;
    end
    if (op == OP_INSTALL) begin
      read_ok    <= install_ok;
      read_error <= slot_error[install_slot];
    end
  end

  reg read_open;

  always @(*) begin
    read_open = 1'b0;
    for (k = 0; k < 8; k = k + 1) begin
      if (row_valid[k] && covers(row_extent[k], read_first, read_mask)) begin
        read_open = 1'b1;
      end
    end
    for (k = 0; k < 2; k = k + 1) begin
      if (walk_busy[k] && covers(walk_extents[24*k +: 24], read_first, read_mask)) begin
        read_open = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read stage
  // --------------------------------------------------------------------------
  reg [2:0]  op_q2;
  reg [1:0]  answer_slot;
  reg        answer_ok;
  reg        answer_error;
  reg [4:0]  answer_entry;
  reg [24:0] answer_node;
  reg [23:0] answer_first;
  reg [23:0] answer_mask;
  reg        answer_open;
  reg [3:0]  answer_bank;
  reg        answer_take;
  reg        answer_install;

  always @(posedge clk) begin
    if (!rst_n) begin
      op_q2 <= OP_NONE;
    end else begin
      op_q2 <= op_q;
    end

    answer_take    <= (op_q == OP_LOOKUP) | (op_q == OP_INSTALL);
    answer_install <= (op_q == OP_INSTALL);

    answer_slot  <= op_slot_q;
    answer_ok    <= read_ok;
    answer_error <= read_error;
    answer_entry <= read_entry;
    answer_node  <= read_node;
    answer_first <= read_first;
    answer_mask  <= read_mask;
    answer_open  <= read_open;
    for (k = 0; k < 4; k = k + 1) begin
      answer_bank[k] <= (read_node[1:0] == k[1:0]);
    end
  end

  // tag compare per bank
  // Every bank keeps its own copy of the node tag, loaded only by reads of
  // that bank, so the compare sits next to its macro and the copies are not
  // merged by synthesis.
  wire [3:0] bank_hit;

  generate
    for (g = 0; g < 4; g = g + 1) begin : compare
      reg [14:0] node_tag;

      always @(posedge clk) begin
        if (read_node[1:0] == g) begin
          node_tag <= read_node[24:10];
        end
      end

      assign bank_hit[g] = answer_bank[g] & tag_rdata[g][15] & (tag_rdata[g][14:0] == node_tag);
    end
  endgenerate

  wire        read_hit = (bank_hit != 4'd0);
  reg [255:0] read_hash;

  always @(*) begin
    read_hash = 256'd0;
    for (k = 0; k < 4; k = k + 1) begin
      if (answer_bank[k]) begin
        read_hash = read_hash | {high_rdata[k], low_rdata[k]};
      end
    end
  end

  // free slots
  // A miss takes its slot one cycle after the decision, so the slot that the
  // previous miss is taking does not count as free.
  reg        alloc_valid;
  reg [1:0]  free_slot;
  reg [2:0]  free_count;

  always @(*) begin
    free_slot  = 2'd0;
    free_count = 3'd0;
    for (k = 3; k >= 0; k = k - 1) begin
      if (slot_state[k] == SLOT_FREE) begin
        free_slot  = k[1:0];
        free_count = free_count + 3'd1;
      end
    end
  end

  wire free_found  = (free_count > {2'd0, alloc_valid});
  wire lookup_now  = (op_q2 == OP_LOOKUP);
  wire install_now = (op_q2 == OP_INSTALL);
  wire miss_fill   = lookup_now & ~answer_open & ~read_hit & free_found;

  // --------------------------------------------------------------------------
  // Answers
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      ans_valid <= 1'b0;
    end else begin
      ans_valid <= (lookup_now & ~miss_fill) | install_now;
    end

    if (lookup_now) begin
      ans_entry <= answer_entry;
      if (answer_open | ~read_hit) begin
        ans_status <= ANSWER_RETRY;
      end else begin
        ans_status <= ANSWER_STORED;
      end
    end else if (install_now) begin
      ans_entry <= slot_entry[answer_slot];
      if (answer_error) begin
        ans_status <= ANSWER_FILL_ERROR;
      end else if (answer_ok) begin
        ans_status <= ANSWER_STORED;
      end else begin
        ans_status <= ANSWER_RETRY;
      end
    end

    // hash select
    // The hash registers take their select and enable from flops of their
    // own rather than from the decoded op_q2, to keep their fan-out shallow.
    if (answer_take) begin
      ans_hash <= answer_install ? slot_data[answer_slot] : read_hash;
    end
  end

  // --------------------------------------------------------------------------
  // Fill allocation
  // --------------------------------------------------------------------------
  // A slot starts poisoned when a queued record covers its node, because the
  // slot becomes busy two cycles after the lookup's table check.
  reg [4:0]  alloc_entry;
  reg [24:0] alloc_node;
  reg [23:0] alloc_first;
  reg [23:0] alloc_mask;

  always @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= miss_fill;
    end

    alloc_entry <= answer_entry;
    alloc_node  <= answer_node;
    alloc_first <= answer_first;
    alloc_mask  <= answer_mask;
  end

  wire alloc_poison = (queue_valid[0] & covers(queue_extent[0], alloc_first, alloc_mask))
                    | (queue_valid[1] & covers(queue_extent[1], alloc_first, alloc_mask));

  // --------------------------------------------------------------------------
  // Fill slot state
  // --------------------------------------------------------------------------
  wire fill_take = fill_valid & fill_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (k = 0; k < 4; k = k + 1) begin
        slot_state[k] <= SLOT_FREE;
      end
      install_ready <= 4'd0;
      slot_poison   <= 4'd0;
      fill_valid  <= 1'b0;
    end else begin
      for (k = 0; k < 4; k = k + 1) begin
        if (alloc_valid & (free_slot == k[1:0])) begin
          slot_state[k]    <= SLOT_ADDRESS;
          install_ready[k] <= 1'b0;
          slot_poison[k]   <= alloc_poison;
        end else begin
          if (poison_hits[k]) begin
            slot_poison[k] <= 1'b1;
          end
          if (fill_take & (fill_id == k[1:0])) begin
            slot_state[k]    <= SLOT_READ;
            install_ready[k] <= 1'b0;
          end else if (rsp_valid & (rsp_id == k[1:0]) & (slot_state[k] == SLOT_READ)) begin
            slot_state[k]    <= SLOT_INSTALL;
            install_ready[k] <= 1'b1;
          end else if ((op == OP_INSTALL) & (install_slot == k[1:0])) begin
            slot_state[k]    <= SLOT_ANSWER;
            install_ready[k] <= 1'b0;
          end else if (install_now & (answer_slot == k[1:0])) begin
            slot_state[k]    <= SLOT_FREE;
            install_ready[k] <= 1'b0;
          end
        end
      end

      if (fill_take) begin
        fill_valid <= 1'b0;
      end else if (~fill_valid & address_found & ~block_ports) begin
        fill_valid <= 1'b1;
      end
    end

    if (~fill_valid & address_found) begin
      fill_id   <= address_slot;
      fill_node <= slot_node[address_slot];
    end

    for (k = 0; k < 4; k = k + 1) begin
      if (alloc_valid & (free_slot == k[1:0])) begin
        slot_node[k]  <= alloc_node;
        slot_entry[k] <= alloc_entry;
        slot_firsts[24*k +: 24] <= alloc_first;
        slot_masks[24*k +: 24]  <= alloc_mask;
      end
      if (rsp_valid & (rsp_id == k[1:0])) begin
        slot_error[k] <= rsp_error;
        slot_data[k]  <= rsp_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= ~init_busy & ~look_valid & (op_q == OP_NONE) & (op_q2 == OP_NONE) & ~alloc_valid & ~ans_valid
            & (slot_busy == 4'd0) & ~queue_valid[0] & ~queue_valid[1] & (walk_busy == 2'b00)
            & (ack_stage == 2'd0) & ~upd_ack;
    end
  end

endmodule

`default_nettype wire
