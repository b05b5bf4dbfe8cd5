-- ==========================================================================
-- ctv_cache_pipeline.m: node cache pipeline of ctv, cycle by cycle
-- ==========================================================================

-- One rule is one core_clk edge. The other rules are the neighbours
-- (scoreboard, updater and AXI slave) changing their outputs between edges.
-- A stored hash is modelled by its current flag, which the updater clears
-- in every copy when it rewrites the node in memory.

-- --------------------------------------------------------------------------
-- Sizes
-- --------------------------------------------------------------------------

const
  EXTENTS  : 2;
  NODES    : 3;
  LEAF0    : 2;
  BANKS    : 2;
  FILLS    : 2;
  TABLE    : 1;
  WALKS    : 1;
  RECORDS  : 4;

type
  extent_t : 0..EXTENTS - 1;
  node_t   : 1..NODES;
  bank_t   : 0..BANKS - 1;
  fill_t   : 0..FILLS - 1;
  row_t    : 0..TABLE - 1;
  walk_t   : 0..WALKS - 1;
  tag_t    : 0..3;
  depth_t  : 0..RECORDS;

  opcode_t : enum { OP_MARK, OP_CLEAR };
  fstate_t : enum { FREE, ADDR, READ, INSTALL };
  host_t   : enum { IDLE, MARKING, REWRITING, CLEARING };

  line_rec_t : record
    valid      : boolean;
    tag        : node_t;
    current    : boolean;
  end;

  fill_rec_t : record
    state      : fstate_t;
    node       : node_t;
    poison     : boolean;
    current    : boolean;
  end;

  upd_rec_t : record
    valid      : boolean;
    op         : opcode_t;
    ext        : extent_t;
    tag        : tag_t;
  end;

  walk_rec_t : record
    ext        : extent_t;
    node       : node_t;
  end;

  req_rec_t : record
    waiting    : boolean;
    stale      : boolean;
    fill       : fill_t;
  end;

-- --------------------------------------------------------------------------
-- State
-- --------------------------------------------------------------------------

var
  -- tag, state and data SRAMs, one set per bank
  line       : array[bank_t] of line_rec_t;

  -- lookup input register and tag read stage
  lk_valid   : boolean;
  lk_node    : node_t;
  rd_valid   : boolean;
  rd_node    : node_t;
  rd_hit     : boolean;
  rd_current : boolean;

  -- fill slots (AXI IDs) and R channel
  fills      : array[fill_t] of fill_rec_t;
  r_valid    : boolean;
  r_id       : fill_t;

  -- open-update table and CLEAR walks
  row_busy   : array[row_t] of boolean;
  rows       : array[row_t] of extent_t;
  walk_busy  : array[walk_t] of boolean;
  walks      : array[walk_t] of walk_rec_t;

  -- update port, input register and scoreboard stage
  upd        : upd_rec_t;
  held       : upd_rec_t;
  board_rec  : upd_rec_t;

  -- scoreboard requesters, one per node
  req        : array[node_t] of req_rec_t;

  -- updater
  sent       : 0..RECORDS;
  host       : array[extent_t] of host_t;
  pend_node  : array[extent_t] of array[node_t] of boolean;
  wait_len   : depth_t;
  wait_tag   : array[0..RECORDS - 1] of tag_t;

-- --------------------------------------------------------------------------
-- Helpers
-- --------------------------------------------------------------------------

function leaf_of(e: extent_t): node_t;
begin
  return LEAF0 + e;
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

function bank_of(n: node_t): bank_t;
begin
  return n % BANKS;
end;

function in_row(e: extent_t): boolean;
begin
  return exists r: row_t do row_busy[r] & rows[r] = e end;
end;

function covered_open(n: node_t): boolean;
begin
  return (exists r: row_t do row_busy[r] & covers(n, rows[r]) end)
    | (exists w: walk_t do walk_busy[w] & covers(n, walks[w].ext) end);
end;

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

procedure deliver(n: node_t; current: boolean);
begin
  assert req[n].waiting "result for a requester that is not waiting";
  assert current | req[n].stale "stale stored hash returned to a live requester";
  req[n].waiting := false;
  req[n].stale := false;
  undefine req[n].fill;
end;

procedure retry(n: node_t);
begin
  assert req[n].waiting "retry for a requester that is not waiting";
  req[n].waiting := false;
  req[n].stale := false;
  undefine req[n].fill;
end;

procedure present(op: opcode_t; e: extent_t);
begin
  upd.valid := true;
  upd.op := op;
  upd.ext := e;
  upd.tag := sent % 4;
  wait_tag[wait_len] := sent % 4;
  wait_len := wait_len + 1;
  sent := sent + 1;
end;

-- --------------------------------------------------------------------------
-- Start
-- --------------------------------------------------------------------------

