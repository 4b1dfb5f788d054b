-- Merge ordering protocol

const
  LINKS: 3;
  TIME_MAX: 2;       -- final marker time, hits stay below it
  FIFO_DEPTH: 2;     -- link 2 only, links 0 and 1 hold one entry
  ENTRY_BUDGET: 3;   -- hits and markers over the whole run, all chips
  DOWN_BUDGET: 1;
  UP_BUDGET: 1;
  SYNC_BUDGET: 1;
  FAULT_BUDGET: 1;   -- out-of-order hits over the whole run
  EPOCHS: 4;         -- epoch numbers modulo 4, half range as in the leaf
  KEYS: (TIME_MAX + 1) * LINKS;
  UNIT_NODE0: LINKS; -- unit 3 is node 0

type
  link_t: 0..LINKS - 1;
  unit_t: 0..LINKS;
  time_t: 0..TIME_MAX;
  key_t: 0..KEYS - 1;
  epoch_t: 0..EPOCHS - 1;
  fill_t: 0..FIFO_DEPTH;
  count_t: 0..15;

  kind_t: enum { HIT, MARKER, DOWN, UP, EPOCH };

  entry_t: record
    kind: kind_t;
    time: time_t;     -- hits and markers only
    epoch: epoch_t;   -- link-up and epoch entries only
  end;

  record_t: record
    key: key_t;
    excusable: boolean;  -- the ordering rules allow a drop
    epoch: epoch_t;
  end;

  leaf_state_t: enum { ABSENT, RUNNING, AHEAD, BEHIND };

  chip_t: record
    up: boolean;
    time: time_t;
    final: boolean;
    acking: boolean;  -- SYNC seen, acknowledge not yet sent
  end;

  leaf_t: record
    up: boolean;
    link_epoch: epoch_t;
    promise_valid: boolean;
    promise: key_t;
    own_valid: boolean;   -- largest key read since the link joined
    own: key_t;
    bar_valid: boolean;   -- largest key read by any link before it joined
    bar: key_t;
    full: boolean;
    head: record_t;
  end;

  node_t: record
    last_valid: boolean;
    last: key_t;
    full: boolean;
    head: record_t;
  end;

var
  chip: array [link_t] of chip_t;
  fifo: array [link_t] of array [0..FIFO_DEPTH - 1] of entry_t;
  fill: array [link_t] of fill_t;
  leaf: array [link_t] of leaf_t;
  node0: node_t;
  root: node_t;
  command_epoch: epoch_t;
  tree_epoch: epoch_t;
  entries: 0..ENTRY_BUDGET;
  downs: 0..DOWN_BUDGET;
  ups: 0..UP_BUDGET;
  syncs: 0..SYNC_BUDGET;
  faults: 0..FAULT_BUDGET;
  read_valid: boolean;    -- largest hit key read in this tree epoch
  read_max: key_t;
  out_valid: boolean;     -- last key sent in this tree epoch
  out_last: key_t;
  in_flight: count_t;   -- hits written and neither sent nor dropped

-- Build keys and classify leaves

function make_key(t: time_t; n: link_t): key_t;
begin
  return t * LINKS + n;
end;

function epoch_distance(a: epoch_t; b: epoch_t): epoch_t;
begin
  return (a + EPOCHS - b) % EPOCHS;
end;

function leaf_state(n: link_t): leaf_state_t;
var distance: epoch_t;
begin
  if !leaf[n].up then return ABSENT; endif;
  distance := epoch_distance(leaf[n].link_epoch, tree_epoch);
  assert distance != 2 "link epoch two ahead of the tree";
  if distance = 0 then return RUNNING; endif;
  if distance = 1 then return AHEAD; endif;
  return BEHIND;
end;

-- Show each unit's view

function unit_full(u: unit_t): boolean;
begin
  if u = UNIT_NODE0 then return node0.full; endif;
  return leaf[u].full;
end;

