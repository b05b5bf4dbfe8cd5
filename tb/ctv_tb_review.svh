// ==========================================================================
// ctv_tb_review.svh: directed tests of update, fill and TAP corners
// ==========================================================================

// --------------------------------------------------------------------------
// Case bookkeeping
// --------------------------------------------------------------------------

localparam int REVIEW_DEPTH = 14;

static string           review_case;
static int              review_errors_before;
static int              review_ack_first;
static string           review_failures [$];
static verdict_record_t review_records [$];

static function void review_error(input string text);
  bench_error($sformatf("%s: %s", review_case, text));
endfunction

// Every case starts from a fresh block and an empty memory model, because
// pass numbers restart at core reset and would mix the leaves of two cases.
static task review_begin(input string name, input longint budget);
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
  verdicts_received.delete();
  model_forced_retirement = 1'b0;

  review_case          = name;
  review_errors_before = error_count;
  // A watchdog or a hung handshake reports through the run name
  test_name      = {"review ", name};
  watchdog_limit = core_cycle + budget;
  bench_note($sformatf("CASE %s", name));
  start_block();
  review_ack_first = ack_history.size();
endtask

static task review_end();
  int errors;
  errors = error_count - review_errors_before;
  test_name = "review";
  if (errors == 0)
    bench_note($sformatf("CASE %s PASS", review_case));
  else begin
    $display("[%0.3f ns] BENCH FAIL review: case %s, %0d errors", $realtime, review_case, errors);
    review_failures.push_back(review_case);
  end
endtask

// --------------------------------------------------------------------------
// Common steps
// --------------------------------------------------------------------------

static task review_update(input logic [1:0] opcode, input longint unsigned extent, output logic [7:0] tag);
  tag = update_tag;
  send_update(opcode, extent, 0);
endtask

static task review_wait_ack(input logic [7:0] tag, input int limit, output bit refused, output longint cycle);
  int cycles;
  cycles = 0;
  forever begin
    for (int i = ack_history.size() - 1; i >= review_ack_first; i--)
      if (ack_history[i].tag == tag) begin
        refused = ack_history[i].refused;
        cycle   = ack_history[i].cycle;
        return;
      end
    @(posedge core_clk);
    cycles++;
    if (cycles > limit)
      finish_fail($sformatf("no acknowledge for update tag %02h within %0d cycles", tag, limit));
  end
endtask

static task review_mark(input longint unsigned extent);
  logic [7:0] tag;
  bit refused;
  longint cycle;
  review_update(OP_MARK, extent, tag);
  review_wait_ack(tag, 400, refused, cycle);
  if (refused)
    review_error($sformatf("MARK(%0d) refused", extent));
endtask

static task review_clear(input longint unsigned extent, output longint cycle);
  logic [7:0] tag;
  bit refused;
  review_update(OP_CLEAR, extent, tag);
  review_wait_ack(tag, 400, refused, cycle);
  if (refused)
    review_error($sformatf("CLEAR(%0d) acknowledged as refused", extent));
endtask

static function bit review_fill_outstanding(input longint unsigned node);
  foreach (fills_outstanding[i])
    if (fills_outstanding[i].node == node)
      return 1'b1;
  return 1'b0;
endfunction

