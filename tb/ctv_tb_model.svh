// ==========================================================================
// ctv_tb_model.svh: stored tree, pass model and verdict prediction
// ==========================================================================

localparam logic [3:0] KIND_MISMATCH   = 4'd1;
localparam logic [3:0] KIND_TREE_FAULT = 4'd2;
localparam logic [3:0] KIND_STALE      = 4'd3;
localparam logic [3:0] KIND_FILL_ERROR = 4'd4;

// --------------------------------------------------------------------------
// Configuration as the design holds it
// --------------------------------------------------------------------------

int           model_depth;
logic [39:0]  model_base;
logic [255:0] model_key;

// --------------------------------------------------------------------------
// Node numbering
// --------------------------------------------------------------------------

function automatic int node_msb(input longint unsigned node);
  int msb;
  msb = 0;
  for (int b = 0; b < 64; b++)
    if (node[b])
      msb = b;
  return msb;
endfunction

function automatic int node_level(input longint unsigned node);
  return model_depth - node_msb(node);
endfunction

function automatic longint unsigned node_first_extent(input longint unsigned node);
  int msb;
  msb = node_msb(node);
  return (node - (64'd1 << msb)) << (model_depth - msb);
endfunction

function automatic longint unsigned leaf_node(input longint unsigned extent);
  return (64'd1 << model_depth) + extent;
endfunction

function automatic bit node_covers(input longint unsigned node, input longint unsigned extent);
  return (leaf_node(extent) >> node_level(node)) == node;
endfunction

// --------------------------------------------------------------------------
// Stored tree
// --------------------------------------------------------------------------

typedef struct packed {
  logic [63:0] content;
  logic [31:0] beats;
} stored_extent_t;

stored_extent_t stored_extent [longint unsigned];
logic [255:0]   stored_leaf [longint unsigned];
logic [255:0]   stored_parent [longint unsigned];
logic [255:0]   stored_corruption [longint unsigned];
bit             rewriting [longint unsigned];

function automatic void forget_path(input longint unsigned extent);
  longint unsigned node;
  node = leaf_node(extent) >> 1;
  while (node != 0) begin
    if (stored_parent.exists(node))
      stored_parent.delete(node);
    node = node >> 1;
  end
endfunction

function automatic void store_extent(input longint unsigned extent,
                                     input logic [63:0]    content,
                                     input int             beats);
  stored_extent_t entry;
  entry.content = content;
  entry.beats   = 32'(beats);
  stored_extent[extent] = entry;
  stored_leaf[extent]   = extent_hash(model_key, content, beats);
  forget_path(extent);
endfunction

function automatic logic [255:0] unknown_node(input longint unsigned node);
  logic [255:0] value;
  for (int w = 0; w < 8; w++)
    value[32*w +: 32] = mix32(32'(node) ^ mix32(32'hC0DE0000 + 32'(w)));
  return value;
endfunction

// A node whose extents are not all stored is never computed by a correct
// design, so it is served an arbitrary value.
function automatic logic [255:0] node_content(input longint unsigned node);
  int level;
  longint unsigned first;
  longint unsigned count;
  longint unsigned base;
  longint unsigned parent;
  logic [255:0] left;
  logic [255:0] right;

  level = node_level(node);
  first = node_first_extent(node);
  if (level == 0)
    return stored_leaf.exists(first) ? stored_leaf[first] : unknown_node(node);
  if (stored_parent.exists(node))
    return stored_parent[node];

  count = 64'd1 << level;
  if (count > longint'(stored_leaf.num()))
    return unknown_node(node);
  for (longint unsigned e = first; e < first + count; e++)
    if (!stored_leaf.exists(e))
      return unknown_node(node);

  for (int l = 1; l <= level; l++) begin
    base = (64'd1 << (model_depth - l)) + (first >> l);
    for (longint unsigned k = 0; k < (count >> l); k++) begin
      parent = base + k;
      if (!stored_parent.exists(parent)) begin
        if (l == 1) begin
          left  = stored_leaf[(first >> 1 << 1) + 2 * k];
          right = stored_leaf[(first >> 1 << 1) + 2 * k + 1];
        end else begin
          left  = stored_parent[2 * parent];
          right = stored_parent[2 * parent + 1];
        end
        stored_parent[parent] = node_parent_hash(model_key, left, right);
      end
    end
  end
  return stored_parent[node];
endfunction

function automatic logic [255:0] node_stored(input longint unsigned node);
  logic [255:0] value;
  value = node_content(node);
  if (stored_corruption.exists(node))
    value ^= stored_corruption[node];
  return value;
endfunction

// Nodes over an extent that the host is rewriting read back whatever the
// memory holds at that moment, here a new random value at every read.
function automatic logic [255:0] node_served(input longint unsigned node);
  logic [255:0] value;
  foreach (rewriting[extent])
    if (node_covers(node, extent)) begin
      for (int w = 0; w < 8; w++)
        value[32*w +: 32] = random_word();
      return value;
    end
  return node_stored(node);
endfunction

// --------------------------------------------------------------------------
// Pass model
// --------------------------------------------------------------------------

int          model_pass_id;
bit          model_pass_open;
bit          model_pass_has_previous;
logic [31:0] model_pass_previous;
bit          model_forced_retirement;

typedef struct packed {
  logic [15:0]  pass_id;
  logic [31:0]  extent;
  logic [255:0] hash;
  logic         stale;
  logic         clean;
} pass_leaf_t;

typedef struct packed {
  logic [15:0] pass_id;
  logic [31:0] extent;
  logic [7:0]  minimum;
  logic [7:0]  maximum;
} stale_allowance_t;

typedef struct packed {
  logic [15:0] pass_id;
  logic [63:0] node;
} fill_error_t;

pass_leaf_t       pass_leaves [$];
stale_allowance_t stale_allowances [$];
fill_error_t      fill_errors [$];
longint           pass_started [longint unsigned];
longint           open_extent [longint unsigned];
longint           clear_accepted [longint unsigned];
bit               marked [longint unsigned];
bit               clear_timed [longint unsigned];

// Counters as the design should hold them
longint model_extents;
longint model_mismatches;
longint model_tree_faults;
longint model_stales;
longint model_fill_errors;
longint model_dropped;
int     model_error_order;
int     model_error_range;
int     model_error_long;

// A CLEAR keeps its extent open until the path walk ends, which the ports do
// not show, so an extent hashed within this many cycles after a CLEAR may be
// judged either way and tests keep out of that window. Cases that place a
// CLEAR against the first beat list the extent in clear_timed and set its
// leaf's STALE flag themselves from the timing at the ports.
localparam int CLEAR_WINDOW = 400;

function automatic void model_counters_clear();
  model_extents     = 0;
  model_mismatches  = 0;
  model_tree_faults = 0;
  model_stales      = 0;
  model_fill_errors = 0;
  model_dropped     = 0;
  model_error_order = 0;
  model_error_range = 0;
  model_error_long  = 0;
endfunction

function automatic void model_pass_begin();
  model_pass_id++;
  model_pass_open         = 1'b1;
  model_pass_has_previous = 1'b0;
  pass_started.delete();
endfunction

function automatic bit extent_is_open(input longint unsigned extent, input longint cycle);
  if (open_extent.exists(extent))
    return 1'b1;
  if (clear_accepted.exists(extent) && !clear_timed.exists(extent) && cycle - clear_accepted[extent] < CLEAR_WINDOW)
    bench_error($sformatf("extent %0d hashed %0d cycles after its CLEAR, inside the unknown window",
                          extent, cycle - clear_accepted[extent]));
  return 1'b0;
endfunction

// Hashing conditions, decided at the first beat
function automatic bit model_extent_begins(input logic [31:0] user, input longint cycle);
  if (!model_pass_open)
    return 1'b0;
  if (64'(user) >= (64'd1 << model_depth)) begin
    if (model_error_range < 255)
      model_error_range++;
    return 1'b0;
  end
  if (model_pass_has_previous && user <= model_pass_previous) begin
    if (model_error_order < 255)
      model_error_order++;
    return 1'b0;
  end
  model_pass_has_previous = 1'b1;
  model_pass_previous     = user;
  pass_started[64'(user)] = cycle;
  if (model_extents < 64'hFFFFFFFF)
    model_extents++;
  return 1'b1;
endfunction

function automatic void model_extent_ends(input logic [31:0] user,
                                          input logic [63:0] content,
                                          input int          beats,
                                          input longint      start_cycle,
                                          input int          pass_id,
                                          input bit          cut);
  pass_leaf_t leaf;
  leaf.pass_id = 16'(pass_id);
  leaf.extent  = user;
  leaf.hash    = extent_hash(model_key, content, beats);
  leaf.stale   = extent_is_open(64'(user), start_cycle);
  leaf.clean   = stored_extent.exists(64'(user)) && stored_extent[64'(user)].content == content
                 && int'(stored_extent[64'(user)].beats) == beats;
  pass_leaves.push_back(leaf);
  if (cut && model_error_long < 255)
    model_error_long++;
endfunction

// A MARK after the hashing of its extent began may find the covering node
// compared already, which keeps its result, or not yet, which gives one
// STALE verdict, so the check allows either.
function automatic void model_update_accepted(input logic [1:0]  opcode,
                                              input logic [23:0] extent,
                                              input longint      cycle);
  stale_allowance_t allowance;
  if (opcode == 2'd1) begin
    if (!open_extent.exists(64'(extent))) begin
      open_extent[64'(extent)] = cycle;
      marked[64'(extent)]      = 1'b1;
      if (model_pass_open && pass_started.exists(64'(extent))) begin
        allowance.pass_id = 16'(model_pass_id);
        allowance.extent  = 32'(extent);
        allowance.minimum = 8'd0;
        allowance.maximum = 8'd1;
        foreach (stale_allowances[i])
          if (stale_allowances[i].pass_id == 16'(model_pass_id) && stale_allowances[i].extent == 32'(extent))
            allowance.maximum = 8'd0;
        foreach (pass_leaves[i])
          if (pass_leaves[i].pass_id == 16'(model_pass_id) && pass_leaves[i].extent == 32'(extent)
              && pass_leaves[i].stale)
            allowance.maximum = 8'd0;
        stale_allowances.push_back(allowance);
      end
    end
  end else if (opcode == 2'd2) begin
    if (open_extent.exists(64'(extent)))
      open_extent.delete(64'(extent));
    clear_accepted[64'(extent)] = cycle;
  end
endfunction

// --------------------------------------------------------------------------
// Verdicts
// --------------------------------------------------------------------------

typedef struct packed {
  logic [3:0]   kind;
  logic [63:0]  node;
  logic [255:0] hash;
} expected_verdict_t;

typedef struct packed {
  logic [127:0] high;
  logic [127:0] low;
} verdict_record_t;

verdict_record_t verdicts_received [$];

function automatic logic [3:0]  record_kind(input verdict_record_t r);  return r.low[3:0];    endfunction
function automatic logic [4:0]  record_level(input verdict_record_t r); return r.low[12:8];   endfunction
function automatic logic [23:0] record_first(input verdict_record_t r); return r.low[39:16];  endfunction
function automatic logic [24:0] record_node(input verdict_record_t r);  return r.low[88:64];  endfunction
function automatic logic [15:0] record_pass(input verdict_record_t r);  return r.low[111:96]; endfunction

function automatic string record_text(input verdict_record_t r);
  string kinds [5];
  kinds = '{"kind 0", "MISMATCH", "TREE_FAULT", "STALE", "FILL_ERROR"};
  return $sformatf("%s node %0d level %0d first %0d pass %0d",
                   (record_kind(r) <= 4) ? kinds[record_kind(r)] : $sformatf("kind %0d", record_kind(r)),
                   record_node(r), record_level(r), record_first(r), record_pass(r));
endfunction

// Record fields that follow from the node number alone
function automatic void check_record_format(input verdict_record_t r);
  longint unsigned node;
  node = 64'(record_node(r));
  if (r.low[7:4] != 0 || r.low[15:13] != 0 || r.low[63:40] != 0 || r.low[95:89] != 0
      || r.low[127:112] != 0)
    bench_error($sformatf("verdict %s has reserved bits set: %032h", record_text(r), r.low));
  if (record_kind(r) < 1 || record_kind(r) > 4)
    bench_error($sformatf("verdict with kind %0d", record_kind(r)));
  if (node == 0 || node >= (64'd2 << model_depth)) begin
    bench_error($sformatf("verdict %s names a node outside the tree of depth %0d",
                          record_text(r), model_depth));
    return;
  end
  if (32'(record_level(r)) != 32'(node_level(node)) || 64'(record_first(r)) != node_first_extent(node))
    bench_error($sformatf("verdict %s: level or first extent do not match the node (level %0d first %0d)",
                          record_text(r), node_level(node), node_first_extent(node)));
endfunction
