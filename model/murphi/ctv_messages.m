-- ==========================================================================
-- ctv_messages.m: update, fill and release messages of ctv
-- ==========================================================================

-- A hash is modelled by two flags: current (made from the data or stored
-- node as they are now) and bad (made from corrupt extent data). Every
-- write by the updater clears the current flag of each copy it affects.

-- --------------------------------------------------------------------------
-- Sizes
-- --------------------------------------------------------------------------

const
  EXTENTS  : 2;
  NODES    : 3;
  LEAF0    : 2;
  ENTRIES  : 2;
  TABLE    : 1;
  WALKS    : 1;
  FILLS    : 2;
  LINES    : 2;
  QUEUE    : 2;
  RECORDS  : 3;
  PASSES   : 2;
  TWO_PASS : 2;

type
  extent_t : 0..EXTENTS - 1;
  node_t   : 1..NODES;
  slot_t   : 0..ENTRIES - 1;
  rank_t   : 0..ENTRIES - 1;
  fill_t   : 0..FILLS - 1;
  line_t   : 0..LINES - 1;
  row_t    : 0..TABLE - 1;
  walk_t   : 0..WALKS - 1;
  queue_t  : 0..QUEUE - 1;
  tag_t    : 0..3;

  opcode_t : enum { OP_MARK, OP_CLEAR };
  phase_t  : enum { COMPUTING, LOOKUP, FILLING, HAVE, DONE };
  host_t   : enum { IDLE, MARKING, REWRITING, CLEARING };

  entry_t : record
    node       : node_t;
    phase      : phase_t;
    orphan     : boolean;
    evict      : boolean;
    stale      : boolean;
    own        : boolean;
    compared   : boolean;
    failed     : boolean;
    child_bad  : boolean;
    reported   : boolean;
    current    : boolean;
    bad        : boolean;
    stored_ok  : boolean;
    fill       : fill_t;
  end;

  job_t : record
    node       : node_t;
    current    : boolean;
    bad        : boolean;
  end;

  fill_rec_t : record
    node       : node_t;
    poison     : boolean;
    read       : boolean;
    current    : boolean;
  end;

  line_rec_t : record
    tag        : node_t;
    current    : boolean;
  end;

  walk_rec_t : record
    ext        : extent_t;
    node       : node_t;
  end;

  record_t : record
    op         : opcode_t;
    ext        : extent_t;
    tag        : tag_t;
    table_done : boolean;
  end;

-- --------------------------------------------------------------------------
-- State
-- --------------------------------------------------------------------------

var
  -- extent data on disk
  corrupt    : array[extent_t] of boolean;

  -- run length, set at the start
  pass_limit : 1..PASSES;
  send_limit : 1..RECORDS;

  -- stream and pass
  pass_open  : boolean;
  passes     : 0..PASSES;
  next_min   : 0..EXTENTS;

  -- scoreboard and lane jobs
  busy       : array[slot_t] of boolean;
  board      : array[slot_t] of entry_t;
  age        : array[slot_t] of rank_t;
  job_busy   : array[slot_t] of boolean;
  job        : array[slot_t] of job_t;

  -- cache and fills
  line_valid : array[line_t] of boolean;
  line       : array[line_t] of line_rec_t;
  fill_busy  : array[fill_t] of boolean;
  fills      : array[fill_t] of fill_rec_t;

  -- open-update table, CLEAR walks and records in flight
  row_busy   : array[row_t] of boolean;
  rows       : array[row_t] of extent_t;
  walk_busy  : array[walk_t] of boolean;
  walks      : array[walk_t] of walk_rec_t;
  queue_len  : 0..QUEUE;
  queue      : array[queue_t] of record_t;

  -- updater
  sent       : 0..RECORDS;
  host       : array[extent_t] of host_t;
  pend_data  : array[extent_t] of boolean;
  pend_node  : array[extent_t] of array[node_t] of boolean;
  wait_len   : 0..QUEUE;
  wait_tag   : array[queue_t] of tag_t;

-- --------------------------------------------------------------------------
-- Tree helpers
-- --------------------------------------------------------------------------

function leaf_of(e: extent_t): node_t;
begin
  return LEAF0 + e;
end;

function is_leaf(n: node_t): boolean;
begin
  return n >= LEAF0;
