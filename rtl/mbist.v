// ==========================================================================
// mbist.v: March C- controller for all 21 macros
// ==========================================================================
`default_nettype none

module mbist (
  input  wire        clk,
  input  wire        rst_n,

  // TAP side
  input  wire        tck,
  input  wire        trst_n_sync,
  input  wire        mbist_start_tck,
  input  wire        mbist_abort_tck,
  output wire [31:0] mbist_status_tck,

  // Core side
  input  wire        cfg_verify,
  input  wire        drained,
  output reg         active,
  output reg         cache_init,

  // Collar broadcast
  output reg         mbist_en,
  output reg         mbist_we,
  output reg         mbist_re,
  output reg  [7:0]  mbist_addr,
  output reg         mbist_bg,
  input  wire [20:0] mbist_fail
);

  localparam MACROS = 21;

  localparam [1:0] IDLE  = 2'd0;
  localparam [1:0] RUN   = 2'd1;
  localparam [1:0] DRAIN = 2'd2;

  localparam [2:0] LAST_ELEMENT = 3'd5;
  localparam [2:0] DRAIN_CACHE  = 3'd5;
  localparam [2:0] DRAIN_END    = 3'd7;

  // --------------------------------------------------------------------------
  // Requests from the TAP
  // --------------------------------------------------------------------------
  wire start_level;
  wire abort_level;

  sync_2ff #(
    .WIDTH (2)
  ) u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({mbist_abort_tck, mbist_start_tck}),
    .q     ({abort_level, start_level})
  );

  // The previous levels reset to 1 and load only after the synchronizer has
  // passed real data. A START left set across a core reset then starts no run.
  reg [1:0] settle;
  reg       start_previous;
  reg       abort_previous;

  always @(posedge clk) begin
    if (!rst_n) begin
      settle         <= 2'b00;
      start_previous <= 1'b1;
      abort_previous <= 1'b1;
    end else begin
      settle <= {settle[0], 1'b1};
      if (settle[1]) begin
        start_previous <= start_level;
        abort_previous <= abort_level;
      end
    end
  end

  wire start_request = start_level & ~start_previous;
  wire abort_request = abort_level & ~abort_previous;

  // --------------------------------------------------------------------------
  // March C- sequence
  // --------------------------------------------------------------------------
  // Elements 0 to 5: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  reg [1:0] run_state;
  reg [2:0] element;
  reg [7:0] address;
  reg       second_operation;
  reg [2:0] drain_count;
  reg       aborted;

  wire two_operations  = (element != 3'd0) && (element != LAST_ELEMENT);
  wire descending      = (element == 3'd3) || (element == 3'd4);
  wire next_descending = (element == 3'd2) || (element == 3'd3);
  wire write_operation = (element == 3'd0) || second_operation;
  wire background_one  = (element == 3'd1) || (element == 3'd3);
  wire background_zero = (element == 3'd2) || (element == 3'd4);

  wire operation_background = background_one  ? second_operation :
                              background_zero ? ~second_operation :
                                                1'b0;

  wire last_address  = descending ? (address == 8'h00) : (address == 8'hFF);
  wire address_step  = ~two_operations | second_operation;
  wire march_done    = address_step & last_address & (element == LAST_ELEMENT);
  wire start_allowed = ~cfg_verify & drained;

  always @(posedge clk) begin
    if (!rst_n) begin
      run_state        <= IDLE;
      element          <= 3'd0;
      address          <= 8'h00;
      second_operation <= 1'b0;
      drain_count      <= 3'd0;
      aborted          <= 1'b0;
      active           <= 1'b0;
      cache_init       <= 1'b0;
    end else begin
      cache_init <= 1'b0;

      case (run_state)
        IDLE: begin
          if (start_request && start_allowed) begin
            run_state        <= RUN;
            element          <= 3'd0;
            address          <= 8'h00;
            second_operation <= 1'b0;
            aborted          <= 1'b0;
            active           <= 1'b1;
          end
        end

        RUN: begin
          if (abort_request) begin
            run_state   <= DRAIN;
            drain_count <= 3'd0;
            aborted     <= 1'b1;
          end else if (march_done) begin
            run_state   <= DRAIN;
            drain_count <= 3'd0;
          end else if (!address_step) begin
            second_operation <= 1'b1;
          end else begin
            second_operation <= 1'b0;
            if (last_address) begin
              element <= element + 3'd1;
              address <= next_descending ? 8'hFF : 8'h00;
            end else if (descending) begin
              address <= address - 8'd1;
            end else begin
              address <= address + 8'd1;
            end
          end
        end

        default: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == DRAIN_CACHE) begin
            cache_init <= 1'b1;
          end
          if (drain_count == DRAIN_END) begin
            run_state <= IDLE;
            active    <= 1'b0;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Collar broadcast
  // --------------------------------------------------------------------------
  wire issue = (run_state == RUN) & ~abort_request;

  always @(posedge clk) begin
    if (!rst_n) begin
      mbist_en   <= 1'b0;
      mbist_we   <= 1'b0;
      mbist_re   <= 1'b0;
      mbist_addr <= 8'h00;
      mbist_bg   <= 1'b0;
    end else begin
      mbist_en <= issue;
      mbist_we <= issue & write_operation;
      mbist_re <= issue & ~write_operation;
      if (issue) begin
        mbist_addr <= address;
        mbist_bg   <= operation_background;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Failure capture
  // --------------------------------------------------------------------------
  // A collar reports a read three cycles after the broadcast and the input
  // register adds one, so the address history is four deep.
  reg [MACROS-1:0] failing;
  reg [31:0]       address_history;
  reg [4:0]        first_macro;
  integer          index;

  always @(posedge clk) begin
    if (!rst_n) begin
      failing <= {MACROS{1'b0}};
    end else begin
      failing <= mbist_fail;
    end
  end

  always @(posedge clk) begin
    address_history <= {address_history[23:0], mbist_addr};
  end

  always @(*) begin
    first_macro = 5'd0;
    for (index = MACROS - 1; index >= 0; index = index - 1) begin
      if (failing[index]) begin
        first_macro = index[4:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  reg       status_done;
  reg       status_fail;
  reg       status_refused;
  reg [4:0] status_macro;
  reg [7:0] status_address;

  always @(posedge clk) begin
    if (!rst_n) begin
      status_done    <= 1'b0;
      status_fail    <= 1'b0;
      status_refused <= 1'b0;
      status_macro   <= 5'd0;
      status_address <= 8'h00;
    end else begin
      if (start_request) begin
        status_refused <= (run_state != IDLE) | ~start_allowed;
      end

      if (run_state == IDLE && start_request && start_allowed) begin
        status_done    <= 1'b0;
        status_fail    <= 1'b0;
        status_macro   <= 5'd0;
        status_address <= 8'h00;
      end else if (active && !status_fail && failing != {MACROS{1'b0}}) begin
        status_fail    <= 1'b1;
        status_macro   <= first_macro;
        status_address <= address_history[31:24];
      end

      if (run_state == DRAIN && drain_count == DRAIN_END) begin
        status_done <= ~aborted;
      end
    end
  end

  wire [16:0] status_word = {status_address, status_macro, status_refused, active, status_fail, status_done};

  // --------------------------------------------------------------------------
  // Status crossing into tck
  // --------------------------------------------------------------------------
  // The tck side asks for a new snapshot whenever it has taken the last one.
  // The core side loads the held word only when a request arrives, so the
  // word is stable while the tck side samples it.
  reg         status_request;
  reg         status_acknowledge;
  reg  [16:0] status_held;
  reg  [16:0] status_captured;
  wire        request_core;
  wire        acknowledge_tck;

  sync_2ff #(
    .WIDTH (1)
  ) u_sync_status_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_request),
    .q     (request_core)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      status_acknowledge <= 1'b0;
      status_held        <= 17'd0;
    end else if (request_core != status_acknowledge) begin
      status_acknowledge <= request_core;
      status_held        <= status_word;
    end
  end

  sync_2ff #(
    .WIDTH (1)
  ) u_sync_status_acknowledge (
    .clk   (tck),
    .rst_n (trst_n_sync),
    .d     (status_acknowledge),
    .q     (acknowledge_tck)
  );

  always @(posedge tck) begin
    if (!trst_n_sync) begin
      status_request  <= 1'b0;
      status_captured <= 17'd0;
    end else if (acknowledge_tck == status_request) begin
      status_request  <= ~status_request;
      status_captured <= status_held;
    end
  end

  assign mbist_status_tck = {15'd0, status_captured};

endmodule

`default_nettype wire
