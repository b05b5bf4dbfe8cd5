// ==========================================================================
// ctv_tb_tests.svh: directed tests and their common steps
// ==========================================================================

// --------------------------------------------------------------------------
// Bench state at time zero
// --------------------------------------------------------------------------

static task bench_initialize();
  core_rst_n    = 1'b0;
  presetn       = 1'b0;
  trst_n        = 1'b0;

  core_state         = CORE_ASSERTED;
  checks_enabled     = 1'b0;
  core_release_cycle = 0;
  core_assert_cycle  = 0;
  core_rst_low       = 1'b1;
  mbist_window       = 1'b0;
  blocked_from       = -1;
  blocked_until      = -2;
  open_from          = -1;
  open_until         = -2;

  source_active         = 1'b0;
  source_next           = 0;
  source_presented      = 0;
  source_gap            = 0;
  source_idle_percent   = 0;
  west_in_extent        = 1'b0;
  west_beats            = 0;
  west_accepted         = 0;
  west_first_cycle      = 0;
  west_last_cycle       = 0;
  west_not_ready_cycles = 0;
  west_count_stalls     = 1'b0;
  east_last_not_ready   = -1;
  max_passthrough       = 0;
  late_beats            = 0;
  east_ready_percent    = 100;
  east_drive_negedge    = 1'b0;
  east_previous_valid   = 1'b0;
  east_previous_ready   = 1'b0;

  update_gap         = 0;
  max_update_ack     = 0;
  late_acks          = 0;
  updates_accepted   = 0;
  update_tag         = 8'h10;

  vrd_ready_percent  = 100;
  vrd_have_low       = 1'b0;
  vrd_previous_valid = 1'b0;
  vrd_previous_ready = 1'b0;
  verdict_records    = 0;

  axi_latency_min     = 4;
  axi_latency_max     = 24;
  axi_arready_percent = 80;
  axi_out_of_order    = 1'b1;
  fill_serial         = 0;
  rready_reported     = 1'b0;
  fills_leaf          = 0;
  fills_parent        = 0;
  r_serial            = -1;
  ar_previous_valid   = 1'b0;
  ar_previous_ready   = 1'b0;

  apb_abort           = 1'b0;
  apb_phase           = 0;
  apb_issued          = 0;
  apb_finished        = 0;
  jtag_issued         = 0;
  jtag_finished       = 0;
  jtag_pending        = 1'b0;
  jtag_edge_cycle     = 0;
  jtag_scan_first     = 0;
  jtag_scan_last      = 0;
  tap_checks          = 1'b0;

  model_depth             = 0;
  model_base              = '0;
  model_key               = '0;
  model_pass_id           = 0;
  model_pass_open         = 1'b0;
  model_pass_has_previous = 1'b0;
  model_pass_previous     = '0;
  model_forced_retirement = 1'b0;
  model_counters_clear();

  default_key  = '0;
endtask

static task print_figures();
  if (late_acks > 0)
    bench_note($sformatf("%0d updates in all were acknowledged after more than 5 cycles", late_acks));
  if (late_beats > 0)
    bench_note($sformatf("%0d beats in all left the passthrough after other than 4 cycles", late_beats));
  if (max_passthrough > 0)
    $display("FIGURE passthrough_cycles %0d", max_passthrough);
  if (max_update_ack > 0)
    $display("FIGURE update_ack_cycles %0d", max_update_ack);
endtask

// --------------------------------------------------------------------------
// Waiting
// --------------------------------------------------------------------------

static task wait_cycles(input int cycles);
  repeat (cycles) @(posedge core_clk);
endtask

// Two pclk cycles and four core_clk cycles, with margin
static task wait_crossing();
  repeat (3) @(posedge pclk);
  wait_cycles(8);
endtask

static task wait_until_source_idle(input int limit);
  int cycles;
  cycles = 0;
  while (!source_idle()) begin
    @(posedge core_clk);
    cycles++;
    if (cycles > limit)
      finish_fail($sformatf("source still busy after %0d cycles (%0d extents queued)", limit, source_queue.size()));
  end
endtask

static task wait_until_updates_idle(input int limit);
  int cycles;
  cycles = 0;
  while (!updates_idle()) begin
    @(posedge core_clk);
    cycles++;
    if (cycles > limit)
      finish_fail($sformatf("updates still waiting after %0d cycles", limit));
  end
endtask

static task wait_until_delivered(input int limit);
  int cycles;
  cycles = 0;
  while (!source_idle() || east_expect.size() > 0) begin
    @(posedge core_clk);
    cycles++;
    if (cycles > limit)
      finish_fail($sformatf("%0d beats not delivered at the east after %0d cycles", east_expect.size(), limit));
  end
endtask

static task wait_ports_ready(input int limit);
  int cycles;
  cycles = 0;
  do begin
    @(posedge core_clk);
    cycles++;
    if (cycles > limit)
      finish_fail($sformatf("s_axis_tready and upd_ready still low after %0d cycles", limit));
  end while (!(s_axis_tready && upd_ready));
endtask

static task wait_until_running(input int limit);
  int cycles;
  cycles = 0;
  while (core_state != CORE_RUNNING) begin
    @(posedge core_clk);
    cycles++;
    if (cycles > limit)
      finish_fail($sformatf("ports not ready %0d cycles after core reset release", limit));
  end
endtask

static task wait_drained(input int polls);
  logic [31:0] status;
  int count;
  count = 0;
  forever begin
    apb_read(REG_STATUS, status);
    if ((status & STATUS_DRAINED) != 0 && east_expect.size() == 0 && !vrd_have_low && updates_idle()
        && fills_outstanding.size() == 0)
      break;
    count++;
    if (count > polls)
      finish_fail($sformatf("STATUS.DRAINED still 0 after %0d reads (STATUS %08h)", polls, status));
  end
  wait_cycles(32);
endtask

// --------------------------------------------------------------------------
// Resets
// --------------------------------------------------------------------------

// Never in the time step of a core_clk edge, so the bench knows which edge
// was the first one of the reset
static task core_reset_assert();
  #0.05;
  core_rst_n        = 1'b0;
  core_rst_low      = 1'b1;
  core_assert_cycle = core_cycle;
  core_state        = CORE_ASSERTED;
endtask

static task core_reset_release();
  core_rst_n         = 1'b1;
  core_rst_low       = 1'b0;
  core_release_cycle = core_cycle;
endtask

// Minimum length: 40 core_clk cycles and 3 pclk cycles
static task core_reset_pulse();
  core_reset_assert();
  fork
    repeat (40) @(posedge core_clk);
    repeat (3) @(posedge pclk);
  join
  #0.1;
  core_reset_release();
endtask

static task apb_reset_assert();
  presetn   = 1'b0;
  apb_abort = 1'b1;
  model_pass_open = 1'b0;
endtask

static task apb_reset_release();
  presetn   = 1'b1;
  apb_abort = 1'b0;
endtask

static task apb_reset_pulse();
  apb_reset_assert();
  repeat (4) @(posedge pclk);
  #0.1;
  apb_reset_release();
endtask

static task tap_reset_pulse();
  trst_n = 1'b0;
  repeat (2) @(posedge tck);
  #0.1;
  trst_n = 1'b1;
endtask