end;

function covers(n: node_t; e: extent_t): boolean;
var m: 0..NODES;
begin
  m := leaf_of(e);
  while m >= 1 do
    if m = n then
      return true;
    endif;
    m := m / 2;
  end;
  return false;
end;

function on_path(a: node_t; b: node_t): boolean;
begin
  return exists e: extent_t do covers(a, e) & covers(b, e) end;
end;

function last_extent(n: node_t): extent_t;
var m: 0..NODES;
begin
  m := n;
  while m < LEAF0 do
    m := 2 * m + 1;
  end;
  return m - LEAF0;
end;

function line_of(n: node_t): line_t;
begin
  return n % LINES;
end;

-- --------------------------------------------------------------------------
-- Table helpers
-- --------------------------------------------------------------------------

function in_row(e: extent_t): boolean;
begin
  return exists r: row_t do row_busy[r] & rows[r] = e end;
end;

function in_table(e: extent_t): boolean;
begin
  return in_row(e) | exists w: walk_t do walk_busy[w] & walks[w].ext = e end;
end;

function covered_open(n: node_t): boolean;
begin
  return (exists r: row_t do row_busy[r] & covers(n, rows[r]) end)
    | (exists w: walk_t do walk_busy[w] & covers(n, walks[w].ext) end);
end;

-- A row still waits for the updater once its MARK has reached the scoreboard
function held_by_updater(n: node_t): boolean;
begin
  return exists r: row_t do
    row_busy[r] & covers(n, rows[r])
    & !(exists q: queue_t do
          q < queue_len & queue[q].op = OP_MARK & queue[q].ext = rows[r]
        end)
  end;
end;

function upd_ready(): boolean;
begin
  return queue_len < QUEUE;
end;

-- --------------------------------------------------------------------------
-- Scoreboard helpers
-- --------------------------------------------------------------------------

function used_count(): 0..ENTRIES;
var c: 0..ENTRIES;
begin
  c := 0;
  for s: slot_t do
    if busy[s] then
      c := c + 1;
    endif;
  end;
  return c;
end;

function has_free(): boolean;
begin
  return exists s: slot_t do !busy[s] end;
end;

function oldest(): slot_t;
begin
  for s: slot_t do
    if busy[s] & age[s] = 0 then
      return s;
    endif;
  end;
  error "no oldest entry";
end;

procedure allocate(var s: slot_t; n: node_t);
begin
  s := 0;
  while busy[s] do
    s := s + 1;
  end;
  assert !job_busy[s] "slot reused while its lane result is due";
  age[s] := used_count();
  busy[s] := true;
  undefine board[s];
  board[s].node := n;
  board[s].orphan := false;
  board[s].evict := false;
  board[s].stale := false;
  board[s].own := false;
  board[s].compared := false;
  board[s].failed := false;
  board[s].child_bad := false;
  board[s].reported := false;
end;

procedure report(s: slot_t);
begin
  assert !board[s].reported "second verdict for one node";
  board[s].reported := true;
end;

procedure retire(s: slot_t);
var r: rank_t;
begin
  if board[s].stale & board[s].own & !board[s].compared then
    cover "STALE verdict" true;
    report(s);
  endif;
  if is_leaf(board[s].node) & !isundefined(board[s].bad) then
    if board[s].bad then
      assert board[s].reported "corrupt extent without a verdict";
    endif;
  endif;
  r := age[s];
  for t: slot_t do
    if busy[t] & age[t] > r then
      age[t] := age[t] - 1;
    endif;
  end;
  busy[s] := false;
  undefine board[s];
  undefine age[s];
end;

-- An entry whose lane result is due keeps its slot until the result returns
procedure force_stale(s: slot_t);
begin
  if !board[s].stale then
    board[s].stale := true;
    board[s].own := true;
  endif;
  if board[s].phase = COMPUTING then
    board[s].evict := true;
  else
    retire(s);
  endif;
end;

function subtree_pending(n: node_t): boolean;
begin
  return exists s: slot_t do
    busy[s] & !board[s].orphan & !board[s].evict
    & board[s].node >= n & covers(n, last_extent(board[s].node))
  end;
end;

