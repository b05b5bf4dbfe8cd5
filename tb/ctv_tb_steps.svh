// ==========================================================================
// ctv_tb_steps.svh: bus procedures and the verdict check
// ==========================================================================

// --------------------------------------------------------------------------
// APB3 master
// --------------------------------------------------------------------------

static task apb_transfer(input  bit          write,
                         input  logic [11:0] address,
                         input  logic [31:0] write_data,
                         output logic [31:0] read_data,
                         output bit          error,
                         output bit          completed);
  apb_request_t request;
  longint ticket;

  request.write   = write;
  request.address = address;
  request.data    = write_data;
  apb_requests.push_back(request);
  apb_issued++;
  ticket = apb_issued;
  while (apb_finished < ticket)
    @(posedge pclk);
  read_data = apb_read_data;
  error     = apb_error;
  completed = apb_completed;
endtask

static task apb_write(input logic [11:0] address, input logic [31:0] value);
  logic [31:0] unused;
  bit error;
  bit completed;
  apb_transfer(1'b1, address, value, unused, error, completed);
  if (error)
    bench_error($sformatf("APB write of %08h to %03h completed with PSLVERR", value, address));
endtask

static task apb_write_refused(input logic [11:0] address, input logic [31:0] value);
  logic [31:0] unused;
  bit error;
  bit completed;
  apb_transfer(1'b1, address, value, unused, error, completed);
  if (!error)
    bench_error($sformatf("APB write of %08h to %03h completed without PSLVERR", value, address));
endtask

static task apb_read(input logic [11:0] address, output logic [31:0] value);
  bit error;
  bit completed;
  apb_transfer(1'b0, address, 32'h0, value, error, completed);
  if (error)
    bench_error($sformatf("APB read of %03h completed with PSLVERR", address));
endtask

static task apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                          input string name);
  logic [31:0] value;
  apb_read(address, value);
  if ((value & mask) != (expected & mask))
    bench_error($sformatf("%s reads %08h, expected %08h (mask %08h)", name, value, expected, mask));
endtask

// --------------------------------------------------------------------------
// JTAG driver
// --------------------------------------------------------------------------

static task jtag_step(input bit mode, input bit data_in, output bit data_out);
  jtag_step_t step;
  longint ticket;

  step.mode = mode;
  step.data = data_in;
  jtag_steps.push_back(step);
  jtag_issued++;
  ticket = jtag_issued;
  // Look just after the edge, so that the next step is queued before the
  // falling edge that applies it and tck never runs without a step
  do begin
    @(posedge tck);
    #0.5;
  end while (jtag_finished < ticket);
  data_out = jtag_tdo;
endtask

static task jtag_idle(input int cycles);
  bit unused;
  repeat (cycles)
    jtag_step(1'b0, 1'b0, unused);
endtask

static task jtag_reset();
  bit unused;
  repeat (5)
    jtag_step(1'b1, 1'b0, unused);
  jtag_step(1'b0, 1'b0, unused);
endtask

// From Run-Test/Idle back to Run-Test/Idle; bits shift least significant first.
// jtag_scan_first and jtag_scan_last hold the core cycle counts at the tck
// edges that leave and reenter Run-Test/Idle.
static task jtag_shift(input bit instruction, input int length, input logic [63:0] data_in,
                       output logic [63:0] data_out);
  bit bit_out;
  data_out = '0;
  while (tap_state == TAP_RESET)
    jtag_step(1'b0, 1'b0, bit_out);
  jtag_step(1'b1, 1'b0, bit_out);
  jtag_scan_first = jtag_edge_cycle;
  if (instruction)
    jtag_step(1'b1, 1'b0, bit_out);
  jtag_step(1'b0, 1'b0, bit_out);
  jtag_step(1'b0, 1'b0, bit_out);
  for (int i = 0; i < length; i++) begin
    jtag_step(i == length - 1, data_in[i], bit_out);
    data_out[i] = bit_out;
  end
  jtag_step(1'b1, 1'b0, bit_out);
  jtag_step(1'b0, 1'b0, bit_out);
  jtag_scan_last = jtag_edge_cycle;
endtask

static task jtag_instruction(input logic [3:0] code);
  logic [63:0] captured;
  jtag_shift(1'b1, 4, 64'(code), captured);
  if (captured[3:0] != 4'b0001)
    bench_error($sformatf("instruction register captured %b, specified 0001", captured[3:0]));
endtask

static task jtag_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
  jtag_shift(1'b0, length, data_in, data_out);
endtask

// --------------------------------------------------------------------------
// Verdict check
// --------------------------------------------------------------------------

// Computes the nodes of one pass and their verdicts, then matches them with
// the records received, in any order.
static task check_pass_verdicts(input int pass_id, input bit drops_expected, input int queue_size);
  logic [255:0] computed [longint unsigned];
  bit           stale [longint unsigned];
  bit           failed [longint unsigned];
  bit           own_stale [longint unsigned];
  expected_verdict_t expected [$];
  verdict_record_t   received [$];
  verdict_record_t   others [$];
  stale_allowance_t  allowances [$];
  int  allowance_count [$];
  bit  fill_failed [longint unsigned];
  longint unsigned keys [$];
  longint unsigned node;
  longint unsigned sibling;
  expected_verdict_t verdict;
  int generated [5];
  int matched;
  bit found;

  // Leaves
  foreach (pass_leaves[i])
    if (pass_leaves[i].pass_id == 16'(pass_id)) begin
      node = leaf_node(64'(pass_leaves[i].extent));
      computed[node]  = pass_leaves[i].hash;
      stale[node]     = pass_leaves[i].stale;
      own_stale[node] = pass_leaves[i].stale;
    end
  foreach (fill_errors[i])
    if (fill_errors[i].pass_id == 16'(pass_id))
      fill_failed[fill_errors[i].node] = 1'b1;

  // An extent marked after its hashing began is STALE with its whole path.
  // Its leaf may have been compared before, so a leaf that differs gives
  // exactly one verdict, MISMATCH or STALE.
  foreach (stale_allowances[i])
    if (stale_allowances[i].pass_id == 16'(pass_id)) begin
      node = leaf_node(64'(stale_allowances[i].extent));
      if (computed.exists(node)) begin
        stale[node] = 1'b1;
        foreach (pass_leaves[j])
          if (pass_leaves[j].pass_id == 16'(pass_id) && pass_leaves[j].extent == stale_allowances[i].extent
              && !pass_leaves[j].clean && stale_allowances[i].maximum > 0)
            stale_allowances[i].minimum = 8'd1;
      end
    end

  // Parents, level by level
  for (int level = 0; level < model_depth; level++) begin
    keys.delete();
    foreach (computed[n])
      if (node_level(n) == level && n[0] == 1'b0 && computed.exists(n + 1))
        keys.push_back(n);
    foreach (keys[i]) begin
      node    = keys[i];
      sibling = node + 1;
      computed[node >> 1] = node_parent_hash(model_key, computed[node], computed[sibling]);
      stale[node >> 1]    = stale[node] || stale[sibling];
    end
  end

  // Comparisons, children before parents. A node fails when it differs or
  // its fill failed, whether or not it reported, and a parent with a failed
  // child stays silent.
  for (int level = 0; level <= model_depth; level++)
    foreach (computed[n])
      if (node_level(n) == level) begin
        bit below;
        below = level > 0 && ((failed.exists(2 * n) && failed[2 * n]) ||
                              (failed.exists(2 * n + 1) && failed[2 * n + 1]));
        failed[n] = 1'b0;
        verdict.node = n;
        verdict.hash = computed[n];
        if (stale[n]) begin
          if (own_stale.exists(n) && own_stale[n]) begin
            verdict.kind = KIND_STALE;
            expected.push_back(verdict);
          end
        end else if (fill_failed.exists(n)) begin
          failed[n] = 1'b1;
        end else if (computed[n] != node_stored(n)) begin
          failed[n] = 1'b1;
          if (level == 0) begin
            verdict.kind = KIND_MISMATCH;
            expected.push_back(verdict);
          end else if (!below) begin
            verdict.kind = KIND_TREE_FAULT;
            expected.push_back(verdict);
          end
        end
      end
  // An error response waits for its node, which a fresh region never holds
  // in the cache, so a computed node must have fetched it
  foreach (computed[n])
    if (!stale[n] && error_node.exists(n) && error_node[n] > 0)
      bench_error($sformatf("pass %0d: node %0d (level %0d, first extent %0d) should be compared, but its fill never came",
                            pass_id, n, node_level(n), node_first_extent(n)));
  foreach (fill_failed[n]) begin
    verdict.kind = KIND_FILL_ERROR;
    verdict.node = n;
    verdict.hash = '0;
    expected.push_back(verdict);
  end

  // Records of this pass; those of a later pass wait for their own check
  while (verdicts_received.size() > 0) begin
    verdict_record_t r;
    r = verdicts_received.pop_front();
    if (record_pass(r) == 16'(pass_id))
      received.push_back(r);
    else if (record_pass(r) - 16'(pass_id) < 16'h8000)
      others.push_back(r);
    else
      bench_error($sformatf("verdict %s arrived after its pass was checked (now checking pass %0d)",
                            record_text(r), pass_id));
  end
  verdicts_received = others;

  // A record carries the pass number current when it is formed, so a node
  // of a pass that PASS_START ended can come with a later number, up to
  // eight later while it waits for a sibling across eight pass ends. Such a
  // record counts here when it matches a verdict this pass still expects.
  others.delete();
  while (verdicts_received.size() > 0) begin
    verdict_record_t r;
    bit claimed;
    r = verdicts_received.pop_front();
    claimed = 1'b0;
    if (record_pass(r) - 16'(pass_id) >= 16'd1 && record_pass(r) - 16'(pass_id) <= 16'd8) begin
      int wanted;
      int taken;
      wanted = 0;
      taken  = 0;
      foreach (expected[j])
        if (expected[j].kind == record_kind(r) && expected[j].node == 64'(record_node(r)))
          wanted++;
      foreach (received[j])
        if (record_kind(received[j]) == record_kind(r) && record_node(received[j]) == record_node(r))
          taken++;
      claimed = taken < wanted;
    end
    if (claimed)
      received.push_back(r);
    else
      others.push_back(r);
  end
  verdicts_received = others;

  foreach (stale_allowances[i])
    if (stale_allowances[i].pass_id == 16'(pass_id)) begin
      allowances.push_back(stale_allowances[i]);
      allowance_count.push_back(0);
    end

  for (int k = 0; k < 5; k++)
    generated[k] = 0;
  foreach (expected[i])
    generated[expected[i].kind]++;

  // Match
  matched = 0;
  foreach (received[i]) begin
    verdict_record_t r;
    r = received[i];
    check_record_format(r);
    found = 1'b0;
    foreach (expected[j])
      if (!found && expected[j].kind == record_kind(r) && expected[j].node == 64'(record_node(r))) begin
        found = 1'b1;
        matched++;
        if ((expected[j].kind == KIND_MISMATCH || expected[j].kind == KIND_TREE_FAULT
             || expected[j].kind == KIND_FILL_ERROR) && r.high != expected[j].hash[127:0])
          bench_error($sformatf("verdict %s carries hash %032h, expected %032h",
                                record_text(r), r.high, expected[j].hash[127:0]));
        expected.delete(j);
      end
    if (!found && record_kind(r) == KIND_MISMATCH)
      foreach (allowances[j])
        if (!found && leaf_node(64'(allowances[j].extent)) == 64'(record_node(r)) && allowances[j].minimum > 0
            && allowance_count[j] < int'(allowances[j].maximum)) begin
          found = 1'b1;
          allowance_count[j]++;
          generated[KIND_MISMATCH]++;
        end
    if (!found && record_kind(r) == KIND_STALE) begin
      foreach (allowances[j])
        if (!found && node_covers(64'(record_node(r)), 64'(allowances[j].extent))
            && allowance_count[j] < int'(allowances[j].maximum)) begin
          found = 1'b1;
          allowance_count[j]++;
          generated[KIND_STALE]++;
        end
      if (!found && model_forced_retirement)
        foreach (marked[e])
          if (!found && node_covers(64'(record_node(r)), e)) begin
            found = 1'b1;
            generated[KIND_STALE]++;
          end
    end
    if (!found)
      bench_error($sformatf("unexpected verdict %s", record_text(r)));
  end

  if (drops_expected) begin
    if (received.size() != queue_size)
      bench_error($sformatf("pass %0d: %0d verdicts delivered after the queue filled, expected %0d",
                            pass_id, received.size(), queue_size));
    model_dropped += longint'(expected.size());
  end else begin
    foreach (expected[i])
      bench_error($sformatf("pass %0d: missing verdict kind %0d node %0d (level %0d, first extent %0d)",
                            pass_id, expected[i].kind, expected[i].node, node_level(expected[i].node),
                            node_first_extent(expected[i].node)));
  end
  foreach (allowances[j])
    if (allowance_count[j] < int'(allowances[j].minimum))
      bench_error($sformatf("pass %0d: no verdict on the path of extent %0d, which differs and was marked after its hashing began",
                            pass_id, allowances[j].extent));

  model_mismatches  += generated[KIND_MISMATCH];
  model_tree_faults += generated[KIND_TREE_FAULT];
  model_stales      += generated[KIND_STALE];
  model_fill_errors += generated[KIND_FILL_ERROR];
  bench_note($sformatf("pass %0d: %0d verdicts received, %0d MISMATCH %0d TREE_FAULT %0d STALE %0d FILL_ERROR generated, %0d leaf and %0d parent fills",
                       pass_id, received.size(), generated[1], generated[2], generated[3], generated[4],
                       fills_leaf, fills_parent));
  fills_leaf   = 0;
  fills_parent = 0;
endtask
