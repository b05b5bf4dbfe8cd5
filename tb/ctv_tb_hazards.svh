// ==========================================================================
// ctv_tb_hazards.svh: pass overlap, reconfiguration, reset edge and rate tests
// ==========================================================================

localparam logic [39:0]  OTHER_BASE = DEFAULT_BASE ^ (40'd1 << 36);
localparam logic [39:0]  FAR_BASE   = 40'h51_2000_0000;
localparam logic [255:0] OTHER_KEY  =
  256'h0F1E2D3C_4B5A6978_8796A5B4_C3D2E1F0_01122334_45566778_899AABBC_CDDEEFF0;

// --------------------------------------------------------------------------
// Case bookkeeping
// --------------------------------------------------------------------------

static string           hazard_case;
static int              hazard_cases;
static int              hazard_errors_before;
static string           hazard_failures [$];
static verdict_record_t hazard_records [$];

static function void hazard_error(input string text);
  bench_error($sformatf("%s: %s", hazard_case, text));
endfunction

static function void forget_model();
  stored_extent.delete();
  stored_leaf.delete();
  stored_parent.delete();
  stored_corruption.delete();
  rewriting.delete();
  hold_node.delete();
  error_node.delete();
  fill_count.delete();
  pass_leaves.delete();
  stale_allowances.delete();
  fill_errors.delete();
  marked.delete();
  clear_timed.delete();
  verdicts_received.delete();
  model_forced_retirement = 1'b0;
endfunction

// Each case starts from a fresh block, because pass numbers restart at core
// reset and a warm cache would hide fills
static task hazard_begin(input string name, input longint budget);
  forget_model();
  hazard_case          = name;
  hazard_errors_before = error_count;
  hazard_cases++;
  watchdog_limit = core_cycle + budget;
  bench_note($sformatf("CASE %s", name));
  start_block();
endtask

static task hazard_end();
  int errors;
  errors = error_count - hazard_errors_before;
  if (errors == 0)
    bench_note($sformatf("CASE %s PASS", hazard_case));
  else begin
    bench_note($sformatf("CASE %s FAIL, %0d errors", hazard_case, errors));
    hazard_failures.push_back(hazard_case);
  end

  // The error limit counts each case on its own, so that every case runs
  error_count = hazard_errors_before;
endtask

static function bit hazard_clean();
  return error_count == hazard_errors_before;
endfunction

static function void hazard_summary();
  string names;
  if (hazard_failures.size() == 0)
    return;
  names = hazard_failures[0];
  for (int i = 1; i < hazard_failures.size(); i++)
    names = {names, ", ", hazard_failures[i]};
  finish_fail($sformatf("%0d of %0d cases failed: %s", hazard_failures.size(), hazard_cases, names));
endfunction

// --------------------------------------------------------------------------
// Verdict expectations
// --------------------------------------------------------------------------

static function string kind_name(input logic [3:0] kind);
  case (kind)
    KIND_MISMATCH:   return "MISMATCH";
    KIND_TREE_FAULT: return "TREE_FAULT";
    KIND_STALE:      return "STALE";
    KIND_FILL_ERROR: return "FILL_ERROR";
    default:         return $sformatf("kind %0d", kind);
  endcase
endfunction

// Every record since the last pass check, read before the model takes them
static task collect_records();
  wait_drained(400);
  hazard_records = verdicts_received;
endtask

static function void expect_record(input logic [3:0] kind, input longint unsigned node, input int level,
                                   input longint unsigned first);
  int count;
  count = 0;
  foreach (hazard_records[i])
    if (record_kind(hazard_records[i]) == kind && 64'(record_node(hazard_records[i])) == node
        && int'(record_level(hazard_records[i])) == level && 64'(record_first(hazard_records[i])) == first)
      count++;
  if (count != 1)
    hazard_error($sformatf("%0d records of %s node %0d level %0d first %0d, expected exactly one",
                           count, kind_name(kind), node, level, first));
endfunction

static function void expect_record_count(input int count);
  if (hazard_records.size() == count)
    return;
  hazard_error($sformatf("%0d verdict records, expected %0d", hazard_records.size(), count));
  foreach (hazard_records[i])
    bench_note($sformatf("  received %s", record_text(hazard_records[i])));
endfunction

static function void expect_all_claimed();
  foreach (verdicts_received[i])
    hazard_error($sformatf("verdict %s belongs to no pass of the case", record_text(verdicts_received[i])));
  verdicts_received.delete();
endfunction

// The model's check of every pass of the case, once the expected records
// are there. After a failure it would only repeat it.
static task check_case_passes(input int first_pass, input int last_pass);
  if (!hazard_clean()) begin
    bench_note("model check left out after the failures above");
    verdicts_received.delete();
    return;
  end
  for (int p = first_pass; p <= last_pass; p++)
    check_pass_verdicts(p, 1'b0, 0);
  expect_all_claimed();
  check_counters();
endtask

static function int record_pass_of(input logic [3:0] kind, input longint unsigned node);
  foreach (hazard_records[i])
    if (record_kind(hazard_records[i]) == kind && 64'(record_node(hazard_records[i])) == node)
      return int'(record_pass(hazard_records[i]));
  return -1;
endfunction

// --------------------------------------------------------------------------
// Stream steps
// --------------------------------------------------------------------------

// The stored extent with one bit inverted (bit 100 of its fourth beat)
static function void send_flipped(input longint unsigned extent, input int beats);
  logic [63:0] content;
  if (!stored_extent.exists(extent) || int'(stored_extent[extent].beats) != beats)
    store_extent(extent, content_of(extent, 0), beats);
  content = stored_extent[extent].content;
  send_extent(32'(extent), {4'd3, 12'h0, 16'(3 * 128 + 100), content[31:0]}, beats, 0);
endfunction

static function int pass_length(input int extent);
  return extent == 7 ? 64 : 40 + (extent * 7) % 25;
endfunction

// --------------------------------------------------------------------------
// Test: overlap
// --------------------------------------------------------------------------

// Extent 12 is still in a lane when the second pass ends. Leaves 12 and 13
// must still pair, and node 22 is stored wrong, so the pair gives one
// TREE_FAULT. The first pass ends by PASS_START (way 0), by PASS_END (way 1)
// or by clearing VERIFY (way 2). The last two take two more register writes
// before the second pass, so extent 12 is a whole chunk there to stay in
// its lane.
static task overlap_pair_across(input int way);
  int first_pass;

  case (way)
    0:       hazard_begin("pair_across_start", 30000);
    1:       hazard_begin("pair_across_end", 30000);
    default: hazard_begin("pair_across_verify", 30000);
  endcase
  configure(5, DEFAULT_BASE, default_key);
  corrupt_node(22);
  verify_set(1'b1);

  // First pass
  pass_start();
  first_pass = model_pass_id;
  scrub(12, way == 0 ? 29 : 64, 0);
  scrub(13, 6, 0);
  wait_until_source_idle(2000);

  // No wait for the crossing between these writes, to keep the second pass short
  if (way == 1) begin
    apb_write(REG_CTRL, CTRL_VERIFY | CTRL_PASS_END);
    model_pass_open = 1'b0;
  end else if (way == 2) begin
    apb_write(REG_CTRL, 32'h0);
    model_pass_open = 1'b0;
    apb_write(REG_CTRL, CTRL_VERIFY);
  end
  // Second pass
  pass_start();
  scrub(14, 6, 0);
  scrub(15, 6, 0);
  pass_end();
  bench_note($sformatf("leaf of extent 12 filled %0d times when the second pass ended", fills_of(leaf_node(12))));

  collect_records();
  expect_record(KIND_TREE_FAULT, 22, 1, 12);
  expect_record_count(1);
  check_case_passes(first_pass, first_pass + 1);
  hazard_end();
endtask

// An extent of 33 beats (8, or 24 when the first copy is the bad one) is
// sent again in the next pass while its first copy is still in a lane. One
// of the copies has one bit inverted, and only that copy's leaf may differ.
static task overlap_same_extent(input bit first_bad);
  longint unsigned extent;
  int first_pass;
  int pass_seen;

  extent = first_bad ? 24 : 8;
  hazard_begin(first_bad ? "same_extent_first_bad" : "same_extent_second_bad", 30000);
  configure(5, DEFAULT_BASE, default_key);
  verify_set(1'b1);

  // First copy
  pass_start();
  first_pass = model_pass_id;
  if (first_bad)
    send_flipped(extent, 33);
  else
    scrub(extent, 33, 0);
  scrub(extent + 1, 14, 0);
  wait_until_source_idle(2000);

  // Second copy
  pass_start();
  if (first_bad)
    scrub(extent, 33, 0);
  else
    send_flipped(extent, 33);
  scrub(extent + 1, 14, 0);
  wait_for_extent_start(extent, 2000);
  bench_note($sformatf("leaf of extent %0d filled %0d times when its second copy started", extent,
                       fills_of(leaf_node(extent))));
  pass_end();

  collect_records();
  expect_record(KIND_MISMATCH, leaf_node(extent), 0, extent);
  expect_record_count(1);
  pass_seen = record_pass_of(KIND_MISMATCH, leaf_node(extent));
  if (!first_bad && pass_seen >= 0 && pass_seen != first_pass + 1)
    hazard_error($sformatf("MISMATCH of the second copy carries pass %0d, expected %0d", pass_seen, first_pass + 1));
  check_case_passes(first_pass, first_pass + 1);
  hazard_end();
endtask

static task wait_for_beats(input longint unsigned extent, input int beats, input int limit);
  int cycles;
  cycles = 0;
  @(posedge core_clk);
  #0.1;
  while (!(west_in_extent && 64'(west_user) == extent && west_beats >= beats)) begin
    @(posedge core_clk);
    #0.1;
    cycles++;
    if (cycles > limit)
      finish_fail($sformatf("extent %0d did not reach %0d beats within %0d cycles", extent, beats, limit));
  end
endtask

// Reports a block that never drains as a failure of the case, so that the
// next case still runs from its own reset
static task hazard_wait_drained(input int polls, output bit drained);
  logic [31:0] status;
  drained = 1'b0;
  for (int count = 0; count <= polls && !drained; count++) begin
    apb_read(REG_STATUS, status);
    drained = (status & STATUS_DRAINED) != 0 && east_expect.size() == 0 && !vrd_have_low && updates_idle()
              && fills_outstanding.size() == 0;
  end
  if (!drained)
    hazard_error($sformatf("STATUS.DRAINED still 0 after %0d reads (STATUS %08h)", polls, status));
  wait_cycles(32);
endtask

// Leaf 12 of a single beat waits for extent 13 of 4,096 beats while eight
// passes end: seven PASS_START writes from beat 17 of extent 13 on, then a
// PASS_END (way 0) or an eighth PASS_START (way 1). The eighth start would
// reuse the epoch of the first pass, so it waits and the PASS_END after
// extent 13 cancels it. Node 22 is stored wrong, so the pair must still give
// one TREE_FAULT.
static task overlap_pair_eight_ends(input int way);
  int first_pass;
  int beats_at_end;
  bit drained;

  hazard_begin(way == 0 ? "pair_eight_ends" : "pair_eight_starts", 40000);
  configure(5, DEFAULT_BASE, default_key);
  corrupt_node(22);
  verify_set(1'b1);
  pass_start();
  first_pass = model_pass_id;
  scrub(12, 1, 0);
  scrub(13, 4096, 0);

  // Pass ends inside extent 13
  wait_for_beats(13, 17, 2000);
  for (int k = 0; k < 7; k++) begin
    apb_write(REG_CTRL, CTRL_VERIFY | CTRL_PASS_START);
    model_pass_begin();
  end
  if (way == 0)
    apb_write(REG_CTRL, CTRL_VERIFY | CTRL_PASS_END);
  else
    apb_write(REG_CTRL, CTRL_VERIFY | CTRL_PASS_START);
  model_pass_open = 1'b0;
  #0.1;
  beats_at_end = west_in_extent && west_user == 32'd13 ? west_beats : -1;
  bench_note($sformatf("last CTRL write completed with %0d beats of extent 13 accepted", beats_at_end));
  if (beats_at_end < 0)
    hazard_error("extent 13 ended before the eighth pass end, so its leaf was not in flight");

  wait_until_source_idle(8000);
  if (way == 1) begin
    apb_write(REG_CTRL, CTRL_VERIFY | CTRL_PASS_END);
    wait_crossing();
  end

  hazard_wait_drained(400, drained);
  hazard_records = verdicts_received;
  expect_record(KIND_TREE_FAULT, 22, 1, 12);
  expect_record_count(1);
  if (drained)
    check_case_passes(first_pass, first_pass + 7);
  hazard_end();
endtask

static task test_overlap();
  check_reference_vectors();
  overlap_pair_across(0);
  overlap_pair_across(1);
  overlap_pair_across(2);
  overlap_same_extent(1'b0);
  overlap_same_extent(1'b1);
  overlap_pair_eight_ends(0);
  overlap_pair_eight_ends(1);
  hazard_summary();
endtask

// --------------------------------------------------------------------------
// Test: clear timing
// --------------------------------------------------------------------------

static longint unsigned timed_extents [$];
static logic [3:0]      timed_kinds [$];
static string           timed_notes [$];

static function string cycles_text(input int cycles);
  return cycles == 1 ? "1 cycle" : $sformatf("%0d cycles", cycles);
endfunction

static task settle();
  @(posedge core_clk);
  #0.1;
endtask

// From just past an edge. An item queued here is presented at the next edge
// and can be accepted at the one after.
static task wait_until_cycle(input longint cycle);
  while (core_cycle < cycle)
    settle();
endtask

// The update is queued update_delay cycles after the extent (before it when
// negative), so without back-pressure it reaches the port that many cycles
// after the first beat
static task send_extent_with_update(input longint unsigned extent, input int beats, input logic [1:0] opcode,
                                    input int update_delay, output logic [7:0] tag, output longint start);
  tag = update_tag;
  update_accept_cycle.delete(tag);
  update_ack_cycle.delete(tag);
  extent_first_beat.delete(extent);
  settle();
  start = core_cycle;
  if (update_delay >= 0) begin
    scrub(extent, beats, 0);
    wait_until_cycle(start + update_delay);
    send_update(opcode, extent, 0);
  end else begin
    send_update(opcode, extent, 0);
    wait_until_cycle(start - update_delay);
    scrub(extent, beats, 0);
  end
endtask

static task send_timed_update(input logic [1:0] opcode, input longint unsigned extent, input longint cycle,
                              output logic [7:0] tag);
  tag = update_tag;
  update_accept_cycle.delete(tag);
  update_ack_cycle.delete(tag);
  wait_until_cycle(cycle);
  send_update(opcode, extent, 0);
endtask

static task wait_port_cycles(input longint unsigned extent, input logic [7:0] tag,
                             output longint first, output longint accepted, output longint acknowledged);
  int cycles;
  cycles = 0;
  while (!extent_first_beat.exists(extent) || !update_ack_cycle.exists(tag)) begin
    settle();
    cycles++;
    if (cycles > 400)
      finish_fail($sformatf("extent %0d or update tag %02h not seen at the ports within 400 cycles", extent, tag));
  end
  first        = extent_first_beat[extent];
  accepted     = update_accept_cycle[tag];
  acknowledged = update_ack_cycle[tag];
endtask

static function bit leaf_record_seen(input longint unsigned extent);
  foreach (verdicts_received[i])
    if (64'(record_node(verdicts_received[i])) == leaf_node(extent))
      return 1'b1;
  return 1'b0;
endfunction

static task wait_for_leaf_record(input longint unsigned extent, input int limit);
  for (int cycles = 0; cycles < limit && !leaf_record_seen(extent); cycles++)
    @(posedge core_clk);
endtask

static task mark_and_wait(input longint unsigned extent);
  send_update(OP_MARK, extent, 0);
  wait_until_updates_idle(200);
endtask

static task clear_and_wait(input longint unsigned extent);
  send_update(OP_CLEAR, extent, 0);
  wait_until_updates_idle(200);
endtask

static task clear_timing_begin(input string name, input int depth, input longint budget);
  hazard_begin(name, budget);
  timed_extents.delete();
  timed_kinds.delete();
  timed_notes.delete();
  configure(depth, DEFAULT_BASE, default_key);
  for (int e = 0; e < (1 << depth); e++)
    corrupt_node(leaf_node(64'(e)));
  verify_set(1'b1);
  extent_first_beat.delete();
  extent_timing = 1'b1;
  pass_start();
endtask

// The verdict that the timing at the ports calls for, also given to the
// model as the leaf's STALE flag
static function void judge_leaf(input longint unsigned extent, input logic [3:0] kind, input string note);
  bit found;
  found = 1'b0;
  foreach (pass_leaves[i])
    if (pass_leaves[i].pass_id == 16'(model_pass_id) && 64'(pass_leaves[i].extent) == extent) begin
      pass_leaves[i].stale = kind == KIND_STALE;
      found = 1'b1;
    end
  if (!found)
    hazard_error($sformatf("extent %0d was not hashed", extent));
  timed_extents.push_back(extent);
  timed_kinds.push_back(kind);
  timed_notes.push_back(note);
endfunction

static task clear_timing_end();
  int pass_id;
  pass_id = model_pass_id;
  pass_end();
  collect_records();
  extent_timing = 1'b0;
  foreach (timed_extents[i]) begin
    logic [3:0] other;
    other = timed_kinds[i] == KIND_STALE ? KIND_MISMATCH : KIND_STALE;
    foreach (hazard_records[j])
      if (64'(record_node(hazard_records[j])) == leaf_node(timed_extents[i]) && record_kind(hazard_records[j]) == other)
        hazard_error($sformatf("%s for the leaf of extent %0d, %s, expected %s", kind_name(other), timed_extents[i],
                               timed_notes[i], kind_name(timed_kinds[i])));
    expect_record(timed_kinds[i], leaf_node(timed_extents[i]), 0, timed_extents[i]);
  end
  expect_record_count(timed_extents.size());
  check_case_passes(pass_id, pass_id);
  hazard_end();
endtask

// MARK(e) is acknowledged, then CLEAR(e), and the first beat of e comes from
// 4 cycles before the CLEAR's acknowledge up to the acknowledge itself. The
// walk of the 5 sets at depth 4 starts 3 cycles before the acknowledge, so
// e is open at each of these beats and its leaf is STALE. The first point,
// 30 cycles after the acknowledge, also measures the acknowledge latency.
static task clear_walk_first_beat();
  int planned [6] = '{30, -4, -3, -2, -1, 0};
  bit reached [int];
  int latency;
  int offset;
  longint unsigned extent;
  logic [7:0] tag;
  longint start;
  longint first;
  longint accepted;
  longint acknowledged;

  clear_timing_begin("clear_walk_first_beat", 4, 40000);
  latency = 5;
  foreach (planned[i]) begin
    extent = 64'(1 + 2 * i);
    clear_timed[extent] = 1'b1;
    mark_and_wait(extent);
    wait_cycles(8);
    send_extent_with_update(extent, 1 + i % 3, OP_CLEAR, -(latency + planned[i]), tag, start);
    wait_port_cycles(extent, tag, first, accepted, acknowledged);
    latency = int'(acknowledged - accepted);
    offset  = int'(first - acknowledged);
    reached[offset] = 1'b1;
    bench_note($sformatf("extent %0d: CLEAR acknowledged %0d cycles after acceptance, first beat %0d cycles from it",
                         extent, latency, offset));
    wait_for_leaf_record(extent, 3000);
    wait_until_updates_idle(200);
    if (offset == 0)
      judge_leaf(extent, KIND_STALE, "first beat in the cycle of the CLEAR's acknowledge");
    else if (offset < 0)
      judge_leaf(extent, KIND_STALE, $sformatf("first beat %s before the CLEAR's acknowledge", cycles_text(-offset)));
    else if (offset >= 30)
      judge_leaf(extent, KIND_MISMATCH, $sformatf("first beat %s after the CLEAR's acknowledge", cycles_text(offset)));
    else
      hazard_error($sformatf("first beat of extent %0d at %0d cycles after the CLEAR's acknowledge, planned %0d",
                             extent, offset, planned[i]));
  end
  for (int k = -4; k < 0; k++)
    if (!reached.exists(k))
      hazard_error($sformatf("no first beat came %s before a CLEAR's acknowledge", cycles_text(-k)));
  if (!reached.exists(0))
    hazard_error("no first beat came in the cycle of a CLEAR's acknowledge");
  clear_timing_end();
endtask

// CLEAR(e) of an extent that was never marked, accepted from 2 to 80 cycles
// after its first beat, so also while its leaf enters the tree table. The
// leaf must be compared once the walk has ended.
static task clear_after_first_beat();
  int offset;
  string offsets;
  longint unsigned extent;
  logic [7:0] tag;
  longint start;
  longint first;
  longint accepted;
  longint acknowledged;

  clear_timing_begin("clear_after_first_beat", 6, 60000);
  offsets = "";
  for (int i = 0; 2 + 3 * i <= 80; i++) begin
    extent = 64'(2 * i);
    clear_timed[extent] = 1'b1;
    send_extent_with_update(extent, 1 + i % 3, OP_CLEAR, 2 + 3 * i, tag, start);
    wait_port_cycles(extent, tag, first, accepted, acknowledged);
    offset  = int'(accepted - first);
    offsets = {offsets, $sformatf(" %0d", offset)};
    wait_for_leaf_record(extent, 3000);
    wait_until_updates_idle(200);
    if (offset < 1)
      hazard_error($sformatf("CLEAR(%0d) accepted %0d cycles before the first beat, planned after it", extent, -offset));
    judge_leaf(extent, KIND_MISMATCH, $sformatf("CLEAR accepted %s after the first beat", cycles_text(offset)));
  end
  bench_note($sformatf("CLEAR accepted after the first beat by:%s cycles", offsets));
  clear_timing_end();
endtask

// MARK(e) accepted from 4 cycles before to 40 cycles after e's first beat,
// then CLEAR(e) once the leaf has a verdict; last, MARK and CLEAR both within
// a few cycles of the first beat. The leaf's fill is held until the MARK is
// acknowledged, so the leaf cannot be compared before it.
static task mark_after_first_beat();
  int planned [15] = '{-4, -2, -1, 0, 1, 2, 3, 4, 6, 8, 12, 16, 24, 32, 40};
  int planned_pairs [3][2] = '{'{1, 2}, '{2, 3}, '{3, 6}};
  int offset;
  int clear_offset;
  string offsets;
  longint unsigned extent;
  logic [7:0] tag;
  logic [7:0] clear_tag;
  longint start;
  longint first;
  longint accepted;
  longint acknowledged;

  clear_timing_begin("mark_after_first_beat", 6, 80000);
  offsets = "";
  foreach (planned[i]) begin
    extent = 64'(1 + 2 * i);
    hold_node[leaf_node(extent)] = 1'b1;
    send_extent_with_update(extent, 1 + i % 3, OP_MARK, planned[i], tag, start);
    wait_port_cycles(extent, tag, first, accepted, acknowledged);
    offset  = int'(accepted - first);
    offsets = {offsets, $sformatf(" %0d", offset)};
    release_node(leaf_node(extent));
    wait_for_leaf_record(extent, 3000);
    clear_and_wait(extent);
    judge_leaf(extent, KIND_STALE, $sformatf("MARK accepted %0d cycles from the first beat", offset));
  end
  bench_note($sformatf("MARK accepted after the first beat by:%s cycles", offsets));

  // MARK and CLEAR
  foreach (planned_pairs[i]) begin
    extent = 64'(1 + 2 * (15 + i));
    clear_timed[extent] = 1'b1;
    hold_node[leaf_node(extent)] = 1'b1;
    send_extent_with_update(extent, 1 + i % 3, OP_MARK, planned_pairs[i][0], tag, start);
    send_timed_update(OP_CLEAR, extent, start + planned_pairs[i][1], clear_tag);
    wait_port_cycles(extent, clear_tag, first, accepted, acknowledged);
    offset       = int'(update_accept_cycle[tag] - first);
    clear_offset = int'(accepted - first);
    release_node(leaf_node(extent));
    wait_for_leaf_record(extent, 3000);
    wait_until_updates_idle(200);
    if (offset < 0 || clear_offset > 8)
      hazard_error($sformatf("MARK and CLEAR of extent %0d accepted %0d and %0d cycles after the first beat, planned %0d and %0d",
                             extent, offset, clear_offset, planned_pairs[i][0], planned_pairs[i][1]));
    judge_leaf(extent, KIND_STALE, $sformatf("MARK and CLEAR accepted %0d and %0d cycles after the first beat",
                                             offset, clear_offset));
  end
  clear_timing_end();
endtask

static task test_clear_timing();
  check_reference_vectors();
  clear_walk_first_beat();
  clear_after_first_beat();
  mark_after_first_beat();
endtask

// --------------------------------------------------------------------------
// Test: config
// --------------------------------------------------------------------------

static task config_first_pass(input int nodes);
  verify_set(1'b1);
  pass_start();
  for (int e = 0; e < 8; e++)
    scrub(64'(e), 8 + 5 * e, 0);
  finish_pass();
  for (int n = 1; n < nodes; n++)
    if (fills_of(64'(n)) == 0)
      hazard_error($sformatf("node %0d was not read in the first pass", n));
  verify_set(1'b0);
endtask

// A lookup after the change must read the new tree, so every node is filled
// again at its new address
static task config_second_pass(input int extents, input int nodes, input longint fills_before [],
                               output int pass_id);
  int missing;
  int lowest;

  verify_set(1'b1);
  pass_start();
  pass_id = model_pass_id;
  for (int e = 0; e < extents; e++)
    scrub(64'(e), 8 + 5 * e, 0);
  pass_end();
  collect_records();
  missing = 0;
  for (int n = nodes - 1; n > 0; n--)
    if (fills_of(64'(n)) <= fills_before[n]) begin
      missing++;
      lowest = n;
    end
  if (missing > 0)
    hazard_error($sformatf("%0d of %0d nodes were not read after the change, the first node %0d at %010h",
                           missing, nodes - 1, lowest, model_base + 40'(32 * lowest)));
endtask

// Another NODE_BASE, where the stored leaves of extents 2 and 5 differ
static task config_node_base();
  longint fills_before [];
  int pass_id;

  hazard_begin("cache_node_base", 40000);
  configure(3, DEFAULT_BASE, default_key);
  config_first_pass(16);

  // New base
  fills_before = new [16];
  for (int n = 1; n < 16; n++)
    fills_before[n] = fills_of(64'(n));
  apb_write(REG_BASE_HIGH, 32'(OTHER_BASE[39:32]));
  model_base = OTHER_BASE;
  stored_parent.delete();
  corrupt_node(leaf_node(2));
  corrupt_node(leaf_node(5));
  config_second_pass(8, 16, fills_before, pass_id);

  expect_record(KIND_MISMATCH, 10, 0, 2);
  expect_record(KIND_MISMATCH, 13, 0, 5);
  expect_record_count(2);
  check_case_passes(pass_id, pass_id);
  hazard_end();
endtask

// GEOMETRY from 3 to 4 over a correct tree at the same base
static task config_geometry();
  longint fills_before [];
  int pass_id;

  hazard_begin("cache_geometry", 40000);
  configure(3, DEFAULT_BASE, default_key);
  config_first_pass(16);

  // New depth
  fills_before = new [32];
  for (int n = 1; n < 32; n++)
    fills_before[n] = fills_of(64'(n));
  apb_write(REG_GEOMETRY, 32'd4);
  model_depth = 4;
  stored_parent.delete();
  config_second_pass(16, 32, fills_before, pass_id);

  expect_record_count(0);
  check_case_passes(pass_id, pass_id);
  hazard_end();
endtask

// A pass in a new configuration after the one that was cut, to show that the
// block uses it: one corrupt stored leaf, numbered in the new tree
static task config_next_pass(input int depth, input logic [39:0] base, input logic [255:0] key);
  int pass_id;

  stored_corruption.delete();
  configure(depth, base, key);
  corrupt_node(leaf_node(9));
  verify_set(1'b1);
  pass_start();
  pass_id = model_pass_id;
  for (int e = 0; e < 16; e++)
    scrub(64'(e), 16, 0);
  pass_end();
  collect_records();
  expect_record(KIND_MISMATCH, leaf_node(9), 0, 9);
  expect_record_count(1);
  check_case_passes(pass_id, pass_id);
endtask

// presetn at its minimum length after the eighth extent starts. The stored
// leaf of extent 5, which is still in a lane, is corrupt.
static task config_presetn();
  int pass_id;

  hazard_begin("presetn_mid_pass", 60000);
  configure(6, DEFAULT_BASE, default_key);
  corrupt_node(leaf_node(5));
  verify_set(1'b1);
  pass_start();
  pass_id = model_pass_id;
  for (int e = 0; e < 12; e++)
    scrub(64'(e), pass_length(e), 0);
  wait_for_extent_start(7, 6000);
  apb_reset_pulse();

  // Cut pass

  wait_until_delivered(8000);
  collect_records();
  expect_record(KIND_MISMATCH, 69, 0, 5);
  expect_record_count(1);
  check_case_passes(pass_id, pass_id);
  if (hazard_clean())
    config_next_pass(4, OTHER_BASE, OTHER_KEY);
  hazard_end();
endtask

// VERIFY cleared after the eighth extent starts, and at once a new depth,
// base and key. The stored parent of extents 6 and 7 is corrupt, and
// extent 7 has only begun when the pass ends.
static task config_rewrite();
  int pass_id;

  hazard_begin("reconfigure_mid_pass", 60000);
  configure(6, DEFAULT_BASE, default_key);
  corrupt_node(35);
  verify_set(1'b1);
  pass_start();
  pass_id = model_pass_id;
  for (int e = 0; e < 12; e++)
    scrub(64'(e), pass_length(e), 0);
  wait_for_extent_start(7, 6000);

  // Pass end and new configuration
  apb_write(REG_CTRL, 32'h0);
  model_pass_open = 1'b0;
  apb_write(REG_GEOMETRY, 32'd9);
  apb_write(REG_BASE_LOW, FAR_BASE[31:0]);
  apb_write(REG_BASE_HIGH, 32'(FAR_BASE[39:32]));
  for (int w = 0; w < 8; w++)
    apb_write(REG_KEY0 + 12'(4 * w), OTHER_KEY[32*w +: 32]);

  // Cut pass
  wait_until_delivered(8000);
  collect_records();
  expect_record(KIND_TREE_FAULT, 35, 1, 6);
  expect_record_count(1);
  check_case_passes(pass_id, pass_id);
  if (hazard_clean())
    config_next_pass(9, FAR_BASE, OTHER_KEY);
  hazard_end();
endtask

// A PASS_START with a new depth waits while the ended pass drains, and a
// PASS_END written meanwhile cancels it, so no pass opens
static task config_cancel();
  int pass_id;
  logic [31:0] status;

  hazard_begin("start_cancelled", 60000);
  configure(6, DEFAULT_BASE, default_key);
  verify_set(1'b1);
  pass_start();
  pass_id = model_pass_id;
  for (int e = 0; e < 12; e++)
    scrub(64'(e), pass_length(e), 0);
  wait_for_extent_start(7, 6000);

  // Pass end, new depth, start and end at once
  apb_write(REG_CTRL, 32'h0);
  model_pass_open = 1'b0;
  apb_write(REG_GEOMETRY, 32'd9);
  apb_write(REG_CTRL, CTRL_VERIFY | CTRL_PASS_START);
  apb_write(REG_CTRL, CTRL_VERIFY | CTRL_PASS_END);

  // Drained, swept and still closed
  wait_until_delivered(8000);
  wait_drained(400);
  wait_cycles(600);
  apb_read(REG_STATUS, status);
  if ((status & STATUS_PASS_OPEN) != 0)
    hazard_error("a PASS_START cancelled by PASS_END while it waited opened its pass");
  apb_expect(REG_PASS_ID, 32'hFFFFFFFF, 32'(pass_id), "PASS_ID after a cancelled start");
  collect_records();
  expect_record_count(0);
  check_case_passes(pass_id, pass_id);
  hazard_end();
endtask

static task test_config();
  check_reference_vectors();
  config_node_base();
  config_geometry();
  config_presetn();
  config_rewrite();
  config_cancel();
  hazard_summary();
endtask

// --------------------------------------------------------------------------
// Test: port_reset
// --------------------------------------------------------------------------

// Core reset edges are checked by the monitor in ctv_tb.sv from time zero
static task port_reset_known_pass(input string when);
  int pass_id;

  hazard_case          = when;
  hazard_errors_before = error_count;
  pass_start();
  pass_id = model_pass_id;
  for (int e = 0; e < 8; e++)
    if (e == 3)
      scrub_corrupt(64'h200 + 64'(e), 4, 0);
    else
      scrub(64'h200 + 64'(e), 4, 0);
  pass_end();
  collect_records();
  expect_record(KIND_MISMATCH, leaf_node(64'h203), 0, 64'h203);
  expect_record_count(1);
  check_case_passes(pass_id, pass_id);
endtask

// Stream, update, fill and verdict traffic, then core_rst_n falls the given
// time before a rising edge that follows a cycle in which a beat, a record
// and a fill were all open
static task port_reset_in_traffic(input real before_edge);
  longint edges;
  real delay;
  bit busy;

  // Traffic
  pass_start();
  vrd_ready_percent = 50;
  axi_latency_min   = 2;
  axi_latency_max   = 6;
  for (int e = 0; e < 64; e++)
    if (e % 5 == 2)
      scrub_corrupt(64'h1000 + 64'(e), 3 + e % 9, 0);
    else
      scrub(64'h1000 + 64'(e), 3 + e % 9, 0);
  while (fills_outstanding.size() == 0)
    @(posedge core_clk);
  for (int u = 0; u < 100; u++) begin
    send_update(OP_MARK, 64'h3000 + 64'(u), 1);
    send_update(OP_CLEAR, 64'h3000 + 64'(u), 1);
  end

  // A cycle with every port busy
  busy = 1'b0;
  for (int c = 0; c < 3000 && !busy; c++) begin
    @(posedge core_clk);
    #0.01;
    busy = s_axis_tvalid && s_axis_tready && upd_valid && upd_ready && m_axi_rready
           && fills_outstanding.size() > 0;
  end
  if (!busy)
    finish_fail("no cycle with a beat, an update and a fill all open");

  // core_reset_assert adds its own 50 ps
  delay = core_period_ns - before_edge - 0.06;
  if (delay > 0.0)
    #(delay);
  core_reset_assert();
  edges = reset_edges_checked;
  fork
    repeat (40) @(posedge core_clk);
    repeat (3) @(posedge pclk);
  join
  #0.1;
  core_reset_release();
  wait_until_running(4000);
  bench_note($sformatf("core reset %0.0f ps before an edge: %0d edges checked", 1000.0 * before_edge,
                       reset_edges_checked - edges));
  if (reset_edges_checked - edges < 40)
    bench_error($sformatf("only %0d core_clk edges checked during a core reset of 40 cycles",
                          reset_edges_checked - edges));

  vrd_ready_percent = 100;
  axi_latency_min   = 4;
  axi_latency_max   = 24;
  forget_model();
endtask

static task test_port_reset();
  real before_edge [6];

  // core_rst_n is taken high at time zero and falls 50 ps later, before the
  // first clock edge, so that the reset synchronizer sees a falling edge
  // whatever state the simulation starts in
  reset_edge_checks = 1'b1;
  core_rst_n        = 1'b1;
  watchdog_limit    = core_cycle + 80000;
  check_reference_vectors();
  start_block();
  bench_note($sformatf("power-up: %0d edges checked", reset_edges_checked));
  if (reset_edges_checked == 0)
    bench_error("no core_clk edge checked during the power-up reset");
  configure(14, DEFAULT_BASE, default_key);
  verify_set(1'b1);
  port_reset_known_pass("after power-up");

  before_edge = '{0.880, 0.690, 0.510, 0.330, 0.150, 0.040};
  foreach (before_edge[k]) begin
    port_reset_in_traffic(before_edge[k]);
    port_reset_known_pass($sformatf("after the reset %0.0f ps before an edge", 1000.0 * before_edge[k]));
  end
  reset_edge_checks = 1'b0;
endtask

// --------------------------------------------------------------------------
// Test: fill_rate
// --------------------------------------------------------------------------

// 1,072-byte extents, full rate by the plan, with every fill answered a fixed
// number of cycles after its address. The window leaves out the first 50
// and the last 50 of 250 extents.
static task test_fill_rate();
  int latencies [6];
  longint unsigned first;
  longint records;
  longint cycles;
  real rate;

  watchdog_limit = core_cycle + 400000;
  check_reference_vectors();
  forget_model();
  start_block();
  configure(20, DEFAULT_BASE, default_key);
  axi_arready_percent = 100;
  east_ready_percent  = 100;
  vrd_ready_percent   = 100;
  verify_set(1'b1);

  latencies = '{1, 2, 3, 4, 8, 16};
  foreach (latencies[k]) begin
    // The agent presents the R beat in the cycle after its due cycle, so the
    // R handshake comes exactly this many edges after the AR handshake
    axi_latency_min = latencies[k] - 1;
    axi_latency_max = latencies[k] - 1;
    first = 64'h40000 + 64'(k) * 64'h800;
    extent_first_beat.delete();
    extent_last_beat.delete();
    extent_timing = 1'b1;
    records = verdict_records;

    // Stream and window
    pass_start();
    for (int e = 0; e < 250; e++)
      scrub(first + 64'(e), 67, 0);
    wait_until_source_idle(80000);
    extent_timing = 1'b0;

    if (!extent_first_beat.exists(first + 50) || !extent_last_beat.exists(first + 199))
      finish_fail("extents 50 and 199 were not timed");
    cycles = extent_last_beat[first + 199] - extent_first_beat[first + 50] + 1;
    rate = 16.0 * real'(150 * 67) / real'(cycles);
    bench_note($sformatf("fill latency %2d cycles: %0.2f bytes per cycle over extents 50 to 199, %0d stall cycles",
                         latencies[k], rate, cycles - 150 * 67));
    if (cycles != 150 * 67)
      bench_error($sformatf("fill latency %0d cycles: %0.2f bytes per cycle on 1,072-byte extents, below 16.00",
                            latencies[k], rate));

    finish_pass();
    if (verdict_records != records)
      bench_error($sformatf("fill latency %0d cycles: %0d verdicts in a pass over a correct tree",
                            latencies[k], verdict_records - records));
  end
  check_counters();
endtask
