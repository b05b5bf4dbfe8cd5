// ==========================================================================
// ctv_tb.sv: self-checking top-level testbench of ctv
// ==========================================================================

`timescale 1ns / 1ps

module ctv_tb;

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

ctv dut (
  .s_axis_tdata    (s_axis_tdata),
  .s_axis_tuser    (s_axis_tuser),
  .s_axis_tlast    (s_axis_tlast),
  .s_axis_tvalid   (s_axis_tvalid),
  .s_axis_tready   (s_axis_tready),
  .m_axis_tdata    (m_axis_tdata),
  .m_axis_tuser    (m_axis_tuser),
  .m_axis_tlast    (m_axis_tlast),
  .m_axis_tvalid   (m_axis_tvalid),
  .m_axis_tready   (m_axis_tready),
  .upd_valid       (upd_valid),
  .upd_ready       (upd_ready),
  .upd_data        (upd_data),
  .upd_ack         (upd_ack),
  .upd_ack_tag     (upd_ack_tag),
  .upd_ack_refused (upd_ack_refused),
  .vrd_valid       (vrd_valid),
  .vrd_ready       (vrd_ready),
  .vrd_data        (vrd_data),
  .vrd_last        (vrd_last),
  .m_axi_arvalid   (m_axi_arvalid),
  .m_axi_arready   (m_axi_arready),
  .m_axi_araddr    (m_axi_araddr),
  .m_axi_arid      (m_axi_arid),
  .m_axi_arlen     (m_axi_arlen),
  .m_axi_arsize    (m_axi_arsize),
  .m_axi_arburst   (m_axi_arburst),
  .m_axi_arcache   (m_axi_arcache),
  .m_axi_arprot    (m_axi_arprot),
  .m_axi_rvalid    (m_axi_rvalid),
  .m_axi_rready    (m_axi_rready),
  .m_axi_rdata     (m_axi_rdata),
  .m_axi_rid       (m_axi_rid),
  .m_axi_rresp     (m_axi_rresp),
  .m_axi_rlast     (m_axi_rlast),
  .apb_paddr       (apb_paddr),
  .apb_psel        (apb_psel),
  .apb_penable     (apb_penable),
  .apb_pwrite      (apb_pwrite),
  .apb_pwdata      (apb_pwdata),
  .apb_prdata      (apb_prdata),
  .apb_pready      (apb_pready),
  .apb_pslverr     (apb_pslverr),
  .core_clk        (core_clk),
  .core_rst_n      (core_rst_n),
  .pclk            (pclk),
  .presetn         (presetn),
  .tck             (tck),
  .trst_n          (trst_n),
  .tms             (tms),
  .tdi             (tdi),
  .tdo             (tdo),
  .tdo_en          (tdo_en),
  .test_mode       (test_mode),
  .scan_en         (scan_en),
  .scan_in         (scan_in),
  .scan_out        (scan_out)
);

// --------------------------------------------------------------------------
// Run state
// --------------------------------------------------------------------------

string       test_name;
int          error_count;
longint      core_cycle;
longint      watchdog_limit;
real         core_period_ns;
logic [63:0] random_state;

function automatic void finish_fail(input string text);
  $display("[%0.3f ns] BENCH FAIL %s: %s", $realtime, test_name, text);
  $error("%s: %s", test_name, text);
  $finish;
endfunction

function automatic void bench_error(input string text);
  error_count++;
  $display("[%0.3f ns] ERROR %s", $realtime, text);
  if (error_count >= 12)
    finish_fail("too many errors, stopped");
endfunction

function automatic void bench_note(input string text);
  $display("[%0.3f ns] %s", $realtime, text);
endfunction

// xorshift64*, seeded from +seed so that every run repeats exactly
function automatic logic [31:0] random_word();
  random_state ^= random_state >> 12;
  random_state ^= random_state << 25;
  random_state ^= random_state >> 27;
  return 32'((random_state * 64'h2545F4914F6CDD1D) >> 32);
endfunction

function automatic int random_range(input int low, input int high);
  return low + int'(random_word() % 32'(high - low + 1));
endfunction

function automatic bit random_percent(input int percent);
  return random_word() % 100 < 32'(percent);
endfunction

function automatic logic [31:0] mix32(input logic [31:0] value);
  logic [31:0] x;
  x = value;
  x ^= x >> 16;
  x *= 32'h85EBCA6B;
  x ^= x >> 13;
  x *= 32'hC2B2AE35;
  x ^= x >> 16;
  return x;
endfunction

// Content word: bits 63:60 select the pattern. Pattern 0 is the bench's own
// mix of a 60-bit seed, pattern 1 gives byte k = (bits 7:0 + k * bits 15:8)
// mod 256 and pattern 2 gives byte k = k mod 251. Pattern 3 is pattern 0 of
// seed bits 31:0 with one bit inverted, bit 38:32 of beat 47:39.
function automatic logic [127:0] extent_beat(input logic [63:0] content, input int index);
  /*verilator no_inline_task*/
  logic [127:0] beat;
  int byte_index;
  case (content[63:60])
    4'd3: begin
      for (int w = 0; w < 4; w++)
        beat[32*w +: 32] = mix32(content[31:0] ^ mix32(32'(4 * index + w)));
      if (int'(content[47:39]) == index)
        beat[content[38:32]] = ~beat[content[38:32]];
    end
    4'd1: begin
      for (int k = 0; k < 16; k++) begin
        byte_index = 16 * index + k;
        beat[8*k +: 8] = 8'(content[7:0] + 8'(byte_index) * content[15:8]);
      end
    end
    4'd2: begin
      for (int k = 0; k < 16; k++) begin
        byte_index = 16 * index + k;
        beat[8*k +: 8] = 8'(byte_index % 251);
      end
    end
    default: begin
      for (int w = 0; w < 4; w++)
        beat[32*w +: 32] = mix32(content[31:0] ^ mix32(content[59:32] + 32'(4 * index + w)));
    end
  endcase
  return beat;
endfunction

`include "ctv_tb_blake3.svh"

