// ==========================================================================
// hash_lane.v: BLAKE3 hash lane with two interleaved chunk slots
// ==========================================================================
`default_nettype none

module hash_lane (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_en,

    input  wire [255:0] cfg_key,

    // staging writes
    input  wire         stg_wr_en,
    input  wire [7:0]   stg_wr_addr,
    input  wire [127:0] stg_wr_data,

    // chunk descriptors
    input  wire         chk_valid,
    input  wire [1:0]   chk_buffer,
    input  wire [6:0]   chk_beats,
    input  wire [5:0]   chk_counter,
    input  wire         chk_root,
    input  wire [39:0]  chk_tag,

    output reg          buf_free_valid,
    output reg  [1:0]   buf_free_buffer,

    // parent jobs
    input  wire         job_valid,
    output reg          job_ready,
    input  wire [511:0] job_block,
    input  wire [7:0]   job_flags,
    input  wire [39:0]  job_tag,

    // results
    output reg          res_valid,
    input  wire         res_ready,
    output reg  [255:0] res_hash,
    output reg  [39:0]  res_tag,

    output reg          idle,

    // memory BIST
    input  wire         mbist_en,
    input  wire         mbist_we,
    input  wire         mbist_re,
    input  wire [7:0]   mbist_addr,
    input  wire         mbist_bg,
    output wire [1:0]   mbist_fail
);

    // --------------------------------------------------------------------------
    // Constants
    // --------------------------------------------------------------------------
    localparam [31:0] IV0 = 32'h6A09E667;
    localparam [31:0] IV1 = 32'hBB67AE85;
    localparam [31:0] IV2 = 32'h3C6EF372;
    localparam [31:0] IV3 = 32'hA54FF53A;

    localparam [7:0]  FLAG_CHUNK_START = 8'h01;
    localparam [7:0]  FLAG_CHUNK_END   = 8'h02;
    localparam [7:0]  FLAG_ROOT        = 8'h08;
    localparam [7:0]  FLAG_KEYED_HASH  = 8'h10;

    localparam [1:0]  RESULT_DEPTH     = 2'd3;

    // --------------------------------------------------------------------------
    // Staging write input register
    // --------------------------------------------------------------------------
    reg          stage_write;
    reg  [7:0]   stage_write_addr;
    reg  [127:0] stage_write_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_write <= 1'b0;
        end else begin
            stage_write <= stg_wr_en;
        end
    end

    always @(posedge clk) begin
        stage_write_addr <= stg_wr_addr;
        stage_write_data <= stg_wr_data;
    end

    // --------------------------------------------------------------------------
    // Slot status (from the slot instances below)
    // --------------------------------------------------------------------------
    wire [1:0]   slot_busy;
    wire [1:0]   slot_idle;
    wire [3:0]   slot_count;
    wire [3:0]   slot_tail;

    wire [1:0]   count0 = slot_count[1:0];
    wire [1:0]   count1 = slot_count[3:2];

    // --------------------------------------------------------------------------
    // Chunk descriptors
    // --------------------------------------------------------------------------
    // Descriptors are kept by buffer number, and a small list holds the
    // buffers in arrival order.
    wire [27:0]  desc_beats;
    wire [23:0]  desc_counter;
    wire [3:0]   desc_root;
    wire [159:0] desc_tag;

    reg  [7:0]   order_buffer;
    reg  [1:0]   order_head;
    reg  [1:0]   order_tail;
    reg  [2:0]   order_count;

    wire         order_ready = (order_count != 3'd0);
    wire [1:0]   order_next  = order_buffer[2*order_head +: 2];

    genvar buffer;
    generate
        for (buffer = 0; buffer < 4; buffer = buffer + 1) begin : g_desc
            localparam [1:0] BUFFER = buffer;

            wire desc_clock;

            clock_gate u_desc_gate (
                .clk         (clk),
                .enable      (chk_valid & (chk_buffer == BUFFER)),
                .test_enable (test_en),
                .gclk        (desc_clock)
            );

            reg  [6:0]  beats;
            reg  [5:0]  counter;
            reg         root;
            reg  [39:0] tag;

            always @(posedge desc_clock) begin
                beats   <= chk_beats;
                counter <= chk_counter;
                root    <= chk_root;
                tag     <= chk_tag;
            end

            assign desc_beats[7*buffer +: 7]   = beats;
            assign desc_counter[6*buffer +: 6] = counter;
            assign desc_root[buffer]           = root;
            assign desc_tag[40*buffer +: 40]   = tag;
        end
    endgenerate

    // --------------------------------------------------------------------------
    // Chunk assignment
    // --------------------------------------------------------------------------
    reg  [1:0]   read_active;
    reg  [3:0]   read_buffer;
    reg  [7:0]   read_block;
    reg  [7:0]   read_final;

    wire [6:0]   order_beats      = desc_beats[7*order_next +: 7];
    wire [6:0]   order_last_beat  = order_beats - 7'd1;

    wire [1:0]   assign_open;

    wire         assign_valid = order_ready & (|assign_open);
    wire         assign_slot  = assign_open[1] &
                                (~assign_open[0] |
                                 (count1 < count0) |
                                 ((count1 == count0) & ~slot_busy[1] & slot_busy[0]));

    integer order_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            order_buffer <= 8'd0;
            order_head   <= 2'd0;
            order_tail   <= 2'd0;
            order_count  <= 3'd0;
        end else begin
            for (order_index = 0; order_index < 4; order_index = order_index + 1) begin
                if (chk_valid && (order_tail == order_index[1:0])) begin
                    order_buffer[2*order_index +: 2] <= chk_buffer;
                end
            end
            if (chk_valid) begin
                order_tail <= order_tail + 2'd1;
            end
            if (assign_valid) begin
                order_head <= order_head + 2'd1;
            end
            order_count <= order_count + {2'd0, chk_valid} - {2'd0, assign_valid};
        end
    end

    // --------------------------------------------------------------------------
    // Staging read engine
    // --------------------------------------------------------------------------
    reg          read_busy;
    reg          read_slot;
    reg  [1:0]   read_entry;
    reg  [1:0]   read_word;
    reg  [1:0]   read_buffer_now;
    reg  [3:0]   read_block_now;
    reg  [6:0]   read_beats_now;
    reg          read_last_now;
    reg          read_turn;

    reg          job_slot;

    // pick a slot with a chunk and a free queue entry
    wire [1:0]   read_eligible;
    assign read_eligible[0] = read_active[0] & (count0 != 2'd3) & ~(job_ready & ~job_slot);
    assign read_eligible[1] = read_active[1] & (count1 != 2'd3) & ~(job_ready &  job_slot);

    wire         read_pick  = read_eligible[1] &
                              (~read_eligible[0] |
                               (count1 < count0) |
                               ((count1 == count0) & read_turn));
    wire         read_start = ~read_busy & (|read_eligible);

    // block description of each slot's next block
    wire [1:0]   block_buffer    [0:1];
    wire [3:0]   block_number    [0:1];
    wire [6:0]   chunk_beats     [0:1];
    wire [5:0]   block_counter   [0:1];
    wire [39:0]  block_tag       [0:1];
    wire         block_first     [0:1];
    wire         block_last      [0:1];
    wire [2:0]   block_beats     [0:1];
    wire [7:0]   block_flags     [0:1];

    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : g_block
            wire [1:0] tail_beats = chunk_beats[side][1:0];

            assign block_buffer[side]  = read_buffer[2*side +: 2];
            assign block_number[side]  = read_block[4*side +: 4];
            assign chunk_beats[side]   = desc_beats[7*block_buffer[side] +: 7];
            assign block_counter[side] = desc_counter[6*block_buffer[side] +: 6];
            assign block_tag[side]     = desc_tag[40*block_buffer[side] +: 40];
            assign block_first[side]   = (block_number[side] == 4'd0);
            assign block_last[side]    = (block_number[side] == read_final[4*side +: 4]);
            assign block_beats[side]   = (block_last[side] && tail_beats != 2'd0) ? {1'b0, tail_beats} : 3'd4;
            assign block_flags[side]   = FLAG_KEYED_HASH |
                                         (block_first[side] ? FLAG_CHUNK_START : 8'h00) |
                                         (block_last[side] ? FLAG_CHUNK_END : 8'h00) |
                                         ((block_last[side] & desc_root[block_buffer[side]]) ? FLAG_ROOT : 8'h00);
        end
    endgenerate

    wire [1:0]   pick_buffer  = block_buffer[read_pick];
    wire [3:0]   pick_block   = block_number[read_pick];
    wire [6:0]   pick_beats   = chunk_beats[read_pick];
    wire         pick_last    = block_last[read_pick];

    // beats past the end of the chunk are filled with zeros without a read
    wire         read_real  = ({1'b0, read_block_now, read_word} < read_beats_now);
    wire         read_step  = read_busy & (~read_real | ~stage_write);
    wire         read_issue = read_busy & read_real & ~stage_write;

    integer slot;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_active     <= 2'b00;
            read_buffer     <= 4'd0;
            read_block      <= 8'd0;
            read_final      <= 8'd0;
            read_busy       <= 1'b0;
            read_turn       <= 1'b0;
            read_slot       <= 1'b0;
            read_entry      <= 2'd0;
            read_word       <= 2'd0;
            read_buffer_now <= 2'd0;
            read_block_now  <= 4'd0;
            read_beats_now  <= 7'd0;
            read_last_now   <= 1'b0;
            buf_free_valid  <= 1'b0;
            buf_free_buffer <= 2'd0;
        end else begin
            // chunk assignment and block numbers
            for (slot = 0; slot < 2; slot = slot + 1) begin
                if (assign_valid && assign_slot == slot[0]) begin
                    read_active[slot]        <= 1'b1;
                    read_buffer[2*slot +: 2] <= order_next;
                    read_block[4*slot +: 4]  <= 4'd0;
                    read_final[4*slot +: 4]  <= order_last_beat[5:2];
                end else if (read_start && read_pick == slot[0]) begin
                    read_block[4*slot +: 4]  <= pick_block + 4'd1;
                    if (pick_last) begin
                        read_active[slot] <= 1'b0;
                    end
                end
            end

            // block reads
            if (read_start) begin
                read_busy       <= 1'b1;
                read_turn       <= ~read_pick;
                read_slot       <= read_pick;
                read_entry      <= slot_tail[2*read_pick +: 2];
                read_word       <= 2'd0;
                read_buffer_now <= pick_buffer;
                read_block_now  <= pick_block;
                read_beats_now  <= pick_beats;
                read_last_now   <= pick_last;
            end else if (read_step) begin
                read_word <= read_word + 2'd1;
                if (read_word == 2'd3) begin
                    read_busy <= 1'b0;
                end
            end

            buf_free_valid  <= read_step & (read_word == 2'd3) & read_last_now;
            buf_free_buffer <= read_buffer_now;
        end
    end

    // --------------------------------------------------------------------------
    // Staging macros
    // --------------------------------------------------------------------------
    wire         stage_enable  = stage_write | read_issue;
    wire [7:0]   stage_address = stage_write ? stage_write_addr
                                             : {read_buffer_now, read_block_now, read_word};
    wire [127:0] stage_read_data;

    sram_256x64 u_stage_lo (
        .clk        (clk),
        .ce         (stage_enable),
        .we         (stage_write),
        .addr       (stage_address),
        .wdata      (stage_write_data[63:0]),
        .rdata      (stage_read_data[63:0]),
        .mbist_en   (mbist_en),
        .mbist_we   (mbist_we),
        .mbist_re   (mbist_re),
        .mbist_addr (mbist_addr),
        .mbist_bg   (mbist_bg),
        .mbist_fail (mbist_fail[0])
    );

    sram_256x64 u_stage_hi (
        .clk        (clk),
        .ce         (stage_enable),
        .we         (stage_write),
        .addr       (stage_address),
        .wdata      (stage_write_data[127:64]),
        .rdata      (stage_read_data[127:64]),
        .mbist_en   (mbist_en),
        .mbist_we   (mbist_we),
        .mbist_re   (mbist_re),
        .mbist_addr (mbist_addr),
        .mbist_bg   (mbist_bg),
        .mbist_fail (mbist_fail[1])
    );

    // --------------------------------------------------------------------------
    // Read data capture
    // --------------------------------------------------------------------------
    reg          capture_valid;
    reg          capture_zero;
    reg          capture_slot;
    reg  [1:0]   capture_entry;
    reg  [1:0]   capture_word;
    reg          capture_done;

    always @(posedge clk) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
            capture_zero  <= 1'b0;
            capture_slot  <= 1'b0;
            capture_entry <= 2'd0;
            capture_word  <= 2'd0;
            capture_done  <= 1'b0;
        end else begin
            capture_valid <= read_step;
            capture_zero  <= ~read_real;
            capture_slot  <= read_slot;
            capture_entry <= read_entry;
            capture_word  <= read_word;
            capture_done  <= (read_word == 2'd3);
        end
    end

    wire [127:0] capture_data = capture_zero ? 128'd0 : stage_read_data;

    // --------------------------------------------------------------------------
    // Parent job intake
    // --------------------------------------------------------------------------
    // A slot takes parent jobs into its free queue entries once its chunk is
    // read out to the end. The scoreboard keeps job_tag[39] high while a job
    // waits in its register. A waiting chunk merge holds the next chunk off
    // every such slot until some lane takes the merge, because the merge
    // table returns no credits while its job waits. A tree job gets the same
    // only after TREE_PATIENCE cycles, since putting it ahead of chunks
    // delays the leaves of short extents, but it must not keep a merge
    // queued behind it for long.
    //
    // The offered slot's free tail entry takes job_block in every offered
    // cycle, so job_valid only sets the entry valid and does not fan out to
    // the data. A slot with a staging read in flight is never offered,
    // because the read's capture shares the entry write port.
    //
    // The scoreboard registers job_valid from job_ready, so job_ready must
    // stay asserted while a slot waits. Only the slot that takes a job in
    // this cycle is dropped, because its queue count rises a cycle later.
    localparam [4:0] TREE_PATIENCE = 5'd16;

    reg          job_waiting;
    reg          job_merge;
    reg  [4:0]   job_age;

    wire         job_urgent = job_waiting & (job_merge | (job_age == TREE_PATIENCE));
    wire         job_take   = job_valid & job_ready;
    wire [1:0]   slot_room;
    wire [1:0]   job_eligible;

    assign slot_room[0] = ~read_active[0] & (count0 != 2'd3) & ~(read_busy & ~read_slot);
    assign slot_room[1] = ~read_active[1] & (count1 != 2'd3) & ~(read_busy &  read_slot);

    assign job_eligible[0] = slot_room[0] & (~order_ready | job_urgent) & ~(job_take & ~job_slot);
    assign job_eligible[1] = slot_room[1] & (~order_ready | job_urgent) & ~(job_take &  job_slot);

    assign assign_open[0]  = slot_room[0] & ~job_urgent & ~(job_ready & ~job_slot);
    assign assign_open[1]  = slot_room[1] & ~job_urgent & ~(job_ready &  job_slot);

    wire         job_pick = job_eligible[1] &
                            (~job_eligible[0] |
                             (count1 < count0) |
                             ((count1 == count0) & slot_busy[0] & ~slot_busy[1]));

    always @(posedge clk) begin
        if (!rst_n) begin
            job_ready   <= 1'b0;
            job_slot    <= 1'b0;
            job_waiting <= 1'b0;
            job_merge   <= 1'b0;
            job_age     <= 5'd0;
        end else begin
            job_ready   <= |job_eligible;
            job_slot    <= job_pick;
            job_waiting <= job_tag[39];
            job_merge   <= job_tag[38];
            if (~job_waiting) begin
                job_age <= 5'd0;
            end else if (job_age != TREE_PATIENCE) begin
                job_age <= job_age + 5'd1;
            end
        end
    end

    // --------------------------------------------------------------------------
    // Chunk slots
    // --------------------------------------------------------------------------
    reg          first_slot;
    reg  [1:0]   result_used;

    wire         credit_ok = (result_used != RESULT_DEPTH);

    wire [255:0] state_hash;

    wire [1023:0] slot_message;
    wire [1:0]   slot_next_column;
    wire [1:0]   slot_next_diagonal;
    wire [1:0]   slot_next_chain;
    wire [1:0]   slot_next_load;
    wire [33:0]  slot_next_params;
    wire [1:0]   slot_result_reserve;
    wire [1:0]   slot_result_push;
    wire [79:0]  slot_result_tag;

    genvar index;
    generate
        for (index = 0; index < 2; index = index + 1) begin : g_slot
            wire        job_offer     = job_ready & (job_slot == index);
            wire        job_write     = job_valid & job_offer;
            wire        read_alloc    = read_start & (read_pick == index);
            wire        capture_write = capture_valid & (capture_slot == index);

            lane_slot u_slot (
                .clk            (clk),
                .rst_n          (rst_n),
                .test_en        (test_en),
                .second_half    (first_slot != index),
                .credit_ok      (credit_ok),
                .cfg_key        (cfg_key),
                .state_hash     (state_hash),
                .alloc_valid    (read_alloc | job_write),
                .alloc_flags    (job_offer ? job_flags : block_flags[index]),
                .alloc_beats    (job_offer ? 3'd4      : block_beats[index]),
                .alloc_counter  (job_offer ? 6'd0      : block_counter[index]),
                .alloc_fresh    (job_offer | block_first[index]),
                .alloc_result   (job_offer | block_last[index]),
                .alloc_tag      (job_offer ? job_tag   : block_tag[index]),
                .tail_entry     (slot_tail[2*index +: 2]),
                .queue_count    (slot_count[2*index +: 2]),
                .write_enable   (job_offer ? 4'b1111 : (capture_write ? (4'b0001 << capture_word) : 4'b0000)),
                .write_entry    (job_offer ? slot_tail[2*index +: 2] : capture_entry),
                .write_data     (job_offer ? job_block : {4{capture_data}}),
                .write_done     (job_write | (capture_write & capture_done)),
                .message        (slot_message[512*index +: 512]),
                .next_column    (slot_next_column[index]),
                .next_diagonal  (slot_next_diagonal[index]),
                .next_chain     (slot_next_chain[index]),
                .next_load      (slot_next_load[index]),
                .next_params    (slot_next_params[17*index +: 17]),
                .result_reserve (slot_result_reserve[index]),
                .result_push    (slot_result_push[index]),
                .result_tag     (slot_result_tag[40*index +: 40]),
                .loop_busy      (slot_busy[index]),
                .slot_idle      (slot_idle[index])
            );
        end
    endgenerate

    // --------------------------------------------------------------------------
    // Round loop control
    // --------------------------------------------------------------------------
    // Every select is registered in the cycle before the first-stage visit
    // that uses it. first_slot names the slot whose state is in state_first.
    reg          select_column;
    reg          select_diagonal;
    reg          select_chain;
    reg  [1:0]   select_load;
    reg          select_start;
    reg  [16:0]  start_params;
    reg  [3:0]   first_words;

    wire [1:0]   slot_start = slot_next_chain | slot_next_load;

    always @(posedge clk) begin
        if (!rst_n) begin
            first_slot      <= 1'b0;
            select_column   <= 1'b0;
            select_diagonal <= 1'b0;
            select_chain    <= 1'b0;
            select_load     <= 2'b00;
            select_start    <= 1'b0;
            start_params    <= 17'd0;
            first_words     <= 4'b0000;
        end else begin
            first_slot      <= ~first_slot;
            select_column   <= |slot_next_column;
            select_diagonal <= |slot_next_diagonal;
            select_chain    <= |slot_next_chain;
            select_load     <= slot_next_load;
            select_start    <= |slot_start;
            start_params    <= slot_next_params[16:0] | slot_next_params[33:17];
            first_words     <= {slot_next_diagonal[1], slot_start[1] | slot_next_column[1],
                                slot_next_diagonal[0], slot_start[0] | slot_next_column[0]};
        end
    end

    // --------------------------------------------------------------------------
    // Round loop
    // --------------------------------------------------------------------------
    reg  [511:0] state_first;
    reg  [511:0] state_second;

    // The state is kept in the order of the layer that produced it, so the
    // first stage turns rows b, c and d back to columns or on to diagonals.
    wire [511:0] state_column;
    wire [511:0] state_diagonal;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_word
            assign state_column[32*k       +: 32]   = state_first[32*k               +: 32];
            assign state_column[128 + 32*k +: 32]   = state_first[128 + 32*((k+3)%4) +: 32];
            assign state_column[256 + 32*k +: 32]   = state_first[256 + 32*((k+2)%4) +: 32];
            assign state_column[384 + 32*k +: 32]   = state_first[384 + 32*((k+1)%4) +: 32];

            assign state_diagonal[32*k       +: 32] = state_first[32*k               +: 32];
            assign state_diagonal[128 + 32*k +: 32] = state_first[128 + 32*((k+1)%4) +: 32];
            assign state_diagonal[256 + 32*k +: 32] = state_first[256 + 32*((k+2)%4) +: 32];
            assign state_diagonal[384 + 32*k +: 32] = state_first[384 + 32*((k+3)%4) +: 32];

            // output words of a finished block (last layer diagonal)
            assign state_hash[32*k       +: 32] = state_first[32*k               +: 32] ^
                                                  state_first[256 + 32*((k+2)%4) +: 32];
            assign state_hash[128 + 32*k +: 32] = state_first[128 + 32*((k+3)%4) +: 32] ^
                                                  state_first[384 + 32*((k+1)%4) +: 32];
        end
    endgenerate

    // starting state
    wire [255:0] start_value = ({256{select_chain}}   & state_hash) |
                               ({256{select_load[0]}} & slot_message[511:256]) |
                               ({256{select_load[1]}} & slot_message[1023:768]);

    wire [255:0] start_rows  = {{24'd0, start_params[16:9]},
                                {25'd0, start_params[8:6], 4'b0000},
                                32'd0,
                                {26'd0, start_params[5:0]},
                                IV3 & {32{select_start}},
                                IV2 & {32{select_start}},
                                IV1 & {32{select_start}},
                                IV0 & {32{select_start}}};

    wire [511:0] round_first_in = ({512{select_column}}   & state_column) |
                                  ({512{select_diagonal}} & state_diagonal) |
                                  {start_rows, start_value};

    // message words
    function automatic [127:0] even_words;
        input [255:0] half;
        begin
            even_words = {half[32*6 +: 32], half[32*4 +: 32], half[32*2 +: 32], half[32*0 +: 32]};
        end
    endfunction

    function automatic [127:0] odd_words;
        input [255:0] half;
        begin
            odd_words = {half[32*7 +: 32], half[32*5 +: 32], half[32*3 +: 32], half[32*1 +: 32]};
        end
    endfunction

    wire [127:0] first_message  = ({128{first_words[0]}}  & even_words(slot_message[255:0])) |
                                  ({128{first_words[1]}}  & even_words(slot_message[511:256])) |
                                  ({128{first_words[2]}}  & even_words(slot_message[767:512])) |
                                  ({128{first_words[3]}}  & even_words(slot_message[1023:768]));

    // The second half-step takes its words from a register loaded during the
    // first, to keep the word selection out of the second stage.
    reg  [127:0] second_message;

    always @(posedge clk) begin
        second_message <= ({128{first_words[0]}} & odd_words(slot_message[255:0])) |
                          ({128{first_words[1]}} & odd_words(slot_message[511:256])) |
                          ({128{first_words[2]}} & odd_words(slot_message[767:512])) |
                          ({128{first_words[3]}} & odd_words(slot_message[1023:768]));
    end

    wire [511:0] round_first_out;
    wire [511:0] round_second_out;

    blake3_round #(.SECOND_HALF(0)) u_round_first (
        .state_in  (round_first_in),
        .message   (first_message),
        .state_out (round_first_out)
    );

    blake3_round #(.SECOND_HALF(1)) u_round_second (
        .state_in  (state_second),
        .message   (second_message),
        .state_out (round_second_out)
    );

    always @(posedge clk) begin
        state_second <= round_first_out;
        state_first  <= round_second_out;
    end

    // --------------------------------------------------------------------------
    // Result queue
    // --------------------------------------------------------------------------
    // A block that ends in a result starts only when an entry is reserved for
    // it, so a push never meets a full queue and the loop never stops. The
    // output register and the spare hold two results, yet RESULT_DEPTH lets
    // a third block start against them. Its push comes 28 cycles later, and
    // the scoreboard's intake, which never stalls, takes a waiting result
    // within 2 * LANES + 1 cycles (nine with four lanes), so an entry is free
    // by then. At a depth of two, such a block waited about four cycles
    // whenever both slots ran parents or chunk ends.
    reg          result_push;
    reg  [39:0]  result_push_tag;
    reg          spare_valid;
    reg  [255:0] spare_hash;
    reg  [39:0]  spare_tag;

    wire         result_pop = res_valid & res_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            result_push <= 1'b0;
            result_used <= 2'd0;
            res_valid   <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            result_push <= |slot_result_push;
            result_used <= result_used + {1'b0, |slot_result_reserve} - {1'b0, result_pop};

            if (!res_valid || result_pop) begin
                res_valid   <= spare_valid | result_push;
                spare_valid <= spare_valid & result_push;
            end else if (result_push) begin
                spare_valid <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        result_push_tag <= slot_result_push[1] ? slot_result_tag[79:40] : slot_result_tag[39:0];
    end

    // The spare entry takes every push and counts only when the output
    // register is held.
    wire output_clock;
    wire spare_clock;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (~res_valid | result_pop),
        .test_enable (test_en),
        .gclk        (output_clock)
    );

    clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (result_push),
        .test_enable (test_en),
        .gclk        (spare_clock)
    );

    always @(posedge output_clock) begin
        if (spare_valid) begin
            res_hash <= spare_hash;
            res_tag  <= spare_tag;
        end else begin
            res_hash <= state_hash;
            res_tag  <= result_push_tag;
        end
    end

    always @(posedge spare_clock) begin
        spare_hash <= state_hash;
        spare_tag  <= result_push_tag;
    end

    // --------------------------------------------------------------------------
    // Idle
    // --------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            idle <= 1'b1;
        end else begin
            idle <= ~order_ready & ~(|read_active) & ~read_busy & ~capture_valid &
                    (&slot_idle) & ~result_push & ~res_valid & ~spare_valid &
                    ~chk_valid & ~job_take;
        end
    end

endmodule

`default_nettype wire