startstate "reset"
begin
  for b: bank_t do
    line[b].valid := false;
    undefine line[b].tag;
    undefine line[b].current;
  end;
  lk_valid := false;
  undefine lk_node;
  rd_valid := false;
  undefine rd_node;
  undefine rd_hit;
  undefine rd_current;
  for f: fill_t do
    fills[f].state := FREE;
    undefine fills[f].node;
    undefine fills[f].poison;
    undefine fills[f].current;
  end;
  r_valid := false;
  undefine r_id;
  for r: row_t do
    row_busy[r] := false;
  end;
  undefine rows;
  for w: walk_t do
    walk_busy[w] := false;
  end;
  undefine walks;
  undefine upd;
  upd.valid := false;
  undefine held;
  held.valid := false;
  undefine board_rec;
  board_rec.valid := false;
  for n: node_t do
    req[n].waiting := false;
    req[n].stale := false;
    undefine req[n].fill;
  end;
  sent := 0;
  for e: extent_t do
    host[e] := IDLE;
    for n: node_t do
      pend_node[e][n] := false;
    end;
  end;
  wait_len := 0;
  undefine wait_tag;
end;

-- --------------------------------------------------------------------------
-- Neighbours
-- --------------------------------------------------------------------------

ruleset n: node_t do
rule "scoreboard presents lookup"
  !lk_valid & !req[n].waiting
==>
begin
  lk_valid := true;
  lk_node := n;
  req[n].waiting := true;
  req[n].stale := covered_open(n);
end;

rule "updater writes stored node"
  exists e: extent_t do host[e] = REWRITING & pend_node[e][n] end
==>
begin
  for e: extent_t do
    if host[e] = REWRITING then
      pend_node[e][n] := false;
    endif;
  end;
  for b: bank_t do
    if line[b].valid then
      if line[b].tag = n then
        line[b].current := false;
      endif;
    endif;
  end;
  if rd_valid then
    if rd_node = n & rd_hit then
      rd_current := false;
    endif;
  endif;
  for f: fill_t do
    if fills[f].state = READ | fills[f].state = INSTALL then
      if fills[f].node = n then
        fills[f].current := false;
      endif;
    endif;
  end;
end;
end;

-- The updater keeps one record in hand for the CLEAR of every MARK
ruleset e: extent_t do
rule "updater presents MARK"
  !upd.valid & sent + 2 <= RECORDS & host[e] = IDLE & marked_count() < TABLE
==>
begin
  host[e] := MARKING;
  present(OP_MARK, e);
end;

rule "updater presents CLEAR"
  !upd.valid & host[e] = REWRITING
  & forall n: node_t do !pend_node[e][n] end
==>
begin
  host[e] := CLEARING;
  present(OP_CLEAR, e);
end;

rule "updater presents CLEAR of a closed extent"
  !upd.valid & sent + 1 + marked_count() <= RECORDS & host[e] = IDLE
==>
begin
  present(OP_CLEAR, e);
end;
end;

ruleset f: fill_t do
rule "AXI slave reads memory"
  fills[f].state = ADDR
==>
begin
  fills[f].state := READ;
  fills[f].current := true;
end;

rule "AXI slave presents R beat"
  fills[f].state = READ & !r_valid
==>
begin
  r_valid := true;
  r_id := f;
end;
end;

-- --------------------------------------------------------------------------
-- Clock edge
-- --------------------------------------------------------------------------

rule "clock"
  true
==>
var install_fill : array[bank_t] of 0..FILLS;
    walk_grant   : boolean;
    lookup_grant : boolean;
    new_fill     : 0..FILLS;
    new_node     : node_t;
    walk_was     : array[walk_t] of boolean;
    accept       : boolean;
    n            : node_t;
    b            : bank_t;
    w            : walk_t;
    r            : row_t;
    ok           : boolean;