function unit_key(u: unit_t): key_t;
begin
  if u = UNIT_NODE0 then return node0.head.key; endif;
  return leaf[u].head.key;
end;

function unit_idle(u: unit_t): boolean;
begin
  if u = UNIT_NODE0 then
    return !node0.full & unit_idle(0) & unit_idle(1);
  endif;
  return !leaf[u].full & leaf_state(u) != RUNNING;
end;

function unit_view_valid(u: unit_t): boolean;
begin
  if unit_full(u) then return true; endif;
  if unit_idle(u) then return false; endif;
  if u = UNIT_NODE0 then
    return (unit_idle(0) | unit_view_valid(0)) & (unit_idle(1) | unit_view_valid(1));
  endif;
  return leaf[u].promise_valid;
end;

function unit_view(u: unit_t): key_t;
begin
  if unit_full(u) then return unit_key(u); endif;
  if u = UNIT_NODE0 then
    if unit_idle(0) then return unit_view(1); endif;
    if unit_idle(1) then return unit_view(0); endif;
    if unit_view(0) < unit_view(1) then return unit_view(0); endif;
    return unit_view(1);
  endif;
  return leaf[u].promise;
end;

-- A head can go when the other input is idle or its view is not smaller
function can_go(a: unit_t; b: unit_t): boolean;
begin
  if !unit_full(a) then return false; endif;
  if unit_idle(b) then return true; endif;
  if !unit_view_valid(b) then return false; endif;
  assert unit_view(b) != unit_view(a) "equal views on two inputs";
  return !(unit_view(b) < unit_view(a));
end;

procedure take(u: unit_t);
begin
  if u = UNIT_NODE0 then
    node0.full := false;
    undefine node0.head;
  else
    leaf[u].full := false;
    undefine leaf[u].head;
  endif;
end;

function unit_head(u: unit_t): record_t;
begin
  if u = UNIT_NODE0 then return node0.head; endif;
  return leaf[u].head;
end;

-- Write and read FIFOs

function has_room(n: link_t): boolean;
begin
  if n = 2 then return fill[n] < FIFO_DEPTH; endif;
  return fill[n] < 1;
end;

procedure push(n: link_t; e: entry_t);
begin
  fifo[n][fill[n]] := e;
  fill[n] := fill[n] + 1;
end;

procedure pop(n: link_t);
begin
  for i: 0..FIFO_DEPTH - 1 do
    if i < FIFO_DEPTH - 1 then fifo[n][i] := fifo[n][i + 1]; endif;
  endfor;
  undefine fifo[n][FIFO_DEPTH - 1];
  fill[n] := fill[n] - 1;
end;

procedure join(n: link_t);
begin
  leaf[n].own_valid := false;
  undefine leaf[n].own;
  leaf[n].bar_valid := read_valid;
  if read_valid then leaf[n].bar := read_max; else undefine leaf[n].bar; endif;
end;

procedure clear_promise(n: link_t);
begin
  leaf[n].promise_valid := false;
  undefine leaf[n].promise;
end;

procedure set_link_epoch(n: link_t; e: epoch_t);
begin
  leaf[n].up := true;
  leaf[n].link_epoch := e;
  clear_promise(n);
  if leaf_state(n) = RUNNING then join(n); endif;
end;

procedure raise_own(n: link_t; k: key_t);
begin
  if !leaf[n].own_valid | leaf[n].own < k then
    leaf[n].own_valid := true;
    leaf[n].own := k;
  endif;
end;

function terminal(): boolean;
begin
  for n: link_t do
    if chip[n].up & (!chip[n].final | chip[n].acking) then return false; endif;
    if fill[n] != 0 | leaf[n].full | leaf_state(n) = AHEAD then return false; endif;
  endfor;
  return !node0.full;
end;

