// ==========================================================================
// lane_slot.v: hash lane chunk slot with block queue and sequencing
// ==========================================================================
`default_nettype none

module lane_slot (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_en,
    input  wire         second_half,
    input  wire         credit_ok,
    input  wire [255:0] cfg_key,
    input  wire [255:0] state_hash,

    // queue entry allocation
    input  wire         alloc_valid,
    input  wire [7:0]   alloc_flags,
    input  wire [2:0]   alloc_beats,
    input  wire [5:0]   alloc_counter,
    input  wire         alloc_fresh,
    input  wire         alloc_result,
    input  wire [39:0]  alloc_tag,
    output wire [1:0]   tail_entry,
    output wire [1:0]   queue_count,

    // queue entry data
    input  wire [3:0]   write_enable,
    input  wire [1:0]   write_entry,
    input  wire [511:0] write_data,
    input  wire         write_done,

    // message words of the block in the loop
    output wire [511:0] message,

    // first-stage controls for the next cycle
    output wire         next_column,
    output wire         next_diagonal,
    output wire         next_chain,
    output wire         next_load,
    output wire [16:0]  next_params,

    // results
    output wire         result_reserve,
    output wire         result_push,
    output wire [39:0]  result_tag,

    output wire         loop_busy,
    output wire         slot_idle
);

    // --------------------------------------------------------------------------
    // Block queue
    // --------------------------------------------------------------------------
    wire [1535:0] entry_data;
    wire [23:0]   entry_flags;
    wire [8:0]    entry_beats;
    wire [17:0]   entry_counter;
    wire [2:0]    entry_fresh;
    wire [2:0]    entry_result;
    wire [119:0]  entry_tag;
    reg  [2:0]    entry_ready;

    reg  [1:0]    head;
    reg  [1:0]    tail;
    reg  [1:0]    count;

    // head entry (head never reaches 3)
    reg  [511:0]  head_data;
    reg  [7:0]    head_flags;
    reg  [2:0]    head_beats;
    reg  [5:0]    head_counter;
    reg  [39:0]   head_tag;
    reg           head_ready;
    reg           head_fresh;
    reg           head_result;

    always @(*) begin
        case (head)
            2'd1: begin
                head_data    = entry_data[1023:512];
                head_flags   = entry_flags[15:8];
                head_beats   = entry_beats[5:3];
                head_counter = entry_counter[11:6];
                head_tag     = entry_tag[79:40];
                head_ready   = entry_ready[1];
                head_fresh   = entry_fresh[1];
                head_result  = entry_result[1];
            end
            2'd2: begin
                head_data    = entry_data[1535:1024];
                head_flags   = entry_flags[23:16];
                head_beats   = entry_beats[8:6];
                head_counter = entry_counter[17:12];
                head_tag     = entry_tag[119:80];
                head_ready   = entry_ready[2];
                head_fresh   = entry_fresh[2];
                head_result  = entry_result[2];
            end
            default: begin
                head_data    = entry_data[511:0];
                head_flags   = entry_flags[7:0];
                head_beats   = entry_beats[2:0];
                head_counter = entry_counter[5:0];
                head_tag     = entry_tag[39:0];
                head_ready   = entry_ready[0];
                head_fresh   = entry_fresh[0];
                head_result  = entry_result[0];
            end
        endcase
    end

    assign tail_entry  = tail;
    assign queue_count = count;

    // --------------------------------------------------------------------------
    // Block in the loop
    // --------------------------------------------------------------------------
    reg           busy;
    reg  [3:0]    layer;
    reg           block_result;
    reg           block_chain;
    reg  [39:0]   block_tag;
    reg           save_pending;

    wire finishing = busy & (layer == 4'd13);
    wire start     = second_half & (~busy | finishing) & head_ready & (credit_ok | ~head_result);
    wire advance   = second_half & busy & ~finishing;
    wire finish    = second_half & finishing;
    wire pop       = advance & (layer == 4'd0);

    // --------------------------------------------------------------------------
    // Control registers
    // --------------------------------------------------------------------------
    integer entry;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy         <= 1'b0;
            layer        <= 4'd0;
            block_result <= 1'b0;
            block_chain  <= 1'b0;
            save_pending <= 1'b0;
            head         <= 2'd0;
            tail         <= 2'd0;
            count        <= 2'd0;
            entry_ready  <= 3'b000;
        end else begin
            // step sequence
            if (start) begin
                busy         <= 1'b1;
                layer        <= 4'd0;
                block_result <= head_result;
                block_chain  <= ~head_result;
            end else if (finish) begin
                busy <= 1'b0;
            end else if (advance) begin
                layer <= layer + 4'd1;
            end

            // The chaining value is parked in the message register when the
            // next block of the chunk is not queued in time.
            save_pending <= finish & ~start & block_chain;

            // queue pointers
            if (alloc_valid) begin
                tail <= (tail == 2'd2) ? 2'd0 : tail + 2'd1;
            end

            if (pop) begin
                head <= (head == 2'd2) ? 2'd0 : head + 2'd1;
            end

            count <= count + {1'b0, alloc_valid} - {1'b0, pop};

            for (entry = 0; entry < 3; entry = entry + 1) begin
                if (pop && head == entry[1:0]) begin
                    entry_ready[entry] <= 1'b0;
                end else if (write_done && write_entry == entry[1:0]) begin
                    entry_ready[entry] <= 1'b1;
                end
            end
        end
    end

    // --------------------------------------------------------------------------
    // Queue data
    // --------------------------------------------------------------------------
    // Each 128-bit word and each entry description has its own clock gate,
    // because they load a few times per block.
    genvar position;
    genvar word;
    generate
        for (position = 0; position < 3; position = position + 1) begin : g_entry
            localparam [1:0] ENTRY = position;

            wire description_enable = (count != 2'd3) & (tail == ENTRY);
            wire description_clock;

            clock_gate u_description_gate (
                .clk         (clk),
                .enable      (description_enable),
                .test_enable (test_en),
                .gclk        (description_clock)
            );

            reg         fresh;
            reg         result;
            reg  [7:0]  flags;
            reg  [2:0]  beats;
            reg  [5:0]  counter;
            reg  [39:0] tag;

            // The free tail entry takes the description of the next block in
            // every cycle, so the allocation decision does not fan out to it.
            always @(posedge description_clock) begin
                fresh   <= alloc_fresh;
                result  <= alloc_result;
                flags   <= alloc_flags;
                beats   <= alloc_beats;
                counter <= alloc_counter;
                tag     <= alloc_tag;
            end

            assign entry_fresh[position]          = fresh;
            assign entry_result[position]         = result;
            assign entry_flags[8*position +: 8]   = flags;
            assign entry_beats[3*position +: 3]   = beats;
            assign entry_counter[6*position +: 6] = counter;
            assign entry_tag[40*position +: 40]   = tag;

            for (word = 0; word < 4; word = word + 1) begin : g_word
                wire word_enable = write_enable[word] & (write_entry == ENTRY);
                wire word_clock;

                clock_gate u_word_gate (
                    .clk         (clk),
                    .enable      (word_enable),
                    .test_enable (test_en),
                    .gclk        (word_clock)
                );

                reg [127:0] value;

                always @(posedge word_clock) begin
                    value <= write_data[128*word +: 128];
                end

                assign entry_data[512*position + 128*word +: 128] = value;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (start) begin
            block_tag <= head_tag;
        end
    end

    // --------------------------------------------------------------------------
    // Message register
    // --------------------------------------------------------------------------
    // BLAKE3 message permutation, applied after every diagonal layer
    function automatic [511:0] permute;
        input [511:0] m;
        begin
            permute = {m[32*8  +: 32], m[32*15 +: 32], m[32*14 +: 32], m[32*9  +: 32],
                       m[32*5  +: 32], m[32*12 +: 32], m[32*11 +: 32], m[32*1  +: 32],
                       m[32*13 +: 32], m[32*4  +: 32], m[32*0  +: 32], m[32*7  +: 32],
                       m[32*10 +: 32], m[32*3  +: 32], m[32*6  +: 32], m[32*2  +: 32]};
        end
    endfunction

    // The high half is loaded two cycles after the low half, because words
    // 8 to 15 are first used by the diagonal layer. Until then it holds the
    // starting chaining value (the key or a parked value).
    wire permute_now   = advance & layer[0];
    wire low_enable    = start | permute_now;
    wire high_enable   = (start & head_fresh) | pop | permute_now | save_pending;
    reg  [255:0] message_low;
    reg  [255:0] message_high;
    wire [511:0] permuted = permute(message);
    wire low_clock;
    wire high_clock;

    clock_gate u_low_gate (
        .clk         (clk),
        .enable      (low_enable),
        .test_enable (test_en),
        .gclk        (low_clock)
    );

    clock_gate u_high_gate (
        .clk         (clk),
        .enable      (high_enable),
        .test_enable (test_en),
        .gclk        (high_clock)
    );

    always @(posedge low_clock) begin
        if (start) begin
            message_low <= head_data[255:0];
        end else begin
            message_low <= permuted[255:0];
        end
    end

    always @(posedge high_clock) begin
        if (start) begin
            message_high <= cfg_key;
        end else if (pop) begin
            message_high <= head_data[511:256];
        end else if (permute_now) begin
            message_high <= permuted[511:256];
        end else begin
            message_high <= state_hash;
        end
    end

    assign message = {message_high, message_low};

    // --------------------------------------------------------------------------
    // Controls for the next first-stage visit
    // --------------------------------------------------------------------------
    assign next_column    = permute_now;
    assign next_diagonal  = advance & ~layer[0];
    assign next_chain     = start & finishing & ~head_fresh;
    assign next_load      = start & ~(finishing & ~head_fresh);
    assign next_params    = start ? {head_flags, head_beats, head_counter} : 17'd0;

    assign result_reserve = start & head_result;
    assign result_push    = finish & block_result;
    assign result_tag     = block_tag;

    assign loop_busy      = busy;
    assign slot_idle      = ~busy & (count == 2'd0) & ~save_pending;

endmodule

`default_nettype wire
