// ==========================================================================
// apb_regs.v: APB3 register file, pass control and counters
// ==========================================================================
`default_nettype none

module apb_regs (
  input  wire         pclk,
  input  wire         prst_n,
  input  wire [11:0]  apb_paddr,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [31:0]  apb_pwdata,
  output reg  [31:0]  apb_prdata,
  output wire         apb_pready,
  output reg          apb_pslverr,

  input  wire         clk,
  input  wire         rst_n,

  output wire         cfg_verify,
  output wire [4:0]   cfg_depth,
  output wire [39:5]  cfg_node_base,
  output wire [255:0] cfg_key,

  output reg          pass_open,
  output reg          pass_start,
  output reg          pass_end,
  output wire [15:0]  pass_id,
  output wire [2:0]   pass_epoch,
  output reg          hold_first,
  output reg          cache_flush,

  input  wire [7:0]   epoch_live,

  input  wire         st_drained,
  input  wire         st_mbist_busy,
  input  wire         st_init_busy,

  input  wire         ev_extent_hashed,
  input  wire         ev_mismatch,
  input  wire         ev_tree_fault,
  input  wire         ev_stale,
  input  wire         ev_fill_error,
  input  wire         ev_vrd_dropped,
  input  wire         ev_err_order,
  input  wire         ev_err_range,
  input  wire         ev_err_long
);

  localparam [31:0] ID_VALUE  = 32'h4354_5601;
  localparam [4:0]  DEPTH_MAX = 5'd24;

  localparam [2:0] IDLE            = 3'd0;
  localparam [2:0] RESPOND         = 3'd1;
  localparam [2:0] WAIT_COMMAND    = 3'd2;
  localparam [2:0] WAIT_COUNT_IDLE = 3'd3;
  localparam [2:0] WAIT_COUNT      = 3'd4;

  // --------------------------------------------------------------------------
  // Crossings into pclk
  // --------------------------------------------------------------------------
  reg         command_ack;
  reg         count_ack;
  reg  [31:0] count_hold;
  reg  [3:0]  status_core;
  wire        command_ack_p;
  wire        count_ack_p;
  wire        core_in_reset;
  wire [3:0]  status_p;

  sync_2ff #(.WIDTH(1)) u_sync_command_ack (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (command_ack),
    .q     (command_ack_p)
  );

  sync_2ff #(.WIDTH(1)) u_sync_count_ack (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (count_ack),
    .q     (count_ack_p)
  );

  // The synchronizer carries the in-reset level, so its own reset value
  // lets the first transfer after an APB reset reach a running core.
  sync_2ff #(.WIDTH(1)) u_sync_core_reset (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (~rst_n),
    .q     (core_in_reset)
  );

  sync_2ff #(.WIDTH(4)) u_sync_status (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (status_core),
    .q     (status_p)
  );

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  wire [9:0] word         = apb_paddr[11:2];
  wire       aligned      = (apb_paddr[1:0] == 2'd0);
  wire       hit_id       = (word == 10'd0);
  wire       hit_ctrl     = (word == 10'd1);
  wire       hit_status   = (word == 10'd2);
  wire       hit_geometry = (word == 10'd3);
  wire       hit_base_lo  = (word == 10'd4);
  wire       hit_base_hi  = (word == 10'd5);
  wire       hit_key      = (word[9:3] == 7'd1);
  wire       hit_counter  = (word[9:3] == 7'd2);
  wire       listed       = aligned & (hit_id | hit_ctrl | hit_status | hit_geometry
                                     | hit_base_lo | hit_base_hi | hit_key | hit_counter);
  wire       guarded      = hit_geometry | hit_base_lo | hit_base_hi | hit_key;

  // --------------------------------------------------------------------------
  // Registers on pclk
  // --------------------------------------------------------------------------
  reg         verify;
  reg [4:0]   depth;
  reg [39:5]  node_base;
  reg [255:0] key;
  integer     key_read;
  integer     key_write;
  reg [2:0]   command;
  reg         command_req;
  reg [2:0]   count_select;
  reg         count_req;
  reg [2:0]   state;
  reg         apb_ready;

  // An access phase seen in IDLE starts a transfer as well. After presetn
  // the slave leaves reset one pclk cycle late and can miss the SETUP cycle.
  wire command_busy  = command_req | command_ack_p;
  wire setup         = apb_psel & (state == IDLE);
  wire complete      = apb_psel & apb_penable & (state == RESPOND);
  wire wants_command = hit_ctrl & (|apb_pwdata[3:1]);

  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    if (hit_id) begin
      read_value = ID_VALUE;
    end
    if (hit_ctrl) begin
      read_value = {31'd0, verify};
    end
    if (hit_status) begin
      read_value = {27'd0, status_p[3], core_in_reset, status_p[2:0]};
    end
    if (hit_geometry) begin
      read_value = {27'd0, depth};
    end
    if (hit_base_lo) begin
      read_value = {node_base[31:5], 5'd0};
    end
    if (hit_base_hi) begin
      read_value = {24'd0, node_base[39:32]};
    end
    for (key_read = 0; key_read < 8; key_read = key_read + 1) begin
      if (hit_key && (word[2:0] == key_read[2:0])) begin
        read_value = key[32*key_read +: 32];
      end
    end
  end

  // transfer sequence
  always @(posedge pclk) begin
    if (!prst_n) begin
      state        <= IDLE;
      apb_ready    <= 1'b0;
      apb_pslverr  <= 1'b0;
      apb_prdata   <= 32'd0;
      count_req    <= 1'b0;
      count_select <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (setup) begin
            if (~listed | (apb_pwrite & guarded & verify)) begin
              state       <= RESPOND;
              apb_ready   <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata  <= 32'd0;
            end else if (apb_pwrite & (wants_command | guarded) & command_busy) begin
              state       <= WAIT_COMMAND;
            end else if (~apb_pwrite & hit_counter) begin
              count_select <= word[2:0];
              if (core_in_reset) begin
                state       <= RESPOND;
                apb_ready   <= 1'b1;
                apb_pslverr <= 1'b1;
                apb_prdata  <= 32'd0;
              end else if (count_ack_p) begin
                state       <= WAIT_COUNT_IDLE;
              end else begin
                state       <= WAIT_COUNT;
                count_req   <= 1'b1;
              end
            end else begin
              state       <= RESPOND;
              apb_ready   <= 1'b1;
              apb_pslverr <= 1'b0;
              apb_prdata  <= apb_pwrite ? 32'd0 : read_value;
            end
          end
        end

        WAIT_COMMAND: begin
          if (~command_busy) begin
            state       <= RESPOND;
            apb_ready   <= 1'b1;
            apb_pslverr <= 1'b0;
            apb_prdata  <= 32'd0;
          end
        end

        WAIT_COUNT_IDLE: begin
          if (core_in_reset) begin
            state       <= RESPOND;
            apb_ready   <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= 32'd0;
          end else if (~count_ack_p) begin
            state       <= WAIT_COUNT;
            count_req   <= 1'b1;
          end
        end

        WAIT_COUNT: begin
          // count_hold is stable while the acknowledge is high
          if (core_in_reset) begin
            state       <= RESPOND;
            count_req   <= 1'b0;
            apb_ready   <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= 32'd0;
          end else if (count_ack_p) begin
            state       <= RESPOND;
            count_req   <= 1'b0;
            apb_ready   <= 1'b1;
            apb_pslverr <= 1'b0;
            apb_prdata  <= count_hold;
          end
        end

        default: begin
          state       <= IDLE;
          apb_ready   <= 1'b0;
          apb_pslverr <= 1'b0;
        end
      endcase
    end
  end

  assign apb_pready = apb_ready & prst_n;

  // register writes and pass commands
  always @(posedge pclk) begin
    if (!prst_n) begin
      verify      <= 1'b0;
      depth       <= 5'd0;
      node_base   <= 35'd0;
      key         <= 256'd0;
      command     <= 3'd0;
      command_req <= 1'b0;
    end else begin
      if (command_req & (command_ack_p | core_in_reset)) begin
        command_req <= 1'b0;
      end

      if (complete & apb_pwrite & ~apb_pslverr) begin
        if (hit_ctrl) begin
          verify <= apb_pwdata[0];
          if (wants_command & ~core_in_reset) begin
            command     <= apb_pwdata[3:1];
            command_req <= 1'b1;
          end
        end
        if (hit_geometry) begin
          depth <= (apb_pwdata[4:0] > DEPTH_MAX) ? DEPTH_MAX : apb_pwdata[4:0];
        end
        if (hit_base_lo) begin
          node_base[31:5] <= apb_pwdata[31:5];
        end
        if (hit_base_hi) begin
          node_base[39:32] <= apb_pwdata[7:0];
        end
        for (key_write = 0; key_write < 8; key_write = key_write + 1) begin
          if (hit_key && (word[2:0] == key_write[2:0])) begin
            key[32*key_write +: 32] <= apb_pwdata;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Crossings into the core
  // --------------------------------------------------------------------------
  wire verify_core;
  wire command_req_core;
  wire count_req_core;

  sync_2ff #(.WIDTH(1)) u_sync_verify (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (verify),
    .q     (verify_core)
  );

  sync_2ff #(.WIDTH(1)) u_sync_command (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (command_req),
    .q     (command_req_core)
  );

  sync_2ff #(.WIDTH(1)) u_sync_count (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (count_req),
    .q     (count_req_core)
  );

  assign cfg_verify = verify_core;

  // A request that was high across a core reset is acknowledged without
  // action. The acknowledges follow their requests for three cycles after
  // reset, until the synchronizers hold the true request level.
  reg  [1:0] settle;
  wire       armed = (settle == 2'd3);

  always @(posedge clk) begin
    if (!rst_n) begin
      settle <= 2'd0;
    end else if (~armed) begin
      settle <= settle + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Pass commands
  // --------------------------------------------------------------------------
  reg        start_request;
  reg        end_request;
  reg        clear_request;
  reg        verify_previous;
  reg [31:0] pass_number;

  wire command_take = armed & command_req_core & ~command_ack;
  wire verify_fall  = verify_previous & ~verify_core;
  wire end_now      = pass_open & (verify_fall | end_request | start_request);

  always @(posedge clk) begin
    if (!rst_n) begin
      command_ack     <= 1'b0;
      start_request   <= 1'b0;
      end_request     <= 1'b0;
      clear_request   <= 1'b0;
      verify_previous <= 1'b0;
    end else begin
      command_ack     <= command_req_core;
      start_request   <= command_take & command[0];
      end_request     <= command_take & command[1];
      clear_request   <= command_take & command[2];
      verify_previous <= verify_core;
    end
  end

  // --------------------------------------------------------------------------
  // Core copy of the configuration
  // --------------------------------------------------------------------------
  // A PASS_START takes the APB registers into the next copy while the
  // handshake holds them. The core works from the active copy, which neither
  // presetn nor a register write touches. A start with a new configuration
  // replaces it only once the work of earlier passes has drained, and a new
  // tree also empties the node cache, whose tags hold node numbers.
  reg [4:0]   next_depth;
  reg [39:5]  next_node_base;
  reg [255:0] next_key;
  reg [4:0]   active_depth;
  reg [39:5]  active_node_base;
  reg [255:0] active_key;
  reg         active_fresh;

  always @(posedge clk) begin
    if (!rst_n) begin
      next_depth     <= 5'd0;
      next_node_base <= 35'd0;
      next_key       <= 256'd0;
    end else if (command_take & command[0]) begin
      next_depth     <= depth;
      next_node_base <= node_base;
      next_key       <= key;
    end
  end

  assign cfg_depth     = active_depth;
  assign cfg_node_base = active_node_base;
  assign cfg_key       = active_key;

  // --------------------------------------------------------------------------
  // Pass start and end
  // --------------------------------------------------------------------------
  // A start waits while entries of an earlier pass still carry the epoch
  // number that the new pass will use, because nodes pair only within one
  // epoch. The first beat of a new extent is held off while a start waits.
  localparam [1:0] START_IDLE  = 2'd0;
  localparam [1:0] START_WAIT  = 2'd1;
  localparam [1:0] START_FLUSH = 2'd2;

  reg [1:0] start_phase;
  reg [2:0] epoch_count;
  reg [2:0] settle_count;
  reg       flush_seen;
  reg       slow_start;

  assign pass_epoch = epoch_count;

  wire new_tree    = (next_depth != active_depth) | (next_node_base != active_node_base);
  wire reload      = new_tree | (next_key != active_key);
  wire epoch_free  = ~epoch_live[epoch_count];
  wire settled     = (settle_count == 3'd4);
  wire cancel      = (start_phase != START_IDLE) & (verify_fall | (end_request & ~start_request));
  wire start_fast  = (start_phase == START_IDLE) & start_request & ~pass_open & ~reload & epoch_free;
  wire wait_done   = (start_phase == START_WAIT) & epoch_free & (~reload | (settled & st_drained));
  wire flush_next  = wait_done & reload & new_tree & ~active_fresh;
  wire flush_done  = (start_phase == START_FLUSH) & flush_seen & ~st_init_busy;
  wire start_now   = ~cancel & (start_fast | (wait_done & ~flush_next) | flush_done);

  always @(posedge clk) begin
    if (!rst_n) begin
      start_phase  <= START_IDLE;
      epoch_count  <= 3'd0;
      settle_count <= 3'd0;
      flush_seen   <= 1'b0;
      slow_start   <= 1'b0;
      active_fresh <= 1'b1;
      hold_first   <= 1'b0;
      cache_flush  <= 1'b0;
      pass_open    <= 1'b0;
      pass_start   <= 1'b0;
      pass_end     <= 1'b0;
      pass_number  <= 32'd0;
    end else begin
      if (end_now) begin
        epoch_count <= epoch_count + 3'd1;
      end

      if (start_now) begin
        active_fresh <= 1'b0;
      end

      case (start_phase)
        START_IDLE: begin
          if (start_request & ~start_fast) begin
            start_phase  <= START_WAIT;
            settle_count <= 3'd0;
            slow_start   <= reload | ~epoch_free;
          end
        end

        START_WAIT: begin
          if (~settled) begin
            settle_count <= settle_count + 3'd1;
          end
          if (cancel | start_now) begin
            start_phase <= START_IDLE;
          end else if (flush_next) begin
            start_phase <= START_FLUSH;
            flush_seen  <= 1'b0;
          end
        end

        default: begin
          if (st_init_busy) begin
            flush_seen <= 1'b1;
          end
          if (cancel | start_now) begin
            start_phase <= START_IDLE;
          end
        end
      endcase

      cache_flush <= flush_next & ~cancel;
      // The hold ends a cycle after the pass opens, when the ingress has
      // seen it, so no extent slips through unhashed.
      hold_first  <= ~cancel & ((start_phase == START_IDLE) ? (start_request & (reload | ~epoch_free))
                                                            : slow_start);
      pass_open   <= start_now | (pass_open & ~end_now);
      pass_start  <= start_now;
      pass_end    <= end_now;
      if (start_now) begin
        pass_number <= pass_number + 32'd1;
      end
    end

    if (!rst_n) begin
      active_depth     <= 5'd0;
      active_node_base <= 35'd0;
      active_key       <= 256'd0;
    end else if (start_now & reload) begin
      active_depth     <= next_depth;
      active_node_base <= next_node_base;
      active_key       <= next_key;
    end
  end

  assign pass_id = pass_number[15:0];

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  function automatic [31:0] bump32;
    input [31:0] value;
    input        event_seen;
    begin
      bump32 = (event_seen & ~&value) ? value + 32'd1 : value;
    end
  endfunction

  function automatic [7:0] bump8;
    input [7:0] value;
    input       event_seen;
    begin
      bump8 = (event_seen & ~&value) ? value + 8'd1 : value;
    end
  endfunction

  reg [8:0]  events;
  reg [31:0] count_extents;
  reg [31:0] count_mismatches;
  reg [31:0] count_tree_faults;
  reg [31:0] count_stales;
  reg [31:0] count_fill_errors;
  reg [31:0] count_vrd_dropped;
  reg [7:0]  count_order;
  reg [7:0]  count_range;
  reg [7:0]  count_long;

  always @(posedge clk) begin
    if (!rst_n) begin
      events            <= 9'd0;
      count_extents     <= 32'd0;
      count_mismatches  <= 32'd0;
      count_tree_faults <= 32'd0;
      count_stales      <= 32'd0;
      count_fill_errors <= 32'd0;
      count_vrd_dropped <= 32'd0;
      count_order       <= 8'd0;
      count_range       <= 8'd0;
      count_long        <= 8'd0;
    end else begin
      events <= {ev_err_long, ev_err_range, ev_err_order, ev_vrd_dropped, ev_fill_error,
                 ev_stale, ev_tree_fault, ev_mismatch, ev_extent_hashed};

      if (clear_request) begin
        count_extents     <= 32'd0;
        count_mismatches  <= 32'd0;
        count_tree_faults <= 32'd0;
        count_stales      <= 32'd0;
        count_fill_errors <= 32'd0;
        count_vrd_dropped <= 32'd0;
        count_order       <= 8'd0;
        count_range       <= 8'd0;
        count_long        <= 8'd0;
      end else begin
        count_extents     <= bump32(count_extents,     events[0]);
        count_mismatches  <= bump32(count_mismatches,  events[1]);
        count_tree_faults <= bump32(count_tree_faults, events[2]);
        count_stales      <= bump32(count_stales,      events[3]);
        count_fill_errors <= bump32(count_fill_errors, events[4]);
        count_vrd_dropped <= bump32(count_vrd_dropped, events[5]);
        count_order       <= bump8(count_order,        events[6]);
        count_range       <= bump8(count_range,        events[7]);
        count_long        <= bump8(count_long,         events[8]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counter read
  // --------------------------------------------------------------------------
  reg        count_pending;
  reg [31:0] count_value;

  wire count_take = armed & count_req_core & ~count_ack & ~count_pending;

  always @(*) begin
    case (count_select)
      3'd0:    count_value = pass_number;
      3'd1:    count_value = count_extents;
      3'd2:    count_value = count_mismatches;
      3'd3:    count_value = count_tree_faults;
      3'd4:    count_value = count_stales;
      3'd5:    count_value = count_fill_errors;
      3'd6:    count_value = count_vrd_dropped;
      default: count_value = {8'd0, count_long, count_range, count_order};
    endcase
  end

  // count_select is held by the APB side while its request is high
  always @(posedge clk) begin
    if (!rst_n) begin
      count_pending <= 1'b0;
      count_ack     <= 1'b0;
    end else begin
      count_pending <= count_take;
      if (~armed) begin
        count_ack <= count_req_core;
      end else begin
        count_ack <= count_pending | (count_ack & count_req_core);
      end
    end

    if (count_take) begin
      count_hold <= count_value;
    end
  end

  // --------------------------------------------------------------------------
  // Status toward pclk
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      status_core <= 4'd0;
    end else begin
      status_core <= {st_init_busy, st_mbist_busy, st_drained, pass_open};
    end
  end

endmodule

`default_nettype wire