// All three resets at their minimum lengths, then the initialization sweep
static task start_block();
  checks_enabled = 1'b0;
  core_reset_assert();
  presetn = 1'b0;
  trst_n  = 1'b0;
  fork
    repeat (44) @(posedge core_clk);
    repeat (5) @(posedge pclk);
    repeat (3) @(posedge tck);
  join
  checks_enabled = 1'b1;
  core_state     = CORE_BLOCKED;
  #0.1;
  presetn = 1'b1;
  trst_n  = 1'b1;
  core_reset_release();
  wait_until_running(4000);
  tap_checks = 1'b1;
  apb_expect(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID");
  apb_expect(REG_STATUS, STATUS_CORE_RESET | STATUS_INIT_BUSY | STATUS_MBIST_BUSY | STATUS_PASS_OPEN, 32'h0,
             "STATUS after reset");
endtask

// --------------------------------------------------------------------------
// Configuration and passes
// --------------------------------------------------------------------------

static task configure(input int depth, input logic [39:0] base, input logic [255:0] key);
  logic [255:0] previous_key;

  apb_write(REG_GEOMETRY, 32'(depth));
  apb_write(REG_BASE_LOW, base[31:0]);
  apb_write(REG_BASE_HIGH, 32'(base[39:32]));
  for (int w = 0; w < 8; w++)
    apb_write(REG_KEY0 + 12'(4 * w), key[32*w +: 32]);
  apb_expect(REG_GEOMETRY, 32'h1F, 32'(depth), "GEOMETRY");
  apb_expect(REG_BASE_LOW, 32'hFFFFFFFF, {base[31:5], 5'b0}, "NODE_BASE_LO");
  apb_expect(REG_BASE_HIGH, 32'hFF, 32'(base[39:32]), "NODE_BASE_HI");
  for (int w = 0; w < 8; w++)
    apb_expect(REG_KEY0 + 12'(4 * w), 32'hFFFFFFFF, key[32*w +: 32], $sformatf("KEY%0d", w));

  previous_key = model_key;
  model_depth  = depth;
  model_base   = {base[39:5], 5'b0};
  model_key    = key;
  stored_parent.delete();
  if (key != previous_key)
    foreach (stored_extent[e])
      stored_leaf[e] = extent_hash(model_key, stored_extent[e].content, int'(stored_extent[e].beats));
endtask

static task verify_set(input bit on);
  apb_write(REG_CTRL, on ? CTRL_VERIFY : 32'h0);
  if (!on)
    model_pass_open = 1'b0;
  wait_crossing();
endtask

// A start with a new configuration opens its pass once earlier work has
// drained and, for a new tree, the node cache is empty
static task pass_start();
  logic [31:0] status;
  int count;
  apb_write(REG_CTRL, CTRL_VERIFY | CTRL_PASS_START);
  model_pass_begin();
  wait_crossing();
  count = 0;
  forever begin
    apb_read(REG_STATUS, status);
    if ((status & STATUS_PASS_OPEN) != 0)
      break;
    count++;
    if (count > 400)
      finish_fail($sformatf("STATUS.PASS_OPEN still 0 after %0d reads (STATUS %08h)", count, status));
  end
endtask

static task pass_end();
  wait_until_source_idle(400000);
  apb_write(REG_CTRL, CTRL_VERIFY | CTRL_PASS_END);
  model_pass_open = 1'b0;
  wait_crossing();
endtask

static task check_counters();
  apb_expect(REG_PASS_ID,     32'hFFFFFFFF, 32'(model_pass_id),     "PASS_ID");
  apb_expect(REG_EXTENTS,     32'hFFFFFFFF, 32'(model_extents),     "EXTENTS");
  apb_expect(REG_MISMATCHES,  32'hFFFFFFFF, 32'(model_mismatches),  "MISMATCHES");
  apb_expect(REG_TREE_FAULTS, 32'hFFFFFFFF, 32'(model_tree_faults), "TREE_FAULTS");
  apb_expect(REG_STALES,      32'hFFFFFFFF, 32'(model_stales),      "STALES");
  apb_expect(REG_FILL_ERRORS, 32'hFFFFFFFF, 32'(model_fill_errors), "FILL_ERRORS");
  apb_expect(REG_VRD_DROPPED, 32'hFFFFFFFF, 32'(model_dropped),     "VRD_DROPPED");
  apb_expect(REG_ERRORS,      32'hFFFFFFFF,
             {8'h0, 8'(model_error_long), 8'(model_error_range), 8'(model_error_order)}, "ERRORS");
endtask

// Ends the pass, waits until the block is drained and checks its verdicts
static task finish_pass();
  int pass_id;
  pass_id = model_pass_id;
  pass_end();
  wait_drained(400);
  check_pass_verdicts(pass_id, 1'b0, 0);
endtask

static function logic [63:0] content_of(input longint unsigned extent, input int version);
  return {4'h0, 28'(version), 32'(extent) ^ 32'h5EED0000};
endfunction

// Stores the extent as the tree holds it and queues it for the stream
static function void scrub(input longint unsigned extent, input int beats, input int gap);
  if (!stored_extent.exists(extent) || int'(stored_extent[extent].beats) != beats)
    store_extent(extent, content_of(extent, 0), beats);
  send_extent(32'(extent), stored_extent[extent].content, int'(stored_extent[extent].beats), gap);
endfunction

// Queues the extent with data that differs from the stored tree
static function void scrub_corrupt(input longint unsigned extent, input int beats, input int gap);
  if (!stored_extent.exists(extent) || int'(stored_extent[extent].beats) != beats)
    store_extent(extent, content_of(extent, 0), beats);
  send_extent(32'(extent), stored_extent[extent].content ^ 64'h0000_0BAD_0000_0000, beats, gap);
endfunction

static function void corrupt_node(input longint unsigned node);
  logic [255:0] mask;
  mask = '0;
  mask[random_range(0, 255)] = 1'b1;
  stored_corruption[node] = mask;
endfunction

// Rewrites an extent as the host does: new data and a new stored path
static function void rewrite_extent(input longint unsigned extent, input int version);
  store_extent(extent, content_of(extent, version), int'(stored_extent[extent].beats));
  if (rewriting.exists(extent))
    rewriting.delete(extent);
endfunction

static task wait_for_extent_start(input longint unsigned extent, input int limit);
  int cycles;
  cycles = 0;
  while (!pass_started.exists(extent)) begin
    @(posedge core_clk);
    cycles++;
    if (cycles > limit)
      finish_fail($sformatf("extent %0d never started", extent));
  end
endtask

static task wait_for_fill(input longint unsigned node, input longint earlier, input int limit);
  int cycles;
  cycles = 0;
  while (!fill_count.exists(node) || fill_count[node] <= earlier) begin
    @(posedge core_clk);
    cycles++;
    if (cycles > limit)
      finish_fail($sformatf("no fill of node %0d within %0d cycles", node, limit));
  end
endtask

static task wait_for_records(input longint count, input int limit);
  int cycles;
  cycles = 0;
  while (verdict_records < count) begin
    @(posedge core_clk);
    cycles++;
    if (cycles > limit)
      finish_fail($sformatf("%0d verdict records after %0d cycles, expected %0d", verdict_records, limit, count));
  end
endtask

static function longint fills_of(input longint unsigned node);
  return fill_count.exists(node) ? fill_count[node] : 0;
endfunction

// Stream rate over a window: bytes accepted per cycle from first to last beat
static task rate_window_start();
  west_accepted         = 0;
  west_not_ready_cycles = 0;
  west_count_stalls     = 1'b1;
endtask

static function real rate_window_value();
  if (west_accepted < 2)
    return 0.0;
  return 16.0 * real'(west_accepted) / real'(west_last_cycle - west_first_cycle + 1);
endfunction

// --------------------------------------------------------------------------
// TAP and MBIST
// --------------------------------------------------------------------------

static task tap_check_idcode(input string when);
  logic [63:0] value;
  jtag_instruction(IR_IDCODE);
  jtag_data(32, 64'h0, value);
  if (value[31:0] != IDCODE_VALUE)
    bench_error($sformatf("IDCODE %08h %s, expected %08h", value[31:0], when, IDCODE_VALUE));
endtask

// Reads IDCODE straight from Test-Logic-Reset, where it is selected
static task tap_check_reset_idcode(input string when);
  logic [63:0] value;
  jtag_idle(3);
  jtag_data(32, 64'h0, value);
  if (value[31:0] != IDCODE_VALUE)
    bench_error($sformatf("data register after Test-Logic-Reset %s reads %08h, expected IDCODE %08h",
                          when, value[31:0], IDCODE_VALUE));
endtask

static task tap_check_bypass(input logic [3:0] code);
  logic [63:0] value;
  jtag_instruction(code);
  jtag_data(9, {55'h0, 9'b101100111}, value);
  if (value[8:0] != {8'b01100111, 1'b0})
    bench_error($sformatf("BYPASS under instruction %b shifts out %b, expected %b", code, value[8:0],
                          {8'b01100111, 1'b0}));
endtask

static task mbist_control(input logic [1:0] value);
  logic [63:0] unused;
  jtag_instruction(IR_MBIST_CTRL);
  jtag_data(2, 64'(value), unused);
endtask

static task mbist_status(output logic [31:0] status);
  logic [63:0] value;
  jtag_instruction(IR_MBIST_STATUS);
  jtag_data(32, 64'h0, value);
  status = value[31:0];
endtask

// One March C- run through the TAP. The core cycles are counted from the
// first tck edge of the MBIST_CTRL instruction scan to the last edge of the
// status scan that reads the end of the run.
static task mbist_run(output logic [31:0] status, output int cycles);
  longint start;
  longint request;
  logic [63:0] value;
  bit busy_seen;
  int polls;

  mbist_window = 1'b1;
  jtag_instruction(IR_MBIST_CTRL);
  start = jtag_scan_first;
  jtag_data(2, 64'h1, value);

  // Update-DR was one tck before the scan returned
  request = core_cycle;
  jtag_instruction(IR_MBIST_STATUS);
  busy_seen = 1'b0;
  polls = 0;
  forever begin
    jtag_data(32, 64'h0, value);
    status = value[31:0];
    if (status[2] && !busy_seen) begin
      busy_seen     = 1'b1;
      blocked_from  = core_cycle;
      blocked_until = request + 2560 + INIT_SWEEP_MIN - 32;
    end
    if (busy_seen && !status[2])
      break;
    if (!busy_seen && status[3])
      break;
    polls++;
    if (polls > 60)
      finish_fail($sformatf("MBIST still busy after %0d status reads (%08h)", polls, status));
  end
  cycles = int'(jtag_scan_last - start);
  if (!busy_seen && !status[3])
    bench_error("MBIST_STATUS never showed BUSY after START");
  mbist_control(2'b00);
  mbist_window = 1'b0;
endtask

static function string mbist_text(input logic [31:0] status);
  return $sformatf("DONE %b FAIL %b BUSY %b REFUSED %b macro %0d address %0d",
                   status[0], status[1], status[2], status[3], status[8:4], status[16:9]);
endfunction

// --------------------------------------------------------------------------
// Reference vectors
// --------------------------------------------------------------------------

`include "ctv_tb_vectors.svh"

// --------------------------------------------------------------------------
// Test: workload
// --------------------------------------------------------------------------

static task test_workload();
  int sectors [$];
  int total;
  longint unsigned first;
  real rate;

  watchdog_limit = core_cycle + 60000;
  check_reference_vectors();
  start_block();
  configure(20, DEFAULT_BASE, default_key);
  axi_latency_min     = 6;
  axi_latency_max     = 40;
  axi_arready_percent = 75;

  // Extent lengths in 512-byte sectors, from 1 KiB to 64 KiB
  sectors = '{2, 3, 8, 2, 4, 2, 16, 5, 2, 2, 3, 32, 2, 6, 2, 4, 2, 2, 7, 2,
              128, 2, 3, 2, 12, 2, 4, 2, 2, 9, 2, 2, 24, 3, 2, 2, 64, 2, 5, 2,
              2, 4, 2, 3, 10, 2, 2, 2};
  first = 64'h5C3C0;
  total = 0;
  foreach (sectors[i])
    total += 512 * sectors[i];
  bench_note($sformatf("workload: %0d extents, %0d bytes", sectors.size(), total));

  verify_set(1'b1);
  pass_start();
  rate_window_start();
  foreach (sectors[i])
    scrub(first + 64'(i), 32 * sectors[i], 0);

  // A few updates on extents outside this pass, and two ignored opcodes
  wait_cycles(200);
  for (int k = 0; k < 4; k++) begin
    store_extent(first + 60 + 64'(k), content_of(first + 60 + 64'(k), 0), 64);
    send_update(OP_MARK, first + 60 + 64'(k), 300);
    send_update(OP_CLEAR, first + 60 + 64'(k), 400);
  end
  send_update(2'd0, first + 1, 100);
  send_update(2'd3, first + 2, 100);

  wait_until_source_idle(50000);
  rate = rate_window_value();
  west_count_stalls = 1'b0;
  bench_note($sformatf("workload: %0d beats accepted in %0d cycles, %0d cycles with s_axis_tready low",
                       west_accepted, west_last_cycle - west_first_cycle + 1, west_not_ready_cycles));
  $display("FIGURE stream_bytes_per_cycle %0.2f", rate);
  if (rate < 16.0)
    bench_error($sformatf("sustained stream rate %0.2f bytes per cycle, below 16.0", rate));

  wait_until_updates_idle(20000);
  finish_pass();
  check_counters();
endtask

// --------------------------------------------------------------------------
// Test: latency
// --------------------------------------------------------------------------

static task test_latency();
  longint unsigned extents [$];

  watchdog_limit = core_cycle + 40000;
  check_reference_vectors();
  start_block();
  configure(24, DEFAULT_BASE, default_key);

  // Passthrough, verification off
  for (int i = 0; i < 8; i++)
    send_extent(32'(i), content_of(64'(i), 7), 1 + (i % 3), 12);
  wait_until_delivered(2000);

  // Passthrough while hashing, single beats and a full-rate burst
  verify_set(1'b1);
  pass_start();
  for (int i = 0; i < 12; i++)
    scrub(64'h100 + 64'(i), 1 + (i % 4), 15);
  scrub(64'h120, 64, 0);
  scrub(64'h121, 256, 0);
  wait_until_delivered(4000);

  // Acknowledge of MARK and CLEAR on paths of 25 nodes, one record at a time
  extents = '{64'h000123, 64'hFFFFFF, 64'h800000, 64'h5A5A5A, 64'h000000, 64'h7FFFFE};
  foreach (extents[i]) begin
    send_update(OP_MARK, extents[i], 60);
    send_update(OP_CLEAR, extents[i], 60);
  end
  send_update(2'd0, 64'h1234, 30);
  send_update(2'd3, 64'h4321, 30);
  wait_until_updates_idle(4000);

  // The same while the stream is being hashed
  scrub(64'h200, 512, 0);
  wait_cycles(100);
  foreach (extents[i]) begin
    send_update(OP_MARK, extents[i] ^ 64'h10000, 40);
    send_update(OP_CLEAR, extents[i] ^ 64'h10000, 40);
  end
  wait_until_updates_idle(8000);
  finish_pass();
  check_counters();

  if (max_passthrough == 0)
    bench_error("no passthrough latency was measured");
  if (max_update_ack == 0)
    bench_error("no update acknowledge latency was measured");
endtask

// --------------------------------------------------------------------------
// Test: mbist
// --------------------------------------------------------------------------

static task test_mbist();
  logic [31:0] status;
  logic [31:0] register;
  longint earlier [$];
  int cycles;

  watchdog_limit = core_cycle + 60000;
  check_reference_vectors();
  start_block();

  // TAP identification and bypass
  tap_check_reset_idcode("after trst_n");
  tap_check_idcode("after IDCODE instruction");
  tap_check_bypass(IR_BYPASS);
  tap_check_bypass(4'b0101);
  jtag_reset();
  tap_check_reset_idcode("after five tms cycles");

  // A pass fills the cache
  configure(8, DEFAULT_BASE, default_key);
  verify_set(1'b1);
  pass_start();
  for (int e = 16; e < 24; e++)
    scrub(64'(e), 16 * (1 + e % 5), 0);
  finish_pass();

  // MBIST with a beat waiting at the west
  verify_set(1'b0);
  wait_drained(100);
  send_extent(32'h77, content_of(64'h77, 3), 64, 0);
  wait_until_delivered(2000);
  send_extent(32'h78, content_of(64'h78, 3), 16, 600);
  fork
    mbist_run(status, cycles);
    begin
      wait_cycles(1400);
      apb_read(REG_STATUS, register);
      if ((register & STATUS_MBIST_BUSY) == 0)
        bench_error($sformatf("STATUS.MBIST_BUSY is 0 while MBIST runs (STATUS %08h)", register));
    end
  join
  bench_note($sformatf("MBIST status %s", mbist_text(status)));
  if (status[3:0] != 4'b0001)
    bench_error($sformatf("MBIST ended with %s, expected DONE only", mbist_text(status)));
  $display("FIGURE mbist_cycles %0d", cycles);
  if (cycles > 40000)
    bench_error($sformatf("MBIST through the TAP took %0d core cycles, limit 40,000", cycles));
  wait_until_delivered(4000);

  // The cache is empty again, so every compared leaf is filled anew
  for (int e = 16; e < 24; e++)
    earlier.push_back(fills_of(leaf_node(64'(e))));
  verify_set(1'b1);
  pass_start();
  for (int e = 16; e < 24; e++)
    scrub(64'(e), 16 * (1 + e % 5), 0);
  finish_pass();
  for (int e = 16; e < 24; e++)
    if (fills_of(leaf_node(64'(e))) <= earlier[e - 16])
      bench_error($sformatf("leaf of extent %0d was not filled again after MBIST", e));
  check_counters();
endtask

// --------------------------------------------------------------------------
// Test: mbist_fault
// --------------------------------------------------------------------------

// Lane k staging macros are numbers 2k (low half) and 2k+1 (high half), so a
// fault text such as "lane[1].u_lane.u_stage_hi" names macro 3. Other macros
// need +fault_macro=<number>.
static function int fault_macro_from_text();
  string text;
  int lane;
  int half;
  lane = -1;
  half = -1;
  if (!$value$plusargs("sram_fault=%s", text))
    finish_fail("+sram_fault=<instance text> is needed");
  for (int i = 0; i + 6 < text.len(); i++)
    if (text.substr(i, i + 4) == "lane[" && text[i + 5] >= "0" && text[i + 5] <= "9")
      lane = text[i + 5] - "0";
  for (int i = 0; i + 7 < text.len(); i++) begin
    if (text.substr(i, i + 7) == "stage_lo")
      half = 0;
    if (text.substr(i, i + 7) == "stage_hi")
      half = 1;
  end
  if (lane < 0 || half < 0)
    finish_fail($sformatf("cannot tell the macro number of %s, give +fault_macro=<number>", text));
  return 2 * lane + half;
endfunction

// A stuck bit is first read in the second March element, which reads and
// then writes each address. A coupling fault (+sram_fault_kind=coupling) is
// first read in the last element, up r0, where a report one cycle off would
// name the next address.
static task test_mbist_fault();
  logic [31:0] status;
  string kind;
  int cycles;
  int macro;
  int address;

  watchdog_limit = core_cycle + 30000;
  check_reference_vectors();
  if (!$value$plusargs("fault_macro=%d", macro))
    macro = fault_macro_from_text();
  if (!$value$plusargs("sram_fault_addr=%d", address))
    finish_fail("+sram_fault_addr=<n> is needed");
  if (!$value$plusargs("sram_fault_kind=%s", kind))
    kind = "stuck";
  if (test_name == "mbist_coupling" && kind != "coupling")
    finish_fail("+sram_fault_kind=coupling is needed");
  start_block();
  mbist_run(status, cycles);
  bench_note($sformatf("MBIST status %s after %0d cycles, %s fault in macro %0d address %0d",
                       mbist_text(status), cycles, kind, macro, address));
  if (!status[0] || !status[1] || status[2] || status[3])
    bench_error($sformatf("MBIST with a %s fault ended with %s, expected DONE and FAIL", kind, mbist_text(status)));
  if (int'(status[8:4]) != macro || int'(status[16:9]) != address)
    bench_error($sformatf("MBIST reports macro %0d address %0d, the fault is in macro %0d address %0d",
                          status[8:4], status[16:9], macro, address));
  if (status[31:17] != 0)
    bench_error("MBIST_STATUS bits 31:17 are not 0");
endtask

// --------------------------------------------------------------------------
// Test: verdicts
// --------------------------------------------------------------------------

static task test_verdicts();
  int pass_id;
  logic [11:0] unlisted [$];

  watchdog_limit = core_cycle + 90000;
  check_reference_vectors();
  start_block();
  configure(12, DEFAULT_BASE, default_key);

  // Registers
  apb_expect(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID");
  apb_write(REG_BASE_LOW, 32'hFFFFFFFF);
  apb_expect(REG_BASE_LOW, 32'hFFFFFFFF, 32'hFFFFFFE0, "NODE_BASE_LO after writing ones");
  apb_write(REG_BASE_LOW, DEFAULT_BASE[31:0]);
  unlisted = '{12'h018, 12'h01C, 12'h060, 12'h100, 12'hFFC};
  foreach (unlisted[i]) begin
    logic [11:0] address;
    logic [31:0] value;
    bit error;
    bit completed;
    address = unlisted[i];
    apb_transfer(1'b0, address, 32'h0, value, error, completed);
    if (!error)
      bench_error($sformatf("read of unlisted address %03h completed without PSLVERR", address));
    apb_write_refused(address, 32'h12345678);
  end
  verify_set(1'b1);
  apb_expect(REG_CTRL, 32'hF, CTRL_VERIFY, "CTRL with VERIFY set");
  apb_write_refused(REG_GEOMETRY, 32'd5);
  apb_write_refused(REG_KEY0, 32'h0);
  apb_write_refused(REG_BASE_HIGH, 32'h0);
  apb_expect(REG_GEOMETRY, 32'h1F, 32'd12, "GEOMETRY after a refused write");
  apb_expect(REG_KEY0, 32'hFFFFFFFF, default_key[31:0], "KEY0 after a refused write");
  apb_expect(REG_BASE_HIGH, 32'hFF, 32'(DEFAULT_BASE[39:32]), "NODE_BASE_HI after a refused write");

  // One corrupt extent, verdicts taken with back-pressure
  vrd_ready_percent = 40;
  pass_start();
  apb_expect(REG_STATUS, STATUS_PASS_OPEN, STATUS_PASS_OPEN, "STATUS.PASS_OPEN in a pass");
  for (int e = 0; e < 32; e++)
    if (e == 13)
      scrub_corrupt(64'(e), 1 + (e * 7) % 80, 0);
    else
      scrub(64'(e), 1 + (e * 7) % 80, 0);
  finish_pass();
  apb_expect(REG_STATUS, STATUS_PASS_OPEN, 32'h0, "STATUS.PASS_OPEN after the pass");

  // Four corrupt extents
  pass_start();
  for (int e = 0; e < 32; e++)
    if (e == 3 || e == 4 || e == 17 || e == 30)
      scrub_corrupt(64'(e), 1 + (e * 7) % 80, 0);
    else
      scrub(64'(e), 1 + (e * 7) % 80, 0);
  finish_pass();
  check_counters();

  // Corrupt stored parents at levels 1, 2 and 5, the last one above the
  // other two
  vrd_ready_percent = 100;
  corrupt_node((64'd1 << 10) + 18);
  corrupt_node((64'd1 << 7) + 2);
  corrupt_node((64'd1 << 11) + 44);
  pass_start();
  for (int e = 64; e < 96; e++)
    scrub(64'(e), 4 + (e % 3) * 16, 0);
  finish_pass();

  // Extents of 9 to 64 chunks, whose merges end beyond chunk 8
  pass_start();
  scrub(200, 9 * 64 - 5, 0);
  scrub(201, 12 * 64, 0);
  scrub_corrupt(202, 16 * 64 - 17, 0);
  scrub(203, 33 * 64 - 1, 0);
  scrub(204, 64 * 64, 0);
  finish_pass();

  // Error responses for a leaf and for a parent, next to a corrupt sibling,
  // and a corrupt stored parent above them, which stays silent
  error_node[leaf_node(140)]    = 1;
  error_node[(64'd1 << 9) + 19] = 1;
  corrupt_node((64'd1 << 11) + 70);
  pass_start();
  for (int e = 128; e < 160; e++)
    if (e == 141)
      scrub_corrupt(64'(e), 8, 0);
    else
      scrub(64'(e), 8, 0);
  finish_pass();
  check_counters();

  // Verdict queue overflow: 70 verdicts with vrd_ready held low
  vrd_ready_percent = 0;
  pass_id = model_pass_id + 1;
  pass_start();
  for (int e = 256; e < 326; e++)
    scrub_corrupt(64'(e), 1, 0);
  pass_end();
  wait_cycles(6000);
  check_pass_verdicts_pending();
  vrd_ready_percent = 100;
  wait_drained(400);
  check_pass_verdicts(pass_id, 1'b1, 64);
  check_counters();

  // Counter clear
  apb_write(REG_CTRL, CTRL_VERIFY | CTRL_COUNT_CLEAR);
  wait_crossing();
  model_counters_clear();
  apb_expect(REG_CTRL, 32'hF, CTRL_VERIFY, "CTRL after COUNT_CLEAR");
  apb_expect(REG_EXTENTS,     32'hFFFFFFFF, 32'h0, "EXTENTS after COUNT_CLEAR");
  apb_expect(REG_MISMATCHES,  32'hFFFFFFFF, 32'h0, "MISMATCHES after COUNT_CLEAR");
  apb_expect(REG_TREE_FAULTS, 32'hFFFFFFFF, 32'h0, "TREE_FAULTS after COUNT_CLEAR");
  apb_expect(REG_FILL_ERRORS, 32'hFFFFFFFF, 32'h0, "FILL_ERRORS after COUNT_CLEAR");
  apb_expect(REG_VRD_DROPPED, 32'hFFFFFFFF, 32'h0, "VRD_DROPPED after COUNT_CLEAR");
  apb_expect(REG_ERRORS,      32'hFFFFFFFF, 32'h0, "ERRORS after COUNT_CLEAR");
endtask

// While vrd_ready is low nothing leaves, so only the counters can be checked
static task check_pass_verdicts_pending();
  logic [31:0] value;
  apb_read(REG_MISMATCHES, value);
  if (value != 32'(model_mismatches + 70))
    bench_error($sformatf("MISMATCHES %0d with vrd_ready low, expected %0d (dropped verdicts count)",
                          value, model_mismatches + 70));
  apb_read(REG_VRD_DROPPED, value);
  if (value != 32'(model_dropped + 6))
    bench_error($sformatf("VRD_DROPPED %0d after 70 verdicts into a 64-record queue, expected %0d",
                          value, model_dropped + 6));
endtask

// --------------------------------------------------------------------------
// Test: updates
// --------------------------------------------------------------------------

static task test_updates();
  longint unsigned node;
  longint earlier;

  watchdog_limit = core_cycle + 90000;
  check_reference_vectors();
  start_block();
  configure(16, DEFAULT_BASE, default_key);
  verify_set(1'b1);

  // Case A: MARK far ahead of the scrub, the extent arrives while open
  store_extent(5000, content_of(5000, 0), 64);
  store_extent(5001, content_of(5001, 0), 64);
  pass_start();
  for (int e = 1000; e < 1016; e++)
    scrub(64'(e), 64, 0);
  wait_for_extent_start(1008, 4000);
  send_update(OP_MARK, 5000, 0);
  wait_until_updates_idle(200);
  rewriting[5000] = 1'b1;
  send_extent(32'd5000, content_of(5000, 99), 64, 0);
  scrub(5001, 64, 0);
  finish_pass();
  rewrite_extent(5000, 1);
  send_update(OP_CLEAR, 5000, 0);
  wait_until_updates_idle(200);
  wait_cycles(CLEAR_WINDOW);
  pass_start();
  scrub(5000, 64, 0);
  scrub(5001, 64, 0);
  finish_pass();

  // Case B: MARK after the extent was hashed, CLEAR within the same pass
  pass_start();
  for (int e = 48; e < 64; e++)
    scrub(64'(e), 64, 0);
  wait_for_extent_start(52, 4000);
  send_update(OP_MARK, 50, 0);
  wait_until_updates_idle(200);
  rewriting[50] = 1'b1;
  wait_cycles(100);
  rewrite_extent(50, 1);
  send_update(OP_CLEAR, 50, 0);
  finish_pass();
  wait_cycles(CLEAR_WINDOW);
  pass_start();
  for (int e = 48; e < 64; e++)
    scrub(64'(e), 64, 0);
  finish_pass();

  // A fill in flight across MARK and CLEAR returns old data afterwards
  node = leaf_node(70);
  hold_node[node] = 1'b1;
  pass_start();
  scrub(70, 64, 0);
  scrub(71, 64, 0);
  wait_for_fill(node, 0, 4000);
  send_update(OP_MARK, 70, 0);
  wait_until_updates_idle(200);
  rewriting[70] = 1'b1;
  rewrite_extent(70, 1);
  send_update(OP_CLEAR, 70, 0);
  wait_until_updates_idle(200);
  wait_cycles(50);
  release_node(node);
  finish_pass();
  wait_cycles(CLEAR_WINDOW);
  earlier = fills_of(node);
  pass_start();
  scrub(70, 64, 0);
  scrub(71, 64, 0);
  finish_pass();
  if (fills_of(node) <= earlier)
    bench_error("the leaf of extent 70 was not filled again after its CLEAR");

  // A parent fill in flight across MARK, returning before the CLEAR
  node = (64'd1 << 14) + 22;
  hold_node[node] = 1'b1;
  pass_start();
  for (int e = 88; e < 92; e++)
    scrub(64'(e), 64, 0);
  wait_for_fill(node, 0, 6000);
  send_update(OP_MARK, 89, 0);
  wait_until_updates_idle(200);
  rewriting[89] = 1'b1;
  wait_cycles(20);
  release_node(node);
  wait_cycles(200);
  rewrite_extent(89, 1);
  send_update(OP_CLEAR, 89, 0);
  finish_pass();
  wait_cycles(CLEAR_WINDOW);
  pass_start();
  for (int e = 88; e < 92; e++)
    scrub(64'(e), 64, 0);
  finish_pass();
  check_counters();

  murphi_scenarios();

  // A core reset in the middle of open updates empties the table
  send_update(OP_MARK, 9100, 0);
  send_update(OP_MARK, 9101, 0);
  wait_until_updates_idle(400);
  core_reset_pulse();
  wait_until_running(4000);
  send_update(OP_MARK, 9100, 0);
  send_update(OP_CLEAR, 9100, 10);
  send_update(OP_CLEAR, 9101, 0);
  wait_until_updates_idle(400);
  check_counters();

  test_clear_timing();
endtask

// Scenarios from the protocol models' counterexamples
static task murphi_scenarios();
  longint unsigned node;
  longint unsigned extent;
  longint unsigned previous;
  longint marks;

  // Eight open extents, then a CLEAR is still taken and frees a row
  for (int k = 0; k < 8; k++)
    send_update(OP_MARK, 64'd9000 + 64'(k), 0);
  wait_until_updates_idle(400);
  marks = updates_accepted;
  send_update(OP_CLEAR, 9000, 0);
  send_update(OP_MARK, 9008, 0);
  wait_until_updates_idle(400);
  if (updates_accepted != marks + 2)
    bench_error("CLEAR and a ninth MARK were not taken with eight extents open");
  for (int k = 1; k <= 8; k++)
    send_update(OP_CLEAR, 64'd9000 + 64'(k), 0);

  // MARK of one extent and CLEAR of another that is not open, back to back
  send_update(OP_MARK, 9200, 0);
  send_update(OP_CLEAR, 9201, 0);
  send_update(OP_CLEAR, 9200, 0);
  wait_until_updates_idle(400);

  // MARK inside the CLEAR walk of the same extent keeps it open
  pass_start();
  scrub(300, 16, 0);
  scrub(301, 16, 0);
  finish_pass();
  send_update(OP_MARK, 300, 0);
  wait_until_updates_idle(200);
  rewriting[300] = 1'b1;
  send_update(OP_CLEAR, 300, 0);
  send_update(OP_MARK, 300, 1);
  wait_until_updates_idle(200);
  wait_cycles(CLEAR_WINDOW);
  pass_start();
  send_extent(32'd300, content_of(300, 42), 16, 0);
  scrub(301, 16, 0);
  finish_pass();
  rewrite_extent(300, 1);
  send_update(OP_CLEAR, 300, 0);
  wait_until_updates_idle(200);
  wait_cycles(CLEAR_WINDOW);
  pass_start();
  scrub(300, 16, 0);
  scrub(301, 16, 0);
  finish_pass();

  // A corrupt extent compared before its MARK keeps its MISMATCH
  pass_start();
  marks = verdict_records;
  scrub_corrupt(310, 16, 0);
  wait_for_records(marks + 1, 4000);
  send_update(OP_MARK, 310, 0);
  wait_until_updates_idle(200);
  scrub(311, 16, 0);
  finish_pass();
  send_update(OP_CLEAR, 310, 0);
  wait_until_updates_idle(200);

  // MARK at every offset from the end of an extent, so that some fill is
  // issued in the cycle of the MARK; the rewrite is checked one pass later
  previous = 0;
  for (int offset = 0; offset < 10; offset++) begin
    extent = 64'd400 + 64'(2 * offset);
    pass_start();
    if (previous != 0)
      scrub(previous, 16, 0);
    scrub(extent, 16, 0);
    wait_until_source_idle(2000);
    wait_cycles(offset);
    send_update(OP_MARK, extent, 0);
    wait_until_updates_idle(200);
    rewriting[extent] = 1'b1;
    wait_cycles(60);
    rewrite_extent(extent, 1);
    send_update(OP_CLEAR, extent, 0);
    finish_pass();
    wait_cycles(CLEAR_WINDOW);
    previous = extent;
  end
  pass_start();
  scrub(previous, 16, 0);
  finish_pass();

  // CLEAR of an extent that is not open, during a fill of its leaf
  node = leaf_node(210);
  hold_node[node] = 1'b1;
  pass_start();
  scrub(210, 16, 0);
  scrub(211, 16, 0);
  wait_for_fill(node, 0, 4000);
  send_update(OP_CLEAR, 210, 0);
  wait_until_updates_idle(200);
  release_node(node);
  finish_pass();
  check_counters();
endtask

// --------------------------------------------------------------------------
// Test: ordering
// --------------------------------------------------------------------------

static task test_ordering();
  longint unsigned base;
  longint unsigned marked [$];
  real rate;
  int pass_id;

  watchdog_limit = core_cycle + 90000;
  check_reference_vectors();
  start_block();
  configure(24, DEFAULT_BASE, default_key);
  verify_set(1'b1);

  // Sparse extents keep the full rate
  pass_start();
  rate_window_start();
  for (int e = 0; e < 64; e += 2)
    scrub(64'(e), 64, 0);
  wait_until_source_idle(8000);
  rate = rate_window_value();
  west_count_stalls = 1'b0;
  bench_note($sformatf("sparse extents: %0.2f bytes per cycle, %0d stall cycles", rate, west_not_ready_cycles));
  if (west_not_ready_cycles != 0)
    bench_error($sformatf("s_axis_tready fell for %0d cycles with sparse extents", west_not_ready_cycles));
  finish_pass();

  // A pass that ends in the middle of the tree
  corrupt_node((64'd1 << 22) + 26);
  pass_start();
  for (int e = 100; e < 110; e++)
    if (e == 109)
      scrub_corrupt(64'(e), 16, 0);
    else
      scrub(64'(e), 16, 0);
  finish_pass();

  // PASS_START while a pass is open ends that pass
  pass_start();
  for (int e = 200; e < 204; e++)
    if (e == 202)
      scrub_corrupt(64'(e), 64, 0);
    else
      scrub(64'(e), 64, 0);
  wait_until_source_idle(2000);
  pass_id = model_pass_id;
  pass_start();
  for (int e = 204; e < 208; e++)
    if (e == 205)
      scrub_corrupt(64'(e), 64, 0);
    else
      scrub(64'(e), 64, 0);
  wait_until_source_idle(2000);
  wait_drained(400);
  check_pass_verdicts(pass_id, 1'b0, 0);
  finish_pass();

  // The pass that such a PASS_START opens has no previous ID, so extents
  // below the last ID of the ended pass are hashed and no ORDER error counts
  pass_start();
  for (int e = 240; e < 244; e++)
    if (e == 241)
      scrub_corrupt(64'(e), 48, 0);
    else
      scrub(64'(e), 48, 0);
  wait_until_source_idle(2000);
  pass_id = model_pass_id;
  pass_start();
  for (int e = 228; e < 232; e++)
    if (e == 230)
      scrub_corrupt(64'(e), 48, 0);
    else
      scrub(64'(e), 48, 0);
  wait_until_source_idle(2000);
  apb_expect(REG_EXTENTS, 32'hFFFFFFFF, 32'(model_extents), "EXTENTS after lower IDs in the new pass");
  apb_expect(REG_ERRORS, 32'hFF, 32'(model_error_order), "ERRORS.ORDER after lower IDs in the new pass");
  wait_drained(400);
  check_pass_verdicts(pass_id, 1'b0, 0);
  finish_pass();
  check_counters();

  // Clearing VERIFY ends the pass, and later extents pass unhashed
  pass_start();
  scrub(300, 32, 0);
  scrub(301, 32, 0);
  pass_id = model_pass_id;
  wait_until_source_idle(2000);
  verify_set(1'b0);
  scrub(302, 32, 0);
  scrub(303, 32, 0);
  wait_until_delivered(2000);
  wait_drained(400);
  check_pass_verdicts(pass_id, 1'b0, 0);
  verify_set(1'b1);
  check_counters();

  // Order, range and length errors at depth 12
  verify_set(1'b0);
  configure(12, DEFAULT_BASE, default_key);
  verify_set(1'b1);
  pass_start();
  scrub(10, 4, 0);
  scrub(12, 4, 0);
  scrub(11, 4, 0);
  scrub(12, 4, 0);
  send_extent(32'd5000, content_of(5000, 0), 4, 0);
  send_extent(32'h0100_0014, content_of(20, 0), 4, 0);
  scrub(20, 4, 0);
  store_extent(30, content_of(30, 0), 4096);
  send_extent(32'd30, content_of(30, 0), 4100, 0);
  finish_pass();
  check_counters();

  // MARK without CLEAR held longer than the scoreboard can hold: seven open
  // extents each keep five waiting nodes, 35 entries for 32 places
  verify_set(1'b0);
  configure(24, DEFAULT_BASE, default_key);
  verify_set(1'b1);
  model_forced_retirement = 1'b1;
  base = 64'h3A0000;
  for (int k = 0; k < 7; k++)
    marked.push_back(base + 32 * k);
  foreach (marked[k])
    send_update(OP_MARK, marked[k], 2);
  wait_until_updates_idle(400);
  foreach (marked[k])
    rewriting[marked[k]] = 1'b1;
  pass_start();
  rate_window_start();
  for (int e = 0; e < 7 * 32 + 32; e++)
    if (rewriting.exists(base + 64'(e)))
      send_extent(32'(base + 64'(e)), content_of(base + 64'(e), 55), 64, 0);
    else
      scrub(base + 64'(e), 64, 0);

  // An eighth MARK while its extent is still in a lane
  wait_for_extent_start(base + 7 * 32 + 5, 40000);
  send_update(OP_MARK, base + 7 * 32 + 5, 0);
  marked.push_back(base + 7 * 32 + 5);
  wait_until_source_idle(40000);
  rate = rate_window_value();
  west_count_stalls = 1'b0;
  bench_note($sformatf("held updates: %0.2f bytes per cycle, %0d stall cycles", rate, west_not_ready_cycles));
  if (west_not_ready_cycles != 0)
    bench_error($sformatf("s_axis_tready fell for %0d cycles while updates were held", west_not_ready_cycles));
  finish_pass();
  foreach (marked[k]) begin
    store_extent(marked[k], content_of(marked[k], 0), 64);
    rewriting.delete(marked[k]);
    send_update(OP_CLEAR, marked[k], 2);
  end
  wait_until_updates_idle(400);
  model_forced_retirement = 1'b0;
  wait_cycles(CLEAR_WINDOW);
  pass_start();
  foreach (marked[k]) begin
    scrub(marked[k], 64, 0);
    scrub(marked[k] + 1, 64, 0);
  end
  finish_pass();
  check_counters();
endtask

// --------------------------------------------------------------------------
// Test: backpressure
// --------------------------------------------------------------------------

static task test_backpressure();
  longint unsigned first;
  real rate;
  int gaps;
  int full_rate_beats[2] = '{74, 200};

  watchdog_limit = core_cycle + 90000;
  check_reference_vectors();
  start_block();
  configure(16, DEFAULT_BASE, default_key);
  verify_set(1'b1);

  // Random east back-pressure, every beat checked
  east_drive_negedge  = 1'b1;
  east_ready_percent  = 55;
  source_idle_percent = 10;
  pass_start();
  for (int e = 0; e < 40; e++)
    scrub(64'(e), 1 + (e * 37) % 150, 0);
  finish_pass();
  east_ready_percent  = 100;
  source_idle_percent = 0;
  wait_until_delivered(2000);
  east_drive_negedge = 1'b0;

  // A 64-beat staging burst begins in every cycle of a block's 28-cycle slot
  pass_start();
  rate_window_start();
  gaps = 0;
  for (int g = 0; g < 28; g++) begin
    scrub(64'h100 + 64'(g), 128, g);
    gaps += g;
  end
  wait_until_source_idle(20000);
  west_count_stalls = 1'b0;
  bench_note($sformatf("aligned bursts: %0d beats, %0d idle cycles inserted, %0d stall cycles",
                       west_accepted, gaps, west_not_ready_cycles));
  if (west_not_ready_cycles != 0)
    bench_error($sformatf("s_axis_tready fell for %0d cycles with bursts aligned to a slot", west_not_ready_cycles));
  finish_pass();

  // 1,040-byte extents need more than 4/14 compressions a beat: known slower
  pass_start();
  rate_window_start();
  for (int e = 0; e < 24; e++)
    scrub(64'h200 + 64'(e), 65, 0);
  wait_until_source_idle(20000);
  rate = rate_window_value();
  west_count_stalls = 1'b0;
  bench_note($sformatf("1,040-byte extents: %0.2f bytes per cycle, %0d stall cycles (known slower case)",
                       rate, west_not_ready_cycles));
  finish_pass();
  check_counters();

  // Full-rate lengths of two and four chunks
  foreach (full_rate_beats[k]) begin
    pass_start();
    rate_window_start();
    for (int e = 0; e < 100; e++)
      scrub(64'h800 + 64'(k * 128 + e), full_rate_beats[k], 0);
    wait_until_source_idle(40000);
    rate = rate_window_value();
    west_count_stalls = 1'b0;
    bench_note($sformatf("%0d-byte extents: %0.2f bytes per cycle, %0d stall cycles",
                         full_rate_beats[k] * 16, rate, west_not_ready_cycles));
    if (west_not_ready_cycles != 0)
      bench_error($sformatf("s_axis_tready fell for %0d cycles on %0d-byte extents, a full-rate length",
                            west_not_ready_cycles, full_rate_beats[k] * 16));
    finish_pass();
  end
  check_counters();

  // Chunk merges and tree parents waiting for a lane together. Extents of
  // 1.5 to 2 KiB keep the lanes busy, and stored parents are corrupt in four
  // separate subtrees, so a parent that is lost or built from the wrong
  // halves shows as a missing or wrong verdict.
  first = 64'h400;
  corrupt_node((64'd1 << 15) + ((first + 4) >> 1));
  corrupt_node((64'd1 << 14) + ((first + 16) >> 2));
  corrupt_node((64'd1 << 13) + ((first + 40) >> 3));
  corrupt_node((64'd1 << 12) + ((first + 48) >> 4));
  pass_start();
  for (int e = 0; e < 192; e++)
    if (e == 27)
      scrub_corrupt(first + 64'(e), 96 + (e * 11) % 33, 0);
    else
      scrub(first + 64'(e), 96 + (e * 11) % 33, 0);
  finish_pass();
  check_counters();
endtask

// --------------------------------------------------------------------------
// Test: resets
// --------------------------------------------------------------------------

static task test_resets();
  logic [31:0] value;
  bit error;
  bit completed;
  int expected_pass;
  real offset;

  watchdog_limit = core_cycle + 200000;
  check_reference_vectors();
  start_block();
  configure(4, DEFAULT_BASE, default_key);
  verify_set(1'b1);

  // Core reset alone in mid-traffic
  pass_start();
  for (int e = 0; e < 8; e++)
    scrub(64'(e), 64, 0);
  send_update(OP_MARK, 12, 100);
  send_update(OP_CLEAR, 12, 20);
  wait_for_extent_start(3, 4000);
  wait_cycles(random_range(1, 40));
  #0.3;
  core_reset_pulse();
  send_extent(32'd9, content_of(9, 1), 8, 0);
  send_update(2'd0, 9, 0);
  repeat (1) @(posedge pclk);
  wait_until_running(4000);
  wait_until_delivered(2000);
  wait_until_updates_idle(400);
  check_counters();
  pass_start();
  for (int e = 0; e < 16; e++)
    scrub(64'(e), 16, 0);
  finish_pass();
  check_counters();

  // A long core reset: counter reads fail while the core is held
  core_reset_assert();
  repeat (8) @(posedge pclk);
  apb_expect(REG_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET, "STATUS.CORE_RESET during core reset");
  apb_transfer(1'b0, REG_EXTENTS, 32'h0, value, error, completed);
  if (!error || value != 0)
    bench_error($sformatf("counter read during core reset gave %08h with PSLVERR %b, expected 0 with PSLVERR",
                          value, error));
  apb_expect(REG_CTRL, 32'h1, CTRL_VERIFY, "CTRL.VERIFY kept through a core reset");
  #0.2;
  core_reset_release();
  wait_until_running(4000);

  // APB reset alone in mid-traffic, key and geometry at their reset values so
  // that the extent being hashed keeps its configuration
  verify_set(1'b0);
  configure(0, 40'h0, 256'h0);
  verify_set(1'b1);
  pass_start();
  scrub(0, 256, 0);
  for (int k = 1; k < 6; k++)
    send_extent(32'(k), content_of(64'(k), 5), 32, 0);
  wait_for_extent_start(0, 2000);
  wait_cycles(40);
  apb_reset_pulse();
  apb_expect(REG_EXTENTS, 32'hFFFFFFFF, 32'(model_extents), "EXTENTS in the first access after presetn");
  apb_expect(REG_CTRL, 32'hF, 32'h0, "CTRL after presetn");
  apb_expect(REG_GEOMETRY, 32'h1F, 32'h0, "GEOMETRY after presetn");
  wait_until_delivered(4000);
  wait_drained(400);
  check_pass_verdicts(model_pass_id, 1'b0, 0);
  check_counters();

  // TAP reset alone in mid-traffic
  verify_set(1'b1);
  pass_start();
  scrub(0, 256, 0);
  wait_for_extent_start(0, 2000);
  tap_reset_pulse();
  tap_check_reset_idcode("in the first tck cycles after trst_n");
  finish_pass();

  // All three together at their minimum lengths, then a first access on each
  wait_drained(400);
  core_reset_assert();
  apb_reset_assert();
  trst_n = 1'b0;
  fork
    begin
      fork
        repeat (40) @(posedge core_clk);
        repeat (3) @(posedge pclk);
      join
      #0.1;
      core_reset_release();
      send_extent(32'd1, content_of(1, 1), 4, 0);
      send_update(OP_MARK, 0, 0);
      send_update(OP_CLEAR, 0, 0);
    end
    begin
      repeat (4) @(posedge pclk);
      #0.1;
      apb_reset_release();
      apb_expect(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID in the first access after presetn");
    end
    begin
      repeat (2) @(posedge tck);
      #0.1;
      trst_n = 1'b1;
      tap_check_reset_idcode("in the first tck cycles after trst_n");
    end
  join
  wait_until_running(4000);
  wait_until_delivered(2000);
  wait_until_updates_idle(400);
  check_counters();
  configure(4, DEFAULT_BASE, default_key);
  verify_set(1'b1);
  pass_start();
  for (int e = 0; e < 16; e++)
    scrub(64'(e), 16, 0);
  finish_pass();
  check_counters();

  // presetn swept over the cycles of a counter read
  for (int step = 0; step < 28; step++) begin
    offset = 3.1 * step;
    pass_start();
    expected_pass = model_pass_id;
    fork
      apb_transfer(1'b0, REG_PASS_ID, 32'h0, value, error, completed);
      begin
        #(offset);
        apb_reset_assert();
      end
    join
    if (completed && (error || value != 32'(expected_pass)))
      bench_error($sformatf("PASS_ID read before presetn at %0.1f ns gave %08h PSLVERR %b, expected %0d",
                            offset, value, error, expected_pass));
    repeat (4) @(posedge pclk);
    #0.1;
    apb_reset_release();
    apb_expect(REG_PASS_ID, 32'hFFFFFFFF, 32'(expected_pass),
               $sformatf("PASS_ID in the first access after presetn at %0.1f ns", offset));
  end

  // core_rst_n swept over the cycles of a counter read
  for (int step = 0; step < 28; step++) begin
    offset = 3.1 * step;
    pass_start();
    pass_start();
    expected_pass = model_pass_id;
    fork
      apb_transfer(1'b0, REG_PASS_ID, 32'h0, value, error, completed);
      begin
        #(offset);
        core_reset_pulse();
      end
    join
    if (!((value == 32'(expected_pass) && !error) || value == 0))
      bench_error($sformatf("PASS_ID read across a core reset at %0.1f ns gave %08h PSLVERR %b, expected %0d or 0",
                            offset, value, error, expected_pass));
    apb_transfer(1'b0, REG_PASS_ID, 32'h0, value, error, completed);
    if (value != 0)
      bench_error($sformatf("PASS_ID in the first access after a core reset at %0.1f ns reads %08h, expected 0",
                            offset, value));
    wait_until_running(4000);
    apb_expect(REG_PASS_ID, 32'hFFFFFFFF, 32'h0, "PASS_ID after a core reset");
  end
  check_counters();
endtask

// --------------------------------------------------------------------------
// Test: tap_reset
// --------------------------------------------------------------------------

static task test_tap_reset();
  logic [31:0] status;
  int cycles;
  bit bit_out;
  longint earlier [$];
  longint unsigned first;

  watchdog_limit = core_cycle + 90000;
  check_reference_vectors();
  start_block();
  configure(24, DEFAULT_BASE, default_key);

  // trst_n with tck stopped in the middle of a scan that would set START
  jtag_instruction(IR_MBIST_CTRL);
  jtag_step(1'b1, 1'b0, bit_out);
  jtag_step(1'b0, 1'b0, bit_out);
  jtag_step(1'b0, 1'b1, bit_out);
  jtag_step(1'b0, 1'b0, bit_out);
  @(negedge tck);
  tck_enable = 1'b0;
  tap_checks = 1'b0;
  #40;
  if (!tdo_en)
    bench_error("tdo_en low in Shift-DR before trst_n");
  trst_n = 1'b0;
  #5;
  if (tdo_en)
    bench_error("tdo_en still high 5 ns after trst_n fell with tck stopped");
  #200;
  trst_n = 1'b1;
  #100;
  tck_enable = 1'b1;
  tap_checks = 1'b1;
  tap_check_reset_idcode("after trst_n with tck stopped");
  mbist_status(status);
  if (status[2] || status[0])
    bench_error($sformatf("MBIST ran after a trst_n that interrupted a START scan: %s", mbist_text(status)));

  // MBIST start during traffic is refused
  verify_set(1'b1);
  pass_start();
  first = 64'h40000;
  rate_window_start();
  for (int e = 0; e < 40; e++)
    scrub(first + 64'(e), 64, 0);
  wait_cycles(300);
  open_from = core_cycle;
  open_until = core_cycle + 100000;
  mbist_control(2'b01);
  mbist_status(status);
  if (!status[3] || status[2])
    bench_error($sformatf("MBIST start during traffic gave %s, expected REFUSED", mbist_text(status)));
  mbist_control(2'b00);
  apb_expect(REG_STATUS, STATUS_MBIST_BUSY | STATUS_INIT_BUSY, 32'h0, "STATUS after a refused MBIST start");
  open_until = core_cycle;
  wait_until_source_idle(8000);
  west_count_stalls = 1'b0;
  bench_note($sformatf("refused MBIST start: %0d stall cycles in the stream", west_not_ready_cycles));
  finish_pass();

  // trst_n during a run: the run ends and its status stays readable
  verify_set(1'b0);
  wait_drained(100);
  mbist_window = 1'b1;
  mbist_control(2'b01);
  jtag_idle(20);
  tap_reset_pulse();
  jtag_idle(3);
  wait_cycles(3000);
  mbist_status(status);
  if (status[3:0] != 4'b0001)
    bench_error($sformatf("MBIST after trst_n in mid-run gave %s, expected DONE", mbist_text(status)));
  wait_ports_ready(4000);
  mbist_window = 1'b0;

  // An aborted run: the tags of the top extents would otherwise read as valid
  first = 64'hFFFC00;
  mbist_window = 1'b1;
  mbist_control(2'b01);
  jtag_idle(8);
  mbist_control(2'b10);
  mbist_status(status);
  mbist_control(2'b00);
  if (status[0] || status[2])
    bench_error($sformatf("MBIST after ABORT gave %s, expected neither DONE nor BUSY", mbist_text(status)));
  wait_ports_ready(4000);
  for (int e = 0; e < 16; e++)
    earlier.push_back(fills_of(leaf_node(first + 64'(e))));
  verify_set(1'b1);
  pass_start();
  for (int e = 0; e < 16; e++)
    scrub(first + 64'(e), 16 * (1 + e % 4), 0);
  finish_pass();
  for (int e = 0; e < 16; e++)
    if (fills_of(leaf_node(first + 64'(e))) <= earlier[e])
      bench_error($sformatf("leaf of extent %06h was not filled after the aborted MBIST", first + 64'(e)));
  check_counters();

  // The run after an aborted one ends with DONE
  verify_set(1'b0);
  wait_drained(100);
  mbist_run(status, cycles);
  if (status[3:0] != 4'b0001)
    bench_error($sformatf("MBIST after an aborted run gave %s, expected DONE only", mbist_text(status)));
  wait_ports_ready(4000);
endtask