begin
  for x: walk_t do
    walk_was[x] := walk_busy[x];
  end;

  -- port arbitration per bank: install, then walk, then lookup
  for x: bank_t do
    install_fill[x] := FILLS;
  end;
  for f: fill_t do
    if fills[f].state = INSTALL then
      if install_fill[bank_of(fills[f].node)] = FILLS then
        install_fill[bank_of(fills[f].node)] := f;
      endif;
    endif;
  end;
  walk_grant := false;
  if walk_busy[0] then
    walk_grant := install_fill[bank_of(walks[0].node)] = FILLS;
  endif;
  lookup_grant := false;
  if lk_valid then
    lookup_grant := install_fill[bank_of(lk_node)] = FILLS
      & !(walk_grant & bank_of(walks[0].node) = bank_of(lk_node));
  endif;
  cover "lookup waits for the tag port" lk_valid & !lookup_grant;
  cover "walk waits for the tag port" walk_busy[0] & !walk_grant;

  -- tag read stage decides hit, miss or retry
  new_fill := FILLS;
  if rd_valid then
    n := rd_node;
    if covered_open(n) then
      retry(n);
    elsif rd_hit then
      cover "lookup hit" true;
      deliver(n, rd_current);
    else
      for f: fill_t do
        if fills[f].state = FREE & new_fill = FILLS then
          new_fill := f;
        endif;
      end;
      if new_fill = FILLS then
        retry(n);
      else
        new_node := n;
      endif;
    endif;
    rd_valid := false;
    undefine rd_node;
    undefine rd_hit;
    undefine rd_current;
  endif;

  -- fill install
  for x: bank_t do
    if install_fill[x] != FILLS then
      n := fills[install_fill[x]].node;
      ok := !fills[install_fill[x]].poison & !covered_open(n);
      cover "poisoned fill dropped" fills[install_fill[x]].poison;
      cover "fill held back by an open update" !fills[install_fill[x]].poison & !ok;
      assert req[n].waiting & req[n].fill = install_fill[x]
        "fill returned to a requester that does not own it";
      if ok then
        line[x].valid := true;
        line[x].tag := n;
        line[x].current := fills[install_fill[x]].current;
        deliver(n, fills[install_fill[x]].current);
      else
        retry(n);
      endif;
      fills[install_fill[x]].state := FREE;
      undefine fills[install_fill[x]].node;
      undefine fills[install_fill[x]].poison;
      undefine fills[install_fill[x]].current;
    endif;
  end;

  -- CLEAR walk writes the set invalid
  if walk_grant then
    b := bank_of(walks[0].node);
    line[b].valid := false;
    undefine line[b].tag;
    undefine line[b].current;
    if walks[0].node = 1 then
      walk_busy[0] := false;
      undefine walks[0];
    else
      walks[0].node := walks[0].node / 2;
    endif;
  endif;

  -- lookup reads tag and data
  if lookup_grant then
    b := bank_of(lk_node);
    rd_valid := true;
    rd_node := lk_node;
    rd_hit := line[b].valid;
    if rd_hit then
      rd_hit := line[b].tag = lk_node;
    endif;
    if rd_hit then
      rd_current := line[b].current;
    endif;
    lk_valid := false;
    undefine lk_node;
  endif;

  -- R beat, rready always high
  if r_valid then
    assert fills[r_id].state = READ "R beat for an ID that is not outstanding";
    fills[r_id].state := INSTALL;
    r_valid := false;
    undefine r_id;
  endif;

  -- scoreboard stage holds the record and acknowledges
  if board_rec.valid then
    if board_rec.op = OP_MARK then
      for m: node_t do
        if req[m].waiting & covers(m, board_rec.ext) then
          req[m].stale := true;
        endif;
      end;
    endif;
    assert wait_len > 0 "acknowledge without a record";
    assert wait_tag[0] = board_rec.tag "acknowledge out of order";
    if board_rec.op = OP_MARK then
      assert host[board_rec.ext] = MARKING "MARK acknowledge not expected";
      host[board_rec.ext] := REWRITING;
      for m: node_t do
        pend_node[board_rec.ext][m] := covers(m, board_rec.ext);
      end;
    elsif host[board_rec.ext] = CLEARING then
      host[board_rec.ext] := IDLE;
    endif;
    for q: 0..RECORDS - 2 do
      if q + 1 < wait_len then
        wait_tag[q] := wait_tag[q + 1];
      endif;
    end;
    wait_len := wait_len - 1;
    undefine wait_tag[wait_len];
    undefine board_rec;
    board_rec.valid := false;
  endif;

  -- input register enters the table
  if held.valid then
    if held.op = OP_MARK then
      if !in_row(held.ext) then
        assert exists x: row_t do !row_busy[x] end "MARK found no free row";
        r := 0;
        while row_busy[r] do
          r := r + 1;
        end;
        row_busy[r] := true;
        rows[r] := held.ext;
      endif;
      board_rec := held;
      undefine held;
      held.valid := false;
    elsif !walk_was[0] then
      for x: row_t do
        if row_busy[x] & rows[x] = held.ext then
          row_busy[x] := false;
          undefine rows[x];
        endif;
      end;
      walk_busy[0] := true;
      walks[0].ext := held.ext;
      walks[0].node := leaf_of(held.ext);
      board_rec := held;
      undefine held;
      held.valid := false;
    else
      cover "CLEAR waits for a free walk" true;
    endif;
  endif;

  -- update port acceptance poisons outstanding fills on the path
  accept := upd.valid & !held.valid;
  if accept then
    for f: fill_t do
      if fills[f].state != FREE then
        if covers(fills[f].node, upd.ext) then
          fills[f].poison := true;
        endif;
      endif;
    end;
    held := upd;
    undefine upd;
    upd.valid := false;
  endif;

  -- miss allocates a fill and sends AR
  if new_fill != FILLS then
    cover "fill allocated in the cycle a record is accepted" accept;
    fills[new_fill].state := ADDR;
    fills[new_fill].node := new_node;
    fills[new_fill].poison := false;
    req[new_node].fill := new_fill;
  endif;
end;

-- --------------------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------------------

invariant "cached hash is current"
  forall x: bank_t do
    !line[x].valid | covered_open(line[x].tag) | line[x].current
  end;

invariant "one requester per fill"
  forall f: fill_t do
    fills[f].state = FREE
    | (req[fills[f].node].waiting & req[fills[f].node].fill = f)
  end;

liveness "every lookup completes"
  forall n: node_t do !req[n].waiting end;

liveness "update port accepts again"
  !upd.valid & !held.valid;

liveness "open-update table empties"
  !held.valid & !board_rec.valid & (forall r: row_t do !row_busy[r] end)
  & (forall w: walk_t do !walk_busy[w] end);