function sibling(n: node_t): node_t;
begin
  return (n % 2 = 0) ? n + 1 : n - 1;
end;

function sibling_can_arrive(n: node_t): boolean;
var sib: node_t;
begin
  sib := sibling(n);
  if subtree_pending(sib) then
    return true;
  endif;
  return sib % 2 = 1 & pass_open & next_min <= last_extent(sib);
end;

function find_node(n: node_t): 0..ENTRIES;
begin
  for s: slot_t do
    if busy[s] & !board[s].orphan & !board[s].evict & board[s].node = n then
      return s;
    endif;
  end;
  return ENTRIES;
end;

-- --------------------------------------------------------------------------
-- Start
-- --------------------------------------------------------------------------

-- Corrupt extent (EXTENTS for none), then one pass with three records
-- or two passes with two
ruleset bad: 0..EXTENTS; run: 1..PASSES do
startstate "start"
begin
  pass_limit := run;
  send_limit := (run = 1) ? RECORDS : TWO_PASS;
  for e: extent_t do
    corrupt[e] := (bad = e);
    host[e] := IDLE;
    pend_data[e] := false;
    for n: node_t do
      pend_node[e][n] := false;
    end;
  end;

  pass_open := false;
  passes := 0;
  next_min := 0;

  for s: slot_t do
    busy[s] := false;
    job_busy[s] := false;
  end;
  undefine board;
  undefine age;
  undefine job;

  for l: line_t do
    line_valid[l] := false;
  end;
  undefine line;
  for f: fill_t do
    fill_busy[f] := false;
  end;
  undefine fills;

  for r: row_t do
    row_busy[r] := false;
  end;
  undefine rows;
  for w: walk_t do
    walk_busy[w] := false;
  end;
  undefine walks;
  queue_len := 0;
  undefine queue;

  sent := 0;
  wait_len := 0;
  undefine wait_tag;
end;
end;

-- --------------------------------------------------------------------------
-- Stream and pass
-- --------------------------------------------------------------------------

rule "pass start"
  !pass_open & passes < pass_limit
==>
begin
  pass_open := true;
  passes := passes + 1;
  next_min := 0;
end;

-- Every waiting node loses its sibling when the pass ends
rule "pass end"
  pass_open
==>
begin
  pass_open := false;
  next_min := 0;
  for s: slot_t do
    if busy[s] then
      board[s].orphan := true;
    endif;
  end;
end;

ruleset e: extent_t do
rule "extent first beat"
  pass_open & e >= next_min & has_free()
==>
var s: slot_t;
begin
  allocate(s, leaf_of(e));
  board[s].phase := COMPUTING;
  if in_table(e) then
    board[s].stale := true;
    board[s].own := true;
  endif;
  job_busy[s] := true;
  job[s].node := leaf_of(e);
  job[s].current := true;
  job[s].bad := corrupt[e];
  next_min := e + 1;
end;
end;

rule "scoreboard full"
  pass_open & next_min < EXTENTS & !has_free()
  & !board[oldest()].evict
==>
var o: slot_t;
begin
  o := oldest();
  if board[o].phase = DONE then
    retire(o);
  elsif board[o].stale | covered_open(board[o].node) then
    cover "held entry retires as STALE" true;
    for s: slot_t do
      if busy[s] & s != o & !board[s].orphan
         & on_path(board[s].node, board[o].node) then
        force_stale(s);
      endif;
    end;
    force_stale(o);
  else
    cover "oldest entry retires after its comparison" true;
    board[o].evict := true;
  endif;
end;

-- --------------------------------------------------------------------------
-- Lanes
-- --------------------------------------------------------------------------

ruleset s: slot_t do
rule "lane result"
  job_busy[s]
==>
begin
  assert busy[s] "lane result for a free entry";
  assert board[s].node = job[s].node & board[s].phase = COMPUTING
    "lane result for another entry";
  board[s].current := job[s].current;
  board[s].bad := job[s].bad;
  board[s].phase := LOOKUP;
  job_busy[s] := false;
  undefine job[s];
end;
end;

-- --------------------------------------------------------------------------
-- Lookup, fill and comparison
-- --------------------------------------------------------------------------

ruleset s: slot_t do
rule "stale entry skips comparison"
  busy[s] & board[s].stale
  & (board[s].phase = LOOKUP | board[s].phase = FILLING | board[s].phase = HAVE)