startstate
begin
  for n: link_t do
    chip[n].up := true;
    chip[n].time := 0;
    chip[n].final := false;
    chip[n].acking := false;
    undefine fifo[n];
    fill[n] := 0;
    leaf[n].up := true;
    leaf[n].link_epoch := 0;
    leaf[n].promise_valid := false;
    undefine leaf[n].promise;
    leaf[n].own_valid := false;
    undefine leaf[n].own;
    leaf[n].bar_valid := false;
    undefine leaf[n].bar;
    leaf[n].full := false;
    undefine leaf[n].head;
  endfor;
  node0.last_valid := false;
  undefine node0.last;
  node0.full := false;
  undefine node0.head;
  root.last_valid := false;
  undefine root.last;
  root.full := false;
  undefine root.head;
  command_epoch := 0;
  tree_epoch := 0;
  entries := ENTRY_BUDGET;
  downs := DOWN_BUDGET;
  ups := UP_BUDGET;
  syncs := SYNC_BUDGET;
  faults := FAULT_BUDGET;
  read_valid := false;
  undefine read_max;
  out_valid := false;
  undefine out_last;
  in_flight := 0;
end;

-- Emit chip and decoder entries

ruleset n: link_t; t: time_t do
  rule "hit"
    chip[n].up & !chip[n].acking & !chip[n].final & entries > 0 & has_room(n)
    & t >= chip[n].time & t < TIME_MAX
  ==>
  var e: entry_t;
  begin
    e.kind := HIT; e.time := t; undefine e.epoch;
    push(n, e);
    chip[n].time := t;
    entries := entries - 1;
    in_flight := in_flight + 1;
  end;

  rule "hit out of order"
    chip[n].up & !chip[n].acking & !chip[n].final & faults > 0 & has_room(n) & t < chip[n].time
  ==>
  var e: entry_t;
  begin
    e.kind := HIT; e.time := t; undefine e.epoch;
    push(n, e);
    faults := faults - 1;
    in_flight := in_flight + 1;
  end;

  rule "marker"
    chip[n].up & !chip[n].acking & !chip[n].final & entries > 0 & has_room(n)
    & t >= chip[n].time & t < TIME_MAX
  ==>
  var e: entry_t;
  begin
    e.kind := MARKER; e.time := t; undefine e.epoch;
    push(n, e);
    chip[n].time := t;
    entries := entries - 1;
  end;

  rule "link up"
    !chip[n].up & ups > 0 & has_room(n) & t < TIME_MAX
  ==>
  var e: entry_t;
  begin
    e.kind := UP; undefine e.time; e.epoch := command_epoch;
    push(n, e);
    chip[n].up := true;
    chip[n].time := t;
    chip[n].final := false;
    ups := ups - 1;
  end;
endruleset;

ruleset n: link_t do
  rule "final marker"
    chip[n].up & !chip[n].acking & !chip[n].final & has_room(n)
  ==>
  var e: entry_t;
  begin
    e.kind := MARKER; e.time := TIME_MAX; undefine e.epoch;
    push(n, e);
    chip[n].time := TIME_MAX;
    chip[n].final := true;
  end;

  rule "link down"
    chip[n].up & downs > 0 & has_room(n)
  ==>
  var e: entry_t;
  begin
    e.kind := DOWN; undefine e.time; undefine e.epoch;
    push(n, e);
    chip[n].up := false;
    undefine chip[n].time;
    chip[n].final := false;
    chip[n].acking := false;
    downs := downs - 1;
  end;
endruleset;

rule "sync"
  syncs > 0
==>
begin
  syncs := syncs - 1;
  command_epoch := (command_epoch + 1) % EPOCHS;
  for n: link_t do
    if chip[n].up then chip[n].acking := true; endif;
  endfor;
end;

ruleset n: link_t do
  rule "sync acknowledge"
    chip[n].acking & has_room(n)
  ==>
  var e: entry_t;
  begin
    e.kind := EPOCH; undefine e.time; e.epoch := command_epoch;
    push(n, e);
    chip[n].acking := false;
    chip[n].time := 0;
    chip[n].final := false;
  end;
endruleset;

