// ==========================================================================
// ctv_gate_tb.sv: gate-level testbench for scan, MBIST and reset
// ==========================================================================

`timescale 1ns / 1ps

module ctv_gate_tb;

// --------------------------------------------------------------------------
// Ports of the design
// --------------------------------------------------------------------------

logic [127:0] s_axis_tdata;
logic [31:0]  s_axis_tuser;
logic         s_axis_tlast;
logic         s_axis_tvalid;
wire          s_axis_tready;

wire  [127:0] m_axis_tdata;
wire  [31:0]  m_axis_tuser;
wire          m_axis_tlast;
wire          m_axis_tvalid;
logic         m_axis_tready;

logic         upd_valid;
wire          upd_ready;
logic [127:0] upd_data;
wire          upd_ack;
wire  [7:0]   upd_ack_tag;
wire          upd_ack_refused;

wire          vrd_valid;
logic         vrd_ready;
wire  [127:0] vrd_data;
wire          vrd_last;

wire          m_axi_arvalid;
logic         m_axi_arready;
wire  [39:0]  m_axi_araddr;
wire  [3:0]   m_axi_arid;
wire  [7:0]   m_axi_arlen;
wire  [2:0]   m_axi_arsize;
wire  [1:0]   m_axi_arburst;
wire  [3:0]   m_axi_arcache;
wire  [2:0]   m_axi_arprot;
logic         m_axi_rvalid;
wire          m_axi_rready;
logic [255:0] m_axi_rdata;
logic [3:0]   m_axi_rid;
logic [1:0]   m_axi_rresp;
logic         m_axi_rlast;

logic [11:0]  apb_paddr;
logic         apb_psel;
logic         apb_penable;
logic         apb_pwrite;
logic [31:0]  apb_pwdata;
wire  [31:0]  apb_prdata;
wire          apb_pready;
wire          apb_pslverr;

logic         core_clk;
logic         core_rst_n;
logic         pclk;
logic         presetn;
logic         tck;
logic         trst_n;

logic         tms;
logic         tdi;
wire          tdo;
wire          tdo_en;

logic         test_mode;
logic         scan_en;
logic [15:0]  scan_in;
wire  [15:0]  scan_out;

ctv dut (.*);

// --------------------------------------------------------------------------
// Run state
// --------------------------------------------------------------------------

localparam realtime CORE_HALF   = 0.476;
localparam realtime PCLK_HALF   = 5.0;
localparam realtime TCK_HALF    = 10.0;
localparam realtime TESTER_HALF = 5.0;

string  mode;
int     error_count;
longint core_cycle;

function automatic void bench_error(input string text);
  error_count++;
  $display("[%0.3f ns] ERROR %s", $realtime, text);
endfunction

function automatic void finish_run(input string summary);
  if (error_count == 0) begin
    $display("PASS %s: %s", mode, summary);
    $finish;
  end else begin
    $display("FAIL %s: %s", mode, summary);
    $fatal(1, "%s run failed", mode);
  end
endfunction

always @(posedge core_clk) core_cycle <= core_cycle + 1;

// --------------------------------------------------------------------------
// Clocks
// --------------------------------------------------------------------------

// In scan mode the three clocks follow one tester clock in phase
task automatic run_clocks();
  if (mode == "scan") begin
    forever begin
      #(TESTER_HALF);
      core_clk = ~core_clk;
      pclk     = ~pclk;
      tck      = ~tck;
    end
  end else begin
    fork
      forever #(CORE_HALF) core_clk = ~core_clk;
      forever #(PCLK_HALF) pclk = ~pclk;
      forever #(TCK_HALF) tck = ~tck;
    join
  end
endtask

// --------------------------------------------------------------------------
// Inputs at rest
// --------------------------------------------------------------------------

task automatic inputs_idle();
  s_axis_tdata  = '0;
  s_axis_tuser  = '0;
  s_axis_tlast  = 1'b0;
  s_axis_tvalid = 1'b0;
  m_axis_tready = 1'b1;
  upd_valid     = 1'b0;
  upd_data      = '0;
  vrd_ready     = 1'b1;
  m_axi_arready = 1'b0;
  m_axi_rvalid  = 1'b0;
  m_axi_rdata   = '0;
  m_axi_rid     = '0;
  m_axi_rresp   = '0;
  m_axi_rlast   = 1'b0;
  apb_paddr     = '0;
  apb_psel      = 1'b0;
  apb_penable   = 1'b0;
  apb_pwrite    = 1'b0;
  apb_pwdata    = '0;
  tms           = 1'b1;
  tdi           = 1'b0;
  test_mode     = 1'b0;
  scan_en       = 1'b0;
  scan_in       = '0;
endtask

// --------------------------------------------------------------------------
// Resets at their minimum lengths
// --------------------------------------------------------------------------

// Every reset is released on a falling edge of its own clock, away from the
// rising edges that sample it, because a zero-delay netlist has no recovery
// time to resolve a release on the edge.
task automatic reset_minimum(output realtime last_release);
  core_rst_n = 1'b0;
  presetn    = 1'b0;
  trst_n     = 1'b0;

  fork
    begin
      int core_edges;
      int pclk_edges;
      core_edges = 0;
      pclk_edges = 0;
      fork
        while (core_edges < 40) begin
          @(posedge core_clk);
          core_edges++;
        end
        while (pclk_edges < 3) begin
          @(posedge pclk);
          pclk_edges++;
        end
      join
      @(negedge core_clk);
      core_rst_n = 1'b1;
      $display("[%0.3f ns] core_rst_n released", $realtime);
    end
    begin
      repeat (4) @(posedge pclk);
      @(negedge pclk);
      presetn = 1'b1;
      $display("[%0.3f ns] presetn released", $realtime);
    end
    begin
      repeat (2) @(posedge tck);
      @(negedge tck);
      trst_n = 1'b1;
      $display("[%0.3f ns] trst_n released", $realtime);
    end
  join
  last_release = $realtime;
endtask

// --------------------------------------------------------------------------
// Scan shift
// --------------------------------------------------------------------------

localparam int CHAINS  = 16;
localparam int HISTORY = 65536;

int                chain_length  [CHAINS];
bit                chain_inverts [CHAINS];
int                compared      [CHAINS];
int                mismatches    [CHAINS];
logic [31:0]       random_state  [CHAINS];
logic [CHAINS-1:0] applied       [HISTORY];

// xorshift32, one generator for each chain so that swapped chains differ
function automatic bit random_bit(input int chain);
  logic [31:0] state;
  state = random_state[chain];
  state ^= state << 13;
  state ^= state >> 17;
  state ^= state << 5;
  random_state[chain] = state;
  return state[31];
endfunction

task automatic scan_test();
  int          longest;
  int          alternating;
  int          total;
  int          inversions;
  int          seed;
  string       failing;
  logic        expected;
  logic [15:0] bits;

  seed    = 1;
  longest = 0;
  void'($value$plusargs("seed=%d", seed));
  for (int chain = 0; chain < CHAINS; chain++) begin
    if (!$value$plusargs($sformatf("length%0d=%%d", chain), chain_length[chain]))
      $fatal(1, "no +length%0d given", chain);
    if (!$value$plusargs($sformatf("inversions%0d=%%d", chain), inversions))
      $fatal(1, "no +inversions%0d given", chain);
    if (chain_length[chain] < 1 || chain_length[chain] >= HISTORY)
      $fatal(1, "chain %0d length %0d is outside 1 to %0d", chain, chain_length[chain], HISTORY - 1);
    chain_inverts[chain] = inversions[0];
    random_state[chain]  = 32'(seed) * 32'h9E3779B9 + 32'(chain + 1) * 32'h85EBCA6B;
    if (random_state[chain] == 0)
      random_state[chain] = 32'h1;
    if (chain_length[chain] > longest)
      longest = chain_length[chain];
  end

  // Each pattern is longer than every chain, and the random one is shifted
  // twice as long, so that all of it leaves the chains.
  alternating = longest + 16;
  total       = 3 * alternating;

  inputs_idle();
  core_rst_n = 1'b1;
  presetn    = 1'b1;
  trst_n     = 1'b1;
  test_mode  = 1'b1;
  scan_en    = 1'b1;

  // Strobe and drive 1 ns before each rising edge, as the tester does, so
  // that a falling-edge flop at the head of a chain takes its bit in the
  // same cycle as a rising-edge one would
  for (int cycle = 0; cycle < total; cycle++) begin
    @(posedge core_clk);
    #(2 * TESTER_HALF - 1.0);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle >= chain_length[chain]) begin
        expected = applied[(cycle - chain_length[chain]) % HISTORY][chain] ^ chain_inverts[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3)
            bench_error($sformatf("chain %0d: shift %0d: scan_out is %b, expected %b", chain, cycle,
                                  scan_out[chain], expected));
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      bits[chain] = (cycle < alternating) ? 1'((cycle + chain) % 2) : random_bit(chain);
    scan_in = bits;
    applied[cycle % HISTORY] = bits;
  end

  failing = "";
  for (int chain = 0; chain < CHAINS; chain++) begin
    $display("chain %2d  length %5d  inversions %s  compared %6d  mismatches %6d", chain,
             chain_length[chain], chain_inverts[chain] ? "odd " : "even", compared[chain], mismatches[chain]);
    if (mismatches[chain] != 0)
      failing = {failing, $sformatf(" %0d", chain)};
  end
  if (failing == "")
    finish_run($sformatf("%0d shifts, every bit of the 16 chains as expected", total));
  else
    finish_run($sformatf("%0d shifts, mismatches on chains%s", total, failing));
endtask

// --------------------------------------------------------------------------
// JTAG driver
// --------------------------------------------------------------------------

localparam logic [3:0] INSTRUCTION_MBIST_CTRL   = 4'b1000;
localparam logic [3:0] INSTRUCTION_MBIST_STATUS = 4'b1001;

// tms and tdi change on the falling edge, and tdo, which the design changes
// on the falling edge, is read at the rising edge
task automatic jtag_step(input bit mode_bit, input bit data_bit, output logic data_out);
  @(negedge tck);
  tms = mode_bit;
  tdi = data_bit;
  @(posedge tck);
  data_out = tdo;
endtask

// From Run-Test/Idle back to Run-Test/Idle, least significant bit first.
// The tck edges that leave and reenter Run-Test/Idle are returned as
// core_clk cycle counts.
task automatic jtag_shift(input bit instruction, input int length, input logic [31:0] data_in,
                          output logic [31:0] data_out, output longint first_cycle,
                          output longint last_cycle);
  logic bit_out;

  data_out = '0;
  jtag_step(1'b1, 1'b0, bit_out);
  first_cycle = core_cycle;
  if (instruction)
    jtag_step(1'b1, 1'b0, bit_out);
  jtag_step(1'b0, 1'b0, bit_out);
  jtag_step(1'b0, 1'b0, bit_out);
  for (int index = 0; index < length; index++) begin
    jtag_step(index == length - 1, data_in[index], bit_out);
    data_out[index] = bit_out;
    if (tdo_en !== 1'b1)
      bench_error($sformatf("tdo_en is %b in a shift state", tdo_en));
  end
  jtag_step(1'b1, 1'b0, bit_out);
  jtag_step(1'b0, 1'b0, bit_out);
  last_cycle = core_cycle;
endtask

task automatic jtag_instruction(input logic [3:0] code, output longint first_cycle);
  logic [31:0] captured;
  longint      last_cycle;

  jtag_shift(1'b1, 4, 32'(code), captured, first_cycle, last_cycle);
  if (captured[3:0] !== 4'b0001)
    bench_error($sformatf("instruction register captured %b, expected 0001", captured[3:0]));
endtask

// --------------------------------------------------------------------------
// Memory BIST through the TAP
// --------------------------------------------------------------------------

localparam longint MBIST_LIMIT = 40000;
localparam longint SWEEP_LIMIT = 4000;

function automatic string macro_name(input int number);
  string half;
  if (number % 2)
    half = "high";
  else
    half = "low";
  if (number < 8)
    return $sformatf("lane %0d staging %s half, fakeram_256x64", number / 2, half);
  if (number < 12)
    return $sformatf("cache tags bank %0d, fakeram_256x64", number - 8);
  if (number < 20)
    return $sformatf("cache data bank %0d %s half, fakeram_256x128", (number - 12) / 2, half);
  if (number == 20)
    return "verdict queue, fakeram7_64x256";
  return "no such macro";
endfunction

task automatic mbist_test();
  realtime     released;
  longint      sweep_start;
  longint      start_cycle;
  longint      first_cycle;
  longint      last_cycle;
  longint      cycles;
  logic [31:0] idcode;
  logic [31:0] expected_idcode;
  logic [31:0] status;
  logic [31:0] unused;
  int          polls;

  expected_idcode = 32'h1C7B0001;
  void'($value$plusargs("idcode=%h", expected_idcode));

  inputs_idle();
  reset_minimum(released);

  // Initialization sweep
  sweep_start = core_cycle;
  while (!(s_axis_tready === 1'b1 && upd_ready === 1'b1) && core_cycle - sweep_start < SWEEP_LIMIT)
    @(posedge core_clk);
  if (s_axis_tready !== 1'b1 || upd_ready !== 1'b1)
    bench_error($sformatf("ports not ready %0d core_clk cycles after reset", SWEEP_LIMIT));
  $display("[%0.3f ns] ports ready %0d core_clk cycles after core reset release", $realtime,
           core_cycle - sweep_start);

  // IDCODE is selected after reset
  jtag_step(1'b0, 1'b0, unused[0]);
  jtag_shift(1'b0, 32, 32'h0, idcode, first_cycle, last_cycle);
  if (idcode !== expected_idcode)
    bench_error($sformatf("IDCODE reads %08h, expected %08h", idcode, expected_idcode));

  // START, counted from the first tck edge of its instruction scan
  jtag_instruction(INSTRUCTION_MBIST_CTRL, start_cycle);
  jtag_shift(1'b0, 2, 32'b01, unused, first_cycle, last_cycle);
  $display("[%0.3f ns] START written, core_clk cycle %0d", $realtime, last_cycle);

  // Status polls, each counted to its last tck edge
  jtag_instruction(INSTRUCTION_MBIST_STATUS, first_cycle);
  polls = 0;
  do begin
    jtag_shift(1'b0, 32, 32'h0, status, first_cycle, last_cycle);
    polls++;
    cycles = last_cycle - start_cycle;
  end while (status[0] !== 1'b1 && status[3] !== 1'b1 && cycles < MBIST_LIMIT);

  $display("[%0.3f ns] MBIST_STATUS %08h after %0d polls: DONE %b FAIL %b BUSY %b REFUSED %b macro %0d address %0d",
           $realtime, status, polls, status[0], status[1], status[2], status[3], status[8:4], status[16:9]);
  if (status[3] !== 1'b0)
    bench_error("START was refused");
  if (status[0] !== 1'b1 || cycles > MBIST_LIMIT)
    bench_error($sformatf("DONE not read within %0d core_clk cycles", MBIST_LIMIT));
  if (status[1] !== 1'b0)
    bench_error($sformatf("macro %0d (%s) fails at address %0d", status[8:4], macro_name(int'(status[8:4])),
                          status[16:9]));
  if (status[2] !== 1'b0)
    bench_error("BUSY still set with DONE");
  if (status[31:17] !== '0)
    bench_error($sformatf("MBIST_STATUS bits 31:17 read %h", status[31:17]));

  if (status[0] === 1'b1)
    $display("FIGURE gate_mbist_cycles %0d", cycles);
  finish_run($sformatf("DONE read %0d core_clk cycles after the MBIST_CTRL scan began", cycles));
endtask

// --------------------------------------------------------------------------
// Control outputs after reset
// --------------------------------------------------------------------------

localparam int CONTROLS = 28;

wire [CONTROLS-1:0] controls = {scan_out, tdo_en, apb_pslverr, apb_pready, m_axi_rready, m_axi_arvalid,
                                vrd_last, vrd_valid, upd_ack_refused, upd_ack, upd_ready, m_axis_tvalid,
                                s_axis_tready};

function automatic string control_name(input int index);
  string names [12] = '{"s_axis_tready", "m_axis_tvalid", "upd_ready", "upd_ack", "upd_ack_refused",
                        "vrd_valid", "vrd_last", "m_axi_arvalid", "m_axi_rready", "apb_pready",
                        "apb_pslverr", "tdo_en"};
  if (index < 12)
    return names[index];
  return $sformatf("scan_out[%0d]", index - 12);
endfunction

task automatic reset_test();
  realtime             released;
  realtime             first_unknown [CONTROLS];
  logic [CONTROLS-1:0] unknown;
  int                  run_cycles;
  int                  samples;
  bit                  scan_out_reported;

  run_cycles = 500;
  void'($value$plusargs("cycles=%d", run_cycles));
  unknown           = '0;
  scan_out_reported = 1'b0;

  inputs_idle();
  reset_minimum(released);

  samples = 0;
  repeat (run_cycles) begin
    @(negedge core_clk);
    samples++;
    if (scan_out !== 16'h0 && !scan_out_reported) begin
      scan_out_reported = 1'b1;
      bench_error($sformatf("scan_out is %b while test_mode is 0", scan_out));
    end
    for (int index = 0; index < CONTROLS; index++) begin
      if ((controls[index] !== 1'b0 && controls[index] !== 1'b1) && !unknown[index]) begin
        unknown[index]       = 1'b1;
        first_unknown[index] = $realtime;
      end
    end
  end

  for (int index = 0; index < CONTROLS; index++) begin
    if (unknown[index])
      bench_error($sformatf("%s is unknown at %0.3f ns, %0.3f ns after the last reset release, and is %b at the end",
                            control_name(index), first_unknown[index], first_unknown[index] - released,
                            controls[index]));
  end
  finish_run($sformatf("%0d control outputs sampled on %0d core_clk cycles after release", CONTROLS, samples));
endtask

// --------------------------------------------------------------------------
// Mode
// --------------------------------------------------------------------------

initial begin
  core_clk    = 1'b0;
  pclk        = 1'b0;
  tck         = 1'b0;
  core_cycle  = 0;
  error_count = 0;
  if (!$value$plusargs("mode=%s", mode))
    mode = "";
  inputs_idle();

  fork
    run_clocks();
  join_none

  case (mode)
    "scan":  scan_test();
    "mbist": mbist_test();
    "reset": reset_test();
    default: $fatal(1, "+mode must be scan, mbist or reset, not '%s'", mode);
  endcase
end

endmodule