==>
begin
  board[s].phase := DONE;
  undefine board[s].fill;
  undefine board[s].stored_ok;
end;

rule "lookup hit"
  busy[s] & !board[s].stale & board[s].phase = LOOKUP
  & !covered_open(board[s].node)
  & line_valid[line_of(board[s].node)]
  & line[line_of(board[s].node)].tag = board[s].node
==>
begin
  cover "lookup hit" true;
  board[s].stored_ok := line[line_of(board[s].node)].current;
  board[s].phase := HAVE;
end;

ruleset f: fill_t do
rule "lookup miss"
  busy[s] & !board[s].stale & board[s].phase = LOOKUP
  & !covered_open(board[s].node)
  & !(line_valid[line_of(board[s].node)]
      & line[line_of(board[s].node)].tag = board[s].node)
  & !fill_busy[f] & (f = 0 | fill_busy[0])
==>
begin
  fill_busy[f] := true;
  fills[f].node := board[s].node;
  fills[f].poison := false;
  fills[f].read := false;
  board[s].fill := f;
  board[s].phase := FILLING;
end;
end;

rule "compare"
  busy[s] & !board[s].stale & board[s].phase = HAVE
==>
begin
  assert board[s].stored_ok "comparison used a stale stored hash";
  assert board[s].current "comparison used a stale computed hash";
  cover "parent compared" !is_leaf(board[s].node);
  board[s].compared := true;
  board[s].failed := board[s].bad;
  if board[s].failed then
    if is_leaf(board[s].node) then
      cover "MISMATCH verdict" true;
      report(s);
    elsif !board[s].child_bad then
      error "TREE_FAULT on a healthy tree";
    endif;
  endif;
  undefine board[s].stored_ok;
  board[s].phase := DONE;
end;
end;

ruleset f: fill_t do
rule "memory read"
  fill_busy[f] & !fills[f].read
==>
begin
  fills[f].read := true;
  fills[f].current := true;
end;

rule "fill return"
  fill_busy[f] & fills[f].read
==>
var n: node_t;
    installed: boolean;
begin
  n := fills[f].node;
  installed := !fills[f].poison & !covered_open(n);
  cover "poisoned fill dropped" fills[f].poison;
  if installed then
    line_valid[line_of(n)] := true;
    line[line_of(n)].tag := n;
    line[line_of(n)].current := fills[f].current;
  endif;
  for s: slot_t do
    if busy[s] & board[s].phase = FILLING then
      if board[s].fill = f then
        assert board[s].node = n "fill returned to another node";
        if installed then
          board[s].stored_ok := fills[f].current;
          board[s].phase := HAVE;
        else
          board[s].phase := LOOKUP;
        endif;
        undefine board[s].fill;
      endif;
    endif;
  end;
  fill_busy[f] := false;
  undefine fills[f];
end;
end;

-- --------------------------------------------------------------------------
-- Release and retirement
-- --------------------------------------------------------------------------

ruleset s: slot_t do
rule "retire without parent"
  busy[s] & board[s].phase = DONE
  & (board[s].node = 1 | board[s].orphan | board[s].evict
     | !sibling_can_arrive(board[s].node))
==>
begin
  retire(s);
end;

rule "release parent"
  busy[s] & board[s].phase = DONE & !board[s].orphan & !board[s].evict
  & board[s].node != 1 & board[s].node % 2 = 0
  & find_node(board[s].node + 1) < ENTRIES
  & board[find_node(board[s].node + 1)].phase = DONE
  & (board[s].stale | board[find_node(board[s].node + 1)].stale
     | !covered_open(board[s].node / 2))
==>
var r: slot_t;
    p: slot_t;
    n: node_t;
    stale: boolean;
    failed: boolean;
    current: boolean;
    bad: boolean;
begin
  r := find_node(board[s].node + 1);
  n := board[s].node / 2;
  stale := board[s].stale | board[r].stale;
  failed := board[s].failed | board[r].failed;
  current := board[s].current & board[r].current;
  bad := board[s].bad | board[r].bad;
  retire(s);
  retire(r);
  allocate(p, n);
  board[p].child_bad := failed;
  if stale then
    board[p].stale := true;
    board[p].phase := DONE;
  else
    board[p].phase := COMPUTING;
    job_busy[p] := true;
    job[p].node := n;
    job[p].current := current;
    job[p].bad := bad;
  endif;
