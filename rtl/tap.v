// ==========================================================================
// tap.v: IEEE 1149.1 test access port with MBIST registers
// ==========================================================================
`default_nettype none

module tap #(
  parameter [31:0] IDCODE = 32'h1C7B0001
) (
  input  wire        tck,
  input  wire        trst_n,
  input  wire        trst_n_sync,
  input  wire        tms,
  input  wire        tdi,
  output reg         tdo,
  output wire        tdo_en,
  output wire        mbist_start,
  output wire        mbist_abort,
  input  wire [31:0] mbist_status
);

  // --------------------------------------------------------------------------
  // Controller states and instructions
  // --------------------------------------------------------------------------
  localparam [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam [3:0] SELECT_DR        = 4'h7;
  localparam [3:0] CAPTURE_DR       = 4'h6;
  localparam [3:0] SHIFT_DR         = 4'h2;
  localparam [3:0] EXIT1_DR         = 4'h1;
  localparam [3:0] PAUSE_DR         = 4'h3;
  localparam [3:0] EXIT2_DR         = 4'h0;
  localparam [3:0] UPDATE_DR        = 4'h5;
  localparam [3:0] SELECT_IR        = 4'h4;
  localparam [3:0] CAPTURE_IR       = 4'hE;
  localparam [3:0] SHIFT_IR         = 4'hA;
  localparam [3:0] EXIT1_IR         = 4'h9;
  localparam [3:0] PAUSE_IR         = 4'hB;
  localparam [3:0] EXIT2_IR         = 4'h8;
  localparam [3:0] UPDATE_IR        = 4'hD;

  localparam [3:0] INSTR_IDCODE       = 4'b0001;
  localparam [3:0] INSTR_MBIST_CTRL   = 4'b1000;
  localparam [3:0] INSTR_MBIST_STATUS = 4'b1001;

  reg  [3:0]  state;
  reg  [3:0]  next_state;
  reg  [3:0]  instruction;
  reg  [3:0]  instruction_shift;
  reg  [31:0] data_shift;
  reg  [1:0]  control;
  reg         shift_enable;

  // --------------------------------------------------------------------------
  // State transitions
  // --------------------------------------------------------------------------
  always @(*) begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR        : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  // The controller, the instruction and the MBIST control register clear
  // and release straight from trst_n, so that a falling trst_n resets them
  // with tck stopped and the first tck edge after release already counts.
  // tms is high at release, and all three hold their values then.
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= INSTR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  always @(posedge tck) begin
    if (!trst_n_sync) begin
      instruction_shift <= 4'b0001;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // --------------------------------------------------------------------------
  // MBIST control register
  // --------------------------------------------------------------------------
  wire select_control = (instruction == INSTR_MBIST_CTRL);
  wire select_status  = (instruction == INSTR_MBIST_STATUS);
  wire select_idcode  = (instruction == INSTR_IDCODE);

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      control <= 2'b00;
    end else if (state == TEST_LOGIC_RESET) begin
      control <= 2'b00;
    end else if (state == UPDATE_DR && select_control) begin
      control <= data_shift[1:0];
    end
  end

  assign mbist_start = control[0];
  assign mbist_abort = control[1];

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------
  // One shift register serves every data register. Serial data leaves at
  // bit 0 and enters at the top bit of the selected length.
  always @(posedge tck) begin
    if (!trst_n_sync) begin
      data_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        data_shift <= {IDCODE[31:1], 1'b1};
      end else if (select_status) begin
        data_shift <= mbist_status;
      end else if (select_control) begin
        data_shift <= {30'd0, control};
      end else begin
        data_shift <= 32'd0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_idcode || select_status) begin
        data_shift <= {tdi, data_shift[31:1]};
      end else if (select_control) begin
        data_shift[1:0] <= {tdi, data_shift[1]};
      end else begin
        data_shift[0] <= tdi;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Serial output
  // --------------------------------------------------------------------------
  always @(negedge tck) begin
    if (!trst_n_sync) begin
      tdo <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR) ? instruction_shift[0] : data_shift[0];
    end
  end

  // The enable clears asynchronously with the controller, so the pin is
  // released as soon as trst_n falls, even with tck stopped, and tdo_en
  // leaves a falling-edge flop with no reset term in its output path.
  always @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      shift_enable <= 1'b0;
    end else begin
      shift_enable <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

  assign tdo_en = shift_enable;

endmodule

`default_nettype wire