-- Read entries in the leaves

ruleset n: link_t do
  rule "leaf reads"
    fill[n] > 0 & leaf_state(n) != AHEAD
    & !(fifo[n][0].kind = HIT & leaf_state(n) = RUNNING & leaf[n].full)
  ==>
  var e: entry_t;
      state: leaf_state_t;
      k: key_t;
  begin
    e := fifo[n][0];
    state := leaf_state(n);
    pop(n);
    switch e.kind
    case HIT:
      assert state != ABSENT "hit while absent";
      k := make_key(e.time, n);
      if state = BEHIND then
        in_flight := in_flight - 1;
      else
        leaf[n].full := true;
        leaf[n].head.key := k;
        leaf[n].head.epoch := leaf[n].link_epoch;
        leaf[n].head.excusable := (leaf[n].own_valid & k < leaf[n].own)
                                | (leaf[n].bar_valid & k < leaf[n].bar);
        leaf[n].promise_valid := true;
        leaf[n].promise := k;
        raise_own(n, k);
        if !read_valid | read_max < k then
          read_valid := true;
          read_max := k;
        endif;
      endif;
    case MARKER:
      assert state != ABSENT "marker while absent";
      if state = RUNNING then
        k := make_key(e.time, n);
        leaf[n].promise_valid := true;
        leaf[n].promise := k;
        raise_own(n, k);
      endif;
    case DOWN:
      assert state != ABSENT "link down while absent";
      leaf[n].up := false;
      undefine leaf[n].link_epoch;
      clear_promise(n);
    case UP:
      assert state = ABSENT "link up while up";
      set_link_epoch(n, e.epoch);
    case EPOCH:
      assert state != ABSENT "epoch entry while absent";
      set_link_epoch(n, e.epoch);
    endswitch;
  end;
endruleset;

-- Forward in the nodes

-- Links 0 and 1 meet in node 0, which meets link 2 in the root. Each step is
-- atomic, so a unit always sees its inputs' current state. Only the root drops
-- late records, and node 0 forwards every record it takes.

rule "node 0 forwards"
  !node0.full & (can_go(0, 1) | can_go(1, 0))
==>
var u: unit_t;
    r: record_t;
begin
  if can_go(0, 1) then u := 0; else u := 1; endif;
  r := unit_head(u);
  take(u);
  node0.full := true;
  node0.head := r;
end;

rule "root forwards"
  can_go(UNIT_NODE0, 2) | can_go(2, UNIT_NODE0)
==>
var u: unit_t;
    r: record_t;
begin
  if can_go(UNIT_NODE0, 2) then u := UNIT_NODE0; else u := 2; endif;
  r := unit_head(u);
  take(u);
  if root.last_valid & r.key < root.last then
    assert r.excusable "record dropped that the rules do not allow";
    in_flight := in_flight - 1;
  else
    root.last_valid := true;
    root.last := r.key;
    assert r.epoch = tree_epoch "record sent in the wrong epoch";
    assert !out_valid | !(r.key < out_last) "output out of order";
    out_valid := true;
    out_last := r.key;
    in_flight := in_flight - 1;
  endif;
end;

-- Pass the epoch barrier in one step, as the freeze makes it in the RTL

rule "epoch barrier"
  command_epoch != tree_epoch
  & forall n: link_t do leaf_state(n) != RUNNING & !leaf[n].full endforall
  & exists n: link_t do leaf_state(n) = AHEAD endexists
  & !node0.full
==>
begin
  tree_epoch := (tree_epoch + 1) % EPOCHS;
  root.last_valid := false;
  undefine root.last;
  out_valid := false;
  undefine out_last;
  read_valid := false;
  undefine read_max;
  for n: link_t do
    clear_promise(n);
    if leaf_state(n) = RUNNING then join(n); endif;
  endfor;
end;

rule "finished"
  terminal()
==>
begin
end;

invariant "every hit sent or counted"
  terminal() -> in_flight = 0;