end;
end;

-- --------------------------------------------------------------------------
-- Updater
-- --------------------------------------------------------------------------

function marked_count(): 0..EXTENTS;
var c: 0..EXTENTS;
begin
  c := 0;
  for x: extent_t do
    if host[x] = MARKING | host[x] = REWRITING then
      c := c + 1;
    endif;
  end;
  return c;
end;

procedure accept(op: opcode_t; e: extent_t);
begin
  queue[queue_len].op := op;
  queue[queue_len].ext := e;
  queue[queue_len].tag := sent % 4;
  queue[queue_len].table_done := false;
  queue_len := queue_len + 1;
  wait_tag[wait_len] := sent % 4;
  wait_len := wait_len + 1;
  sent := sent + 1;

  -- poison outstanding fills on the path
  for f: fill_t do
    if fill_busy[f] then
      if covers(fills[f].node, e) then
        cover "outstanding fill poisoned" fills[f].read;
        fills[f].poison := true;
      endif;
    endif;
  end;
end;

-- The updater keeps one record in hand for the CLEAR of every MARK
ruleset e: extent_t do
rule "updater sends MARK"
  sent + 2 <= send_limit & host[e] = IDLE & marked_count() < TABLE & upd_ready()
==>
begin
  host[e] := MARKING;
  accept(OP_MARK, e);
end;

rule "updater sends CLEAR"
  host[e] = REWRITING & !pend_data[e]
  & (forall n: node_t do !pend_node[e][n] end) & upd_ready()
==>
begin
  host[e] := CLEARING;
  accept(OP_CLEAR, e);
end;

rule "updater sends CLEAR of a closed extent"
  sent + 1 + marked_count() <= send_limit & host[e] = IDLE & upd_ready()
==>
begin
  accept(OP_CLEAR, e);
end;

rule "updater writes extent data"
  host[e] = REWRITING & pend_data[e]
==>
begin
  corrupt[e] := false;
  pend_data[e] := false;
  for s: slot_t do
    if job_busy[s] then
      if covers(job[s].node, e) then
        job[s].current := false;
      endif;
    endif;
    if busy[s] then
      if board[s].phase != COMPUTING & covers(board[s].node, e) then
        board[s].current := false;
      endif;
    endif;
  end;
end;

ruleset n: node_t do
rule "updater writes stored node"
  host[e] = REWRITING & pend_node[e][n]
==>
begin
  pend_node[e][n] := false;
  for l: line_t do
    if line_valid[l] then
      if line[l].tag = n then
        line[l].current := false;
      endif;
    endif;
  end;
  for f: fill_t do
    if fill_busy[f] then
      if fills[f].node = n & fills[f].read then
        fills[f].current := false;
      endif;
    endif;
  end;
  for s: slot_t do
    if busy[s] then
      if board[s].node = n & board[s].phase = HAVE then
        board[s].stored_ok := false;
      endif;
    endif;
  end;
end;
end;
end;

-- --------------------------------------------------------------------------
-- Table and scoreboard take records in order
-- --------------------------------------------------------------------------

function next_for_table(): queue_t;
var q: queue_t;
begin
  q := 0;
  while queue[q].table_done do
    q := q + 1;
  end;
  return q;
end;

-- A CLEAR waits for a free walk
function table_can_take(): boolean;
var q: queue_t;
begin
  q := next_for_table();
  if queue[q].op = OP_MARK then
    return true;
  endif;
  return exists w: walk_t do !walk_busy[w] end;
end;

rule "table takes record"
  (exists q: queue_t do q < queue_len & !queue[q].table_done end)
  & table_can_take()
==>
var q: queue_t;
    e: extent_t;
    r: row_t;
    w: walk_t;