// --------------------------------------------------------------------------
// Clocks
// --------------------------------------------------------------------------

bit tck_enable;

initial begin
  core_clk = 1'b0;
  if (!$value$plusargs("period_ns=%f", core_period_ns))
    core_period_ns = 0.952;
  forever #(core_period_ns / 2.0) core_clk = ~core_clk;
end

// pclk and tck start at odd phases so that no edges of the three clocks line up
initial begin
  pclk = 1'b0;
  #1.37;
  forever #5.0 pclk = ~pclk;
end

initial begin
  tck = 1'b0;
  #3.71;
  forever begin
    #10.0;
    if (tck_enable)
      tck = ~tck;
    else
      tck = 1'b0;
  end
end

always @(posedge core_clk)
  core_cycle <= core_cycle + 1;

always @(posedge core_clk)
  if (watchdog_limit > 0 && core_cycle > watchdog_limit)
    finish_fail($sformatf("watchdog: %0d core cycles", core_cycle));

`include "ctv_tb_model.svh"
`include "ctv_tb_agents.svh"

// --------------------------------------------------------------------------
// Ports at the edges of a core reset
// --------------------------------------------------------------------------

bit     reset_edge_checks;
longint reset_edges_checked;
int     reset_edge_index;

// Read before the edge updates them, as the design's partners see them, so a
// value still high here completes a handshake at this edge
always @(posedge core_clk) begin
  string open_ports;
  if (core_rst_n)
    reset_edge_index = 0;
  else if (reset_edge_checks) begin
    reset_edge_index++;
    reset_edges_checked++;
    if (s_axis_tready || upd_ready || vrd_valid || m_axi_arvalid || m_axi_rready) begin
      open_ports = $sformatf("s_axis_tready %b upd_ready %b vrd_valid %b", s_axis_tready, upd_ready, vrd_valid);
      open_ports = {open_ports, $sformatf(" m_axi_arvalid %b m_axi_rready %b", m_axi_arvalid, m_axi_rready)};
      bench_error($sformatf("edge %0d of core reset: %s", reset_edge_index, open_ports));
    end
  end
end

// --------------------------------------------------------------------------
// Extent timing at the west port
// --------------------------------------------------------------------------

bit     extent_timing;
bit     extent_timing_inside;
longint extent_first_beat [longint unsigned];
longint extent_last_beat [longint unsigned];

always @(posedge core_clk)
  if (extent_timing && s_axis_tvalid && s_axis_tready) begin
    if (!extent_timing_inside)
      extent_first_beat[64'(s_axis_tuser)] = core_cycle;
    if (s_axis_tlast)
      extent_last_beat[64'(s_axis_tuser)] = core_cycle;
    extent_timing_inside = !s_axis_tlast;
  end

// --------------------------------------------------------------------------
// Update timing at the north port
// --------------------------------------------------------------------------

longint update_accept_cycle [logic [7:0]];
longint update_ack_cycle [logic [7:0]];

always @(posedge core_clk) begin
  if (upd_valid && upd_ready)
    update_accept_cycle[upd_data[15:8]] = core_cycle;
  if (upd_ack)
    update_ack_cycle[upd_ack_tag] = core_cycle;
end

// Procedures with timing live in a class because the simulator would
// otherwise copy every task into each of its callers.
class ctv_bench;
`include "ctv_tb_steps.svh"
`include "ctv_tb_tests.svh"
`include "ctv_tb_review.svh"
`include "ctv_tb_hazards.svh"
endclass

// --------------------------------------------------------------------------
// Main sequence
// --------------------------------------------------------------------------

initial begin
  int seed;

  error_count    = 0;
  core_cycle     = 0;
  watchdog_limit = 0;
  tck_enable     = 1'b1;
  test_mode      = 1'b0;
  scan_en        = 1'b0;
  scan_in        = 16'h0;
  if (!$value$plusargs("seed=%d", seed))
    seed = 1;
  random_state = 64'h9E3779B97F4A7C15 ^ 64'(seed);
  if (!$value$plusargs("test=%s", test_name))
    test_name = "workload";
  ctv_bench::bench_initialize();

  case (test_name)
    "workload":       ctv_bench::test_workload();
    "latency":        ctv_bench::test_latency();
    "mbist":          ctv_bench::test_mbist();
    "mbist_fault":    ctv_bench::test_mbist_fault();
    "mbist_coupling": ctv_bench::test_mbist_fault();
    "verdicts":       ctv_bench::test_verdicts();
    "updates":        begin ctv_bench::test_updates(); ctv_bench::test_config(); end
    "ordering":       begin ctv_bench::test_ordering(); ctv_bench::test_overlap(); end
    "backpressure":   begin ctv_bench::test_backpressure(); ctv_bench::test_fill_rate(); end
    "resets":         begin ctv_bench::test_port_reset(); ctv_bench::test_resets(); end
    "tap_reset":      ctv_bench::test_tap_reset();
    "review":         ctv_bench::test_review();
    "overlap":        ctv_bench::test_overlap();
    "config":         ctv_bench::test_config();
    "port_reset":     ctv_bench::test_port_reset();
    "fill_rate":      ctv_bench::test_fill_rate();
    default:          finish_fail($sformatf("unknown test %s", test_name));
  endcase

  ctv_bench::print_figures();
  if (error_count > 0)
    finish_fail($sformatf("%0d errors", error_count));
  $display("BENCH PASS");
  $finish;
end

endmodule