// Ends the pass, keeps a copy of its records and checks them against the model
static task review_finish_pass();
  int pass_id;
  pass_id = model_pass_id;
  pass_end();
  wait_drained(400);
  review_records.delete();
  foreach (verdicts_received[i])
    if (record_pass(verdicts_received[i]) == 16'(pass_id))
      review_records.push_back(verdicts_received[i]);
  check_pass_verdicts(pass_id, 1'b0, 0);
endtask

static function int review_count(input logic [3:0] kind, input longint unsigned extent, input bit leaf_only);
  int count;
  count = 0;
  foreach (review_records[i])
    if (record_kind(review_records[i]) == kind
        && (leaf_only ? 64'(record_node(review_records[i])) == leaf_node(extent)
                      : node_covers(64'(record_node(review_records[i])), extent)))
      count++;
  return count;
endfunction

static function void review_expect_clean_path(input longint unsigned extent, input string when);
  int mismatches;
  int faults;
  mismatches = review_count(KIND_MISMATCH, extent, 1'b0);
  faults     = review_count(KIND_TREE_FAULT, extent, 1'b0);
  if (mismatches + faults != 0)
    review_error($sformatf("%s: %0d MISMATCH and %0d TREE_FAULT on the path of extent %0d",
                           when, mismatches, faults, extent));
endfunction

// --------------------------------------------------------------------------
// Case: full_table
// --------------------------------------------------------------------------

static task review_full_table();
  logic [7:0] tags [$];
  logic [7:0] tag;
  logic [7:0] mark_tag;
  logic [7:0] clear_tag;
  longint mark_cycle;
  longint clear_cycle;
  bit refused;

  review_begin("full_table", 20000);
  configure(16, DEFAULT_BASE, default_key);

  // Eight open extents
  for (int k = 0; k < 8; k++) begin
    review_update(OP_MARK, 64'(k), tag);
    tags.push_back(tag);
  end
  foreach (tags[k]) begin
    review_wait_ack(tags[k], 400, refused, mark_cycle);
    if (refused)
      review_error($sformatf("MARK(%0d) refused with %0d extents open", k, k));
  end

  // CLEAR with the table full
  review_clear(0, clear_cycle);

  // A ninth MARK with a CLEAR directly behind it, upd_valid held
  review_mark(0);
  review_update(OP_MARK, 100, mark_tag);
  review_update(OP_CLEAR, 0, clear_tag);
  review_wait_ack(mark_tag, 400, refused, mark_cycle);
  if (!refused)
    review_error("the ninth MARK(100) was acknowledged without upd_ack_refused");
  review_wait_ack(clear_tag, 400, refused, clear_cycle);
  if (refused)
    review_error("CLEAR(0) behind the refused MARK was acknowledged as refused");
  if (clear_cycle <= mark_cycle)
    review_error("CLEAR(0) was acknowledged before the MARK ahead of it");

  // The refused MARK sent again after the CLEAR
  review_mark(100);

  for (int k = 1; k < 8; k++)
    send_update(OP_CLEAR, 64'(k), 0);
  send_update(OP_CLEAR, 100, 0);
  wait_until_updates_idle(2000);
  review_end();
endtask

// --------------------------------------------------------------------------
// Case: late_fill
// --------------------------------------------------------------------------

static task review_late_fill();
  longint unsigned extent;
  longint unsigned node;
  longint held_fills;
  longint clear_cycle;

  review_begin("late_fill", 60000);
  configure(10, DEFAULT_BASE, default_key);
  verify_set(1'b1);
  extent = 70;
  node   = leaf_node(extent);

  // The R beat of the leaf fill is held
  hold_node[node] = 1'b1;
  pass_start();
  for (int e = 68; e < 72; e++)
    scrub(64'(e), 64, 0);
  wait_for_fill(node, 0, 8000);
  held_fills = fills_of(node);

  // MARK, rewrite and CLEAR while the read is outstanding
  review_mark(extent);
  if (!review_fill_outstanding(node))
    review_error("the leaf fill was no longer outstanding at the MARK, so the case did not arise");
  rewrite_extent(extent, 1);
  review_clear(extent, clear_cycle);

  // The old beat returns long after the walk
  wait_cycles(200);
  if (!review_fill_outstanding(node))
    review_error("the leaf fill was no longer outstanding 200 cycles after the CLEAR");
  release_node(node);
  review_finish_pass();
  review_expect_clean_path(extent, "pass with the late fill");

  // New data must be compared with the new stored hash
  wait_cycles(CLEAR_WINDOW);
  pass_start();
  for (int e = 68; e < 72; e++)
    scrub(64'(e), 64, 0);
  review_finish_pass();
  review_expect_clean_path(extent, "pass after the CLEAR");
  if (review_count(KIND_STALE, extent, 1'b0) != 0)
    review_error("STALE verdict on the path of the extent in the pass after its CLEAR");
  if (fills_of(node) <= held_fills)
    review_error("the leaf was not filled again after the CLEAR");
  check_counters();
  review_end();
endtask

// --------------------------------------------------------------------------
// Case: stale_staging
// --------------------------------------------------------------------------

static function bit review_leaf_taken(input longint unsigned extent);
  foreach (pass_leaves[i])
    if (pass_leaves[i].pass_id == 16'(model_pass_id) && 64'(pass_leaves[i].extent) == extent)
      return 1'b1;
  return 1'b0;
endfunction

static task review_wait_record(input logic [3:0] kind, input longint unsigned node, input int limit,
                              output longint cycle);
  int cycles;
  cycles = 0;
  forever begin
    foreach (verdicts_received[i])
      if (record_kind(verdicts_received[i]) == kind && 64'(record_node(verdicts_received[i])) == node) begin
        cycle = core_cycle;
        return;
      end
    @(posedge core_clk);
    cycles++;
    if (cycles > limit)
      finish_fail($sformatf("no verdict of kind %0d for node %0d within %0d cycles", kind, node, limit));
  end
endtask

static task review_stale_staging();
  longint unsigned extent;
  longint mark_cycle;
  longint first_cycle;
  longint clear_cycle;
  longint record_cycle;
  logic [7:0] tag;
  bit refused;
  int cycles;

  review_begin("stale_staging", 60000);
  configure(8, DEFAULT_BASE, default_key);
  verify_set(1'b1);
  extent = 8;
  store_extent(extent, content_of(extent, 0), 64);

  review_update(OP_MARK, extent, tag);
  review_wait_ack(tag, 400, refused, mark_cycle);
  if (refused)
    review_error($sformatf("MARK(%0d) refused", extent));
  pass_start();

  // The marked extent is one whole chunk of 16 blocks, whose last block
  // leaves staging about 360 cycles after its slot takes it, long after the
  // walk of a CLEAR sent as its last beat enters.
  for (int e = 0; e < 8; e++)
    scrub(64'(e), (e % 4 == 0) ? 64 : 1, 0);
  scrub(extent, 64, 0);
  for (int e = 9; e < 16; e++)
    scrub(64'(e), 1, 0);

  // CLEAR once the whole extent has entered at the west
  cycles = 0;
  while (!review_leaf_taken(extent)) begin
    @(posedge core_clk);
    cycles++;
    if (cycles > 20000)
      finish_fail($sformatf("extent %0d was not taken at the west within 20000 cycles", extent));
  end
  first_cycle = pass_started[extent];
  rewrite_extent(extent, 1);
  review_clear(extent, clear_cycle);
  review_wait_record(KIND_STALE, leaf_node(extent), 4000, record_cycle);
  review_finish_pass();
  bench_note($sformatf("extent %0d: MARK acknowledged at cycle %0d, first beat at %0d, CLEAR acknowledged at %0d, STALE record at %0d",
                       extent, mark_cycle, first_cycle, clear_cycle, record_cycle));

  // A walk of nine nodes ends within a few tens of cycles of its
  // acknowledge, so a record 250 cycles after the acknowledge shows that
  // the chunk was still in staging past the walk.
  if (first_cycle <= mark_cycle)
    review_error("the extent's first beat came before the MARK acknowledge, so the case did not arise");
  if (record_cycle - clear_cycle < 250)
    review_error($sformatf("the STALE record came %0d cycles after the CLEAR acknowledge, too early to show a wait in staging",
                           record_cycle - clear_cycle));

  if (review_count(KIND_STALE, extent, 1'b1) != 1)
    review_error($sformatf("%0d STALE verdicts for the leaf of extent %0d, expected 1",
                           review_count(KIND_STALE, extent, 1'b1), extent));
  review_expect_clean_path(extent, "pass with the extent in staging");
  check_counters();
  review_end();
endtask

// --------------------------------------------------------------------------
// Case: deep_pass
// --------------------------------------------------------------------------

static task review_deep_pass();
  int depth;
  longint unsigned extents;
  longint start;
  longint missing;

  if (!$value$plusargs("review_depth=%d", depth))
    depth = REVIEW_DEPTH;
  extents = 64'd1 << depth;
  review_begin("deep_pass", 40 * longint'(extents) + 40000);
  configure(depth, DEFAULT_BASE, default_key);
  verify_set(1'b1);
  axi_latency_min     = 4;
  axi_latency_max     = 12;
  axi_arready_percent = 100;

  // Every extent of the tree, with the stored root corrupted
  corrupt_node(1);
  pass_start();
  start = core_cycle;
  for (longint unsigned e = 0; e < extents; e++)
    scrub(e, 16, 0);
  review_finish_pass();
  bench_note($sformatf("depth %0d: %0d extents of 256 bytes in %0d cycles, %0d verdicts",
                       depth, extents, core_cycle - start, review_records.size()));

  if (review_records.size() != 1 || record_kind(review_records[0]) != KIND_TREE_FAULT
      || record_node(review_records[0]) != 25'd1)
    review_error($sformatf("%0d verdicts, expected exactly one TREE_FAULT for node 1", review_records.size()));
  missing = 0;
  for (longint unsigned n = 1; n < 2 * extents; n++)
    if (!fill_count.exists(n))
      missing++;
  if (missing != 0)
    review_error($sformatf("%0d of %0d nodes were never filled, so they were not compared",
                           missing, 2 * extents - 1));

  axi_latency_min     = 4;
  axi_latency_max     = 24;
  axi_arready_percent = 80;
  review_end();
endtask

// --------------------------------------------------------------------------
// Case: chunk_order
// --------------------------------------------------------------------------

// The last chunk of each long extent is short, so it finishes before the
// 1 KiB chunks ahead of it and the extent's chunk tree is merged from the
// right.
static task review_chunk_order();
  int lengths [$];
  longint unsigned extent;
  longint unsigned corrupt_extent;

  review_begin("chunk_order", 60000);
  configure(8, DEFAULT_BASE, default_key);
  verify_set(1'b1);
  lengths = '{256, 196, 452, 1024};
  extent = 0;
  pass_start();
  foreach (lengths[i]) begin
    for (int k = 0; k < 8; k++) begin
      scrub(extent, (k % 4 == 0) ? 64 : 1, 0);
      extent++;
    end
    if (i == 1) begin
      corrupt_extent = extent;
      scrub_corrupt(extent, lengths[i], 0);
    end else
      scrub(extent, lengths[i], 0);
    extent++;

    // Lanes idle again before the next group
    wait_until_source_idle(20000);
    wait_cycles(1500);
  end
  review_finish_pass();
  if (review_count(KIND_MISMATCH, corrupt_extent, 1'b1) != 1)
    review_error($sformatf("no MISMATCH for the corrupt extent %0d, whose chunks finished out of order",
                           corrupt_extent));
  check_counters();
  review_end();
endtask

// --------------------------------------------------------------------------
// Case: left_chunk_late
// --------------------------------------------------------------------------

// A long extent fills every slot, then two 17-beat extents follow. The next
// extent's first chunk goes to the lane that took the second short one and
// waits there while its second chunk starts in another lane and finishes
// first, so the first chunk merges with a right partner that is not the
// extent's last node. Each such extent differs from the stored tree.
static task review_left_chunk_late();
  int lengths [3][3];
  longint unsigned extent;
  longint unsigned late [$];
  bit found [$];
  int cycles;
  int missing;

  review_begin("left_chunk_late", 60000);
  configure(8, DEFAULT_BASE, default_key);
  verify_set(1'b1);
  lengths = '{'{640, 17, 192}, '{512, 17, 640}, '{1024, 20, 640}};
  extent = 0;
  pass_start();
  foreach (lengths[g]) begin
    scrub(extent, lengths[g][0], 0);
    scrub(extent + 1, lengths[g][1], 0);
    scrub(extent + 2, 17, 0);
    scrub_corrupt(extent + 3, lengths[g][2], 0);
    late.push_back(extent + 3);
    found.push_back(1'b0);
    extent += 4;

    // Lanes idle again before the next group
    wait_until_source_idle(20000);
    wait_cycles(1500);
  end

  // An extent that never completes gives no leaf, and the pass would not drain
  cycles  = 0;
  missing = late.size();
  while (missing > 0 && cycles < 4000) begin
    foreach (late[i])
      if (!found[i])
        foreach (verdicts_received[r])
          if (record_kind(verdicts_received[r]) == KIND_MISMATCH
              && 64'(record_node(verdicts_received[r])) == leaf_node(late[i])) begin
            found[i] = 1'b1;
            missing--;
            break;
          end
    @(posedge core_clk);
    cycles++;
  end
  foreach (late[i])
    if (!found[i])
      review_error($sformatf("no MISMATCH for extent %0d within %0d cycles of the stream's end, so it never completed",
                             late[i], cycles));
  if (missing > 0) begin
    review_end();
    return;
  end

  review_finish_pass();
  foreach (late[i])
    if (review_count(KIND_MISMATCH, late[i], 1'b1) != 1)
      review_error($sformatf("%0d MISMATCH verdicts for extent %0d, expected 1",
                             review_count(KIND_MISMATCH, late[i], 1'b1), late[i]));
  check_counters();
  review_end();
endtask

// --------------------------------------------------------------------------
// Tree table loading
// --------------------------------------------------------------------------

localparam int TABLE_LEAVES = 31;

// One-beat extents far enough apart that each leaf enters the tree table
// before the next one is hashed. The first four leaf fills are held, so no
// leaf is compared and every extent keeps its entry until they return.
static task review_table_load(input longint unsigned first, input int count,
                              input bit corrupt [longint unsigned]);
  for (int e = 0; e < 4; e++)
    hold_node[leaf_node(first + 64'(e))] = 1'b1;
  for (int e = 0; e < count; e++)
    if (corrupt.exists(first + 64'(e)))
      scrub_corrupt(first + 64'(e), 1, 100);
    else
      scrub(first + 64'(e), 1, 100);
  for (int e = 0; e < 4; e++)
    wait_for_fill(leaf_node(first + 64'(e)), 0, 8000);
endtask

static task review_table_release(input longint unsigned first);
  for (int e = 0; e < 4; e++) begin
    if (!review_fill_outstanding(leaf_node(first + 64'(e))))
      review_error($sformatf("the held fill of extent %0d returned early", first + 64'(e)));
    release_node(leaf_node(first + 64'(e)));
  end
endtask

// --------------------------------------------------------------------------
// Case: table_fill
// --------------------------------------------------------------------------

// Level-1 pairs alternate between a corrupt stored parent over two clean
// leaves, which gives TREE_FAULT, and a corrupt leaf, whose parent differs
// as well but stays silent. The second table starts one extent later and
// swaps the two kinds, so they change places in the table.
static task review_table_fill();
  bit corrupt [longint unsigned];
  longint unsigned first;
  longint unsigned pair;

  review_begin("table_fill", 60000);
  configure(8, DEFAULT_BASE, default_key);
  verify_set(1'b1);

  for (int round = 0; round < 2; round++) begin
    first = 64'(1 + 65 * round);
    corrupt.delete();
    for (longint unsigned e = first; e + 1 < first + TABLE_LEAVES; e++)
      if (e[0] == 1'b0) begin
        pair = e >> 1;
        if (pair[0] != round[0])
          corrupt[e + 64'(round)] = 1'b1;
        else
          corrupt_node((64'd1 << (model_depth - 1)) + pair);
      end
    pass_start();
    review_table_load(first, TABLE_LEAVES, corrupt);
    wait_until_source_idle(8000);
    wait_cycles(300);
    review_table_release(first);
    review_finish_pass();
    bench_note($sformatf("table of %0d leaves from extent %0d: %0d verdicts", TABLE_LEAVES, first,
                         review_records.size()));
  end
  check_counters();
  review_end();
endtask

// --------------------------------------------------------------------------
// Case: full_tree_table
// --------------------------------------------------------------------------

// The held fills keep every clean leaf from its comparison, and seven
// extents are hashed while open, so their STALE leaves wait for clean
// siblings. The first 32 leaves fill the table. The six extents after them
// are taken only if the oldest STALE leaves retire, since no held fill
// returns before the stream ends.
static task review_full_tree_table();
  bit none [longint unsigned];
  longint unsigned open [$];
  int extents;
  int cycles;

  review_begin("full_tree_table", 60000);
  configure(8, DEFAULT_BASE, default_key);
  verify_set(1'b1);
  extents = 38;
  for (int k = 0; k < 7; k++) begin
    open.push_back(64'(5 + 4 * k));
    review_mark(open[k]);
  end

  // Stream while the fills are held
  pass_start();
  review_table_load(0, extents, none);
  cycles = 0;
  while (!source_idle() && cycles < 6000) begin
    @(posedge core_clk);
    cycles++;
  end
  if (!source_idle())
    review_error($sformatf("%0d of %0d extents not taken at the west %0d cycles after the fills were held, with %0d STALE leaves in the full table",
                           source_queue.size() + int'(source_active), extents, cycles, open.size()));
  review_table_release(0);
  review_finish_pass();

  // One STALE verdict for each open extent, and nothing else
  foreach (open[k])
    if (review_count(KIND_STALE, open[k], 1'b1) != 1)
      review_error($sformatf("%0d STALE verdicts for the leaf of extent %0d, which was hashed while open, expected 1",
                             review_count(KIND_STALE, open[k], 1'b1), open[k]));
  if (review_records.size() != open.size())
    review_error($sformatf("%0d verdicts, expected %0d", review_records.size(), open.size()));

  foreach (open[k])
    send_update(OP_CLEAR, open[k], 0);
  wait_until_updates_idle(400);
  check_counters();
  review_end();
endtask

// --------------------------------------------------------------------------
// Case: stale_parent
// --------------------------------------------------------------------------

// Extent 32 is hashed while open, so its leaf gives STALE and its parent is
// STALE through it alone. Extents 34 and 35 have not started, so the parent
// waits for its sibling while extent 33, already compared, is marked. The
// parent was STALE before the MARK, so no record may follow it.
static task review_stale_parent();
  bit none [longint unsigned];
  longint unsigned first;
  longint unsigned left;
  longint unsigned right;

  review_begin("stale_parent", 60000);
  configure(8, DEFAULT_BASE, default_key);
  verify_set(1'b1);
  first = 3;
  left  = first + TABLE_LEAVES - 2;
  right = left + 1;
  review_mark(left);

  pass_start();
  review_table_load(first, TABLE_LEAVES, none);
  wait_until_source_idle(8000);
  wait_cycles(300);
  review_table_release(first);
  wait_for_fill(leaf_node(right), 0, 8000);
  while (fills_outstanding.size() > 0)
    @(posedge core_clk);
  wait_cycles(300);
  review_mark(right);
  wait_cycles(300);
  review_finish_pass();

  if (review_count(KIND_STALE, left, 1'b1) != 1)
    review_error($sformatf("%0d STALE verdicts for the leaf of extent %0d, which was hashed while open, expected 1",
                           review_count(KIND_STALE, left, 1'b1), left));
  if (review_count(KIND_STALE, right, 1'b0) != 0)
    review_error($sformatf("%0d STALE verdicts over extent %0d, which was marked after its leaf and parent were done",
                           review_count(KIND_STALE, right, 1'b0), right));
  send_update(OP_CLEAR, left, 0);
  send_update(OP_CLEAR, right, 0);
  wait_until_updates_idle(400);
  check_counters();
  review_end();
endtask

// --------------------------------------------------------------------------
// Case: handover
// --------------------------------------------------------------------------

// A PASS_START ends the pass while the leaf of extent 200 waits for its
// sibling, a 16 KiB extent still in the lanes, and the leaf of extent 100
// in the new pass waits for a sibling that may still come. The two are
// examined in turn until the long extent's leaf arrives. The old pair must
// still be formed, and its corrupt stored parent gives TREE_FAULT. The
// extents ahead of them fill the table and end in other subtrees, so none
// of their nodes waits.
static task review_handover();
  bit none [longint unsigned];
  longint unsigned first;
  longint unsigned left;
  longint unsigned right;
  longint unsigned parent;
  longint cycle;
  int old_pass;

  review_begin("handover", 60000);
  configure(8, DEFAULT_BASE, default_key);
  verify_set(1'b1);
  first  = 2;
  left   = 200;
  right  = 201;
  parent = (64'd1 << (model_depth - 1)) + (left >> 1);
  corrupt_node(parent);

  pass_start();
  old_pass = model_pass_id;
  review_table_load(first, TABLE_LEAVES - 3, none);
  scrub(left, 1, 100);
  scrub(right, 1024, 100);
  wait_for_extent_start(right, 8000);
  wait_cycles(100);
  review_table_release(first);
  wait_until_source_idle(4000);
  pass_start();
  scrub(100, 1, 0);
  review_wait_record(KIND_TREE_FAULT, parent, 8000, cycle);

  pass_end();
  wait_drained(400);
  check_pass_verdicts(old_pass, 1'b0, 0);
  check_pass_verdicts(model_pass_id, 1'b0, 0);
  check_counters();
  review_end();
endtask

// --------------------------------------------------------------------------
// Case: tap_release
// --------------------------------------------------------------------------

static task review_tap_release();
  bit path [4];
  bit bit_out;
  logic [31:0] value;

  review_begin("tap_release", 20000);

  // tms high, then trst_n low with tck running
  jtag_step(1'b1, 1'b0, bit_out);
  trst_n = 1'b0;
  repeat (3) @(posedge tck);

  // Release between a rising and a falling edge, so the next rising edge
  // already samples the first step
  #1;
  trst_n = 1'b1;
  path = '{1'b0, 1'b1, 1'b0, 1'b0};
  foreach (path[i])
    jtag_step(path[i], 1'b0, bit_out);
  for (int i = 0; i < 32; i++) begin
    jtag_step(i == 31, 1'b0, bit_out);
    value[i] = bit_out;
  end
  jtag_step(1'b1, 1'b0, bit_out);
  jtag_step(1'b0, 1'b0, bit_out);
  if (value != IDCODE_VALUE)
    review_error($sformatf("first data scan after trst_n reads %08h, expected IDCODE %08h", value, IDCODE_VALUE));
  review_end();
endtask

// --------------------------------------------------------------------------
// Test: review
// --------------------------------------------------------------------------

static task test_review();
  string names;

  check_reference_vectors();
  review_tap_release();
  review_full_table();
  review_late_fill();
  review_stale_staging();
  review_chunk_order();
  review_left_chunk_late();
  review_table_fill();
  review_full_tree_table();
  review_stale_parent();
  review_handover();
  review_deep_pass();

  if (review_failures.size() > 0) begin
    names = review_failures[0];
    for (int i = 1; i < review_failures.size(); i++)
      names = {names, ", ", review_failures[i]};
    finish_fail($sformatf("%0d of 11 cases failed: %s", review_failures.size(), names));
  end
endtask