begin
  q := next_for_table();
  e := queue[q].ext;
  if queue[q].op = OP_MARK then
    cover "MARK during the CLEAR walk of its extent" in_table(e) & !in_row(e);
    if !in_row(e) then
      assert exists x: row_t do !row_busy[x] end "MARK found no free row";
      r := 0;
      while row_busy[r] do
        r := r + 1;
      end;
      row_busy[r] := true;
      rows[r] := e;
    endif;
  else
    for x: row_t do
      if row_busy[x] & rows[x] = e then
        row_busy[x] := false;
        undefine rows[x];
      endif;
    end;
    w := 0;
    while walk_busy[w] do
      w := w + 1;
    end;
    walk_busy[w] := true;
    walks[w].ext := e;
    walks[w].node := leaf_of(e);
  endif;
  queue[q].table_done := true;
end;

-- The acknowledge leaves once every scoreboard entry holds the record
rule "scoreboard takes record and acknowledges"
  queue_len > 0 & queue[0].table_done
==>
var e: extent_t;
begin
  assert wait_len > 0 "acknowledge without a record";
  assert wait_tag[0] = queue[0].tag "acknowledge out of order";
  e := queue[0].ext;
  if queue[0].op = OP_MARK then
    for s: slot_t do
      if busy[s] then
        if covers(board[s].node, e) & !board[s].stale then
          board[s].stale := true;
          board[s].own := true;
        endif;
      endif;
    end;
    assert host[e] = MARKING "MARK acknowledge not expected";
    host[e] := REWRITING;
    pend_data[e] := true;
    for n: node_t do
      pend_node[e][n] := covers(n, e);
    end;
  elsif host[e] = CLEARING then
    host[e] := IDLE;
  endif;

  -- pop the record and the updater's expected tag
  for q: queue_t do
    if q + 1 < queue_len then
      queue[q] := queue[q + 1];
    endif;
  end;
  queue_len := queue_len - 1;
  undefine queue[queue_len];
  for q: queue_t do
    if q + 1 < wait_len then
      wait_tag[q] := wait_tag[q + 1];
    endif;
  end;
  wait_len := wait_len - 1;
  undefine wait_tag[wait_len];
end;

-- --------------------------------------------------------------------------
-- CLEAR walk
-- --------------------------------------------------------------------------

ruleset w: walk_t do
rule "walk invalidates node"
  walk_busy[w]
==>
var n: node_t;
begin
  n := walks[w].node;
  if line_valid[line_of(n)] & line[line_of(n)].tag = n then
    line_valid[line_of(n)] := false;
    undefine line[line_of(n)];
  endif;
  if n = 1 then
    walk_busy[w] := false;
    undefine walks[w];
  else
    walks[w].node := n / 2;
  endif;
end;
end;

-- --------------------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------------------

invariant "one entry per node in a pass"
  forall a: slot_t do forall b: slot_t do
    a = b | !busy[a] | !busy[b] | board[a].orphan | board[b].orphan
    | board[a].node != board[b].node
  end end;

invariant "cached hash is current"
  forall l: line_t do
    !line_valid[l] | covered_open(line[l].tag) | line[l].current
  end;

invariant "only STALE nodes wait for the updater"
  forall s: slot_t do
    !busy[s] | board[s].stale
    | (board[s].phase = LOOKUP & !held_by_updater(board[s].node))
    | (board[s].phase = DONE
       & (board[s].node = 1 | board[s].orphan | board[s].evict
          | !held_by_updater(board[s].node / 2)
          | find_node(sibling(board[s].node)) = ENTRIES
          | board[find_node(sibling(board[s].node))].stale))
    | (board[s].phase != LOOKUP & board[s].phase != DONE)
  end;

cover "CLEAR waits for a free walk"
  queue_len > 0 & queue[0].op = OP_CLEAR & !queue[0].table_done & !table_can_take();

cover "release held by an open update"
  exists s: slot_t do
    busy[s] & board[s].phase = DONE & !board[s].stale & !board[s].orphan
    & board[s].node = 2 & find_node(3) < ENTRIES
    & board[find_node(3)].phase = DONE & !board[find_node(3)].stale
    & covered_open(1)
  end;

liveness "update port accepts again"
  upd_ready();

liveness "open-update table empties"
  queue_len = 0 & (forall r: row_t do !row_busy[r] end)
  & (forall w: walk_t do !walk_busy[w] end);

liveness "scoreboard drains"
  (forall s: slot_t do !busy[s] end) & (forall f: fill_t do !fill_busy[f] end);
