-- Merge node pipeline

const
  LINKS: 3;
  UNITS: 7;          -- leaves 0 to 2, nodes 0 and 1, root, absent link
  NODE0: 3;
  NODE1: 4;
  ROOT: 5;
  ABSENT: 6;
  NODES: 3;
  TIME_MAX: 2;
  ENTRY_BUDGET: 4;
  DOWN_BUDGET: 1;
  UP_BUDGET: 1;
  FAULT_BUDGET: 1;
  STALL_LIMIT: 7;    -- cycles with out_ready high and no move, inputs quiet
  KEYS: (TIME_MAX + 1) * LINKS;

type
  link_t: 0..LINKS - 1;
  unit_id_t: 0..UNITS - 1;
  time_t: 0..TIME_MAX;
  key_t: 0..KEYS - 1;
  count_t: 0..15;

  kind_t: enum { HIT, MARKER, DOWN, UP };

  entry_t: record
    kind: kind_t;
    time: time_t;
  end;

  record_t: record
    key: key_t;
    excusable: boolean;
  end;

  unit_t: record
    count: 0..2;
    entry: array [0..1] of record_t;
    view_valid: boolean;
    view: key_t;
    idle: boolean;
  end;

  leaf_t: record
    running: boolean;
    promise_valid: boolean;
    promise: key_t;
    own_valid: boolean;
    own: key_t;
    bar_valid: boolean;
    bar: key_t;
  end;

  node_t: record
    last_valid: boolean;
    last: key_t;
  end;

  chip_t: record
    up: boolean;
    time: time_t;
    final: boolean;
  end;

var
  chip: array [link_t] of chip_t;
  fifo_full: array [link_t] of boolean;
  fifo: array [link_t] of entry_t;
  unit: array [unit_id_t] of unit_t;
  leaf: array [link_t] of leaf_t;
  node: array [0..NODES - 1] of node_t;
  entries: 0..ENTRY_BUDGET;
  downs: 0..DOWN_BUDGET;
  ups: 0..UP_BUDGET;
  faults: 0..FAULT_BUDGET;
  read_valid: boolean;
  read_max: key_t;
  out_valid: boolean;
  out_last: key_t;
  in_flight: count_t;
  stall: 0..STALL_LIMIT;

function make_key(t: time_t; n: link_t): key_t;
begin
  return t * LINKS + n;
end;

function quiet(): boolean;
begin
  for n: link_t do
    if fifo_full[n] | (chip[n].up & !chip[n].final) then return false; endif;
  endfor;
  return true;
end;

function terminal(): boolean;
begin
  if !quiet() then return false; endif;
  for u: unit_id_t do
    if unit[u].count != 0 then return false; endif;
  endfor;
  return true;
end;

procedure clear_unit(var x: unit_t);
begin
  x.count := 0;
  undefine x.entry;
  x.view_valid := false;
  undefine x.view;
  x.idle := false;
end;

startstate
begin
  for n: link_t do
    chip[n].up := true;
    chip[n].time := 0;
    chip[n].final := false;
    fifo_full[n] := false;
    undefine fifo[n];
    leaf[n].running := true;
    leaf[n].promise_valid := false;
    undefine leaf[n].promise;
    leaf[n].own_valid := false;
    undefine leaf[n].own;
    leaf[n].bar_valid := false;
    undefine leaf[n].bar;
  endfor;
  for u: unit_id_t do
    clear_unit(unit[u]);
  endfor;
  unit[ABSENT].idle := true;
  for m: 0..NODES - 1 do
    node[m].last_valid := false;
    undefine node[m].last;
  endfor;
  entries := ENTRY_BUDGET;
  downs := DOWN_BUDGET;
  ups := UP_BUDGET;
  faults := FAULT_BUDGET;
  read_valid := false;
  undefine read_max;
  out_valid := false;
  undefine out_last;
  in_flight := 0;
  stall := 0;
end;

-- Emit chip and decoder entries

-- FIFO writes interleave freely with the clock, because the write side is on
-- another clock.

ruleset n: link_t; t: time_t do
  rule "hit"
    chip[n].up & !chip[n].final & entries > 0 & !fifo_full[n]
    & t >= chip[n].time & t < TIME_MAX
  ==>
  begin
    fifo[n].kind := HIT; fifo[n].time := t;
    fifo_full[n] := true;
    chip[n].time := t;
    entries := entries - 1;
    in_flight := in_flight + 1;
  end;

  rule "hit out of order"
    chip[n].up & !chip[n].final & faults > 0 & !fifo_full[n] & t < chip[n].time
  ==>
  begin
    fifo[n].kind := HIT; fifo[n].time := t;
    fifo_full[n] := true;
    faults := faults - 1;
    in_flight := in_flight + 1;
  end;

  rule "marker"
    chip[n].up & !chip[n].final & entries > 0 & !fifo_full[n]
    & t >= chip[n].time & t < TIME_MAX
  ==>
  begin
    fifo[n].kind := MARKER; fifo[n].time := t;
    fifo_full[n] := true;
    chip[n].time := t;
    entries := entries - 1;
  end;

  rule "link up"
    !chip[n].up & ups > 0 & !fifo_full[n] & t < TIME_MAX
  ==>
  begin
    fifo[n].kind := UP; undefine fifo[n].time;
    fifo_full[n] := true;
    chip[n].up := true;
    chip[n].time := t;
    chip[n].final := false;
    ups := ups - 1;
  end;
endruleset;

ruleset n: link_t do
  rule "final marker"
    chip[n].up & !chip[n].final & !fifo_full[n]
  ==>
  begin
    fifo[n].kind := MARKER; fifo[n].time := TIME_MAX;
    fifo_full[n] := true;
    chip[n].time := TIME_MAX;
    chip[n].final := true;
  end;

  rule "link down"
    chip[n].up & downs > 0 & !fifo_full[n]
  ==>
  begin
    fifo[n].kind := DOWN; undefine fifo[n].time;
    fifo_full[n] := true;
    chip[n].up := false;
    undefine chip[n].time;
    chip[n].final := false;
    downs := downs - 1;
  end;
endruleset;

-- Step one merge clock cycle

-- Leaves 0 and 1 feed node 0, leaf 2 and an absent link feed node 1, and
-- nodes 0 and 1 feed the root, whose buffer drives the output. Every leaf is
-- two levels deep, as every leaf of the real tree is five.

-- Node m selects between units a and b, all inputs from registers. Only the
-- root, node NODES - 1, keeps a last key and drops late records.
procedure decide(m: 0..NODES - 1; a: unit_id_t; b: unit_id_t; self: unit_id_t;
                 var take: array [unit_id_t] of boolean;
                 var push: array [unit_id_t] of boolean;
                 var pushed: array [unit_id_t] of record_t;
                 var late: boolean);
var less_ba: boolean;
    go_a: boolean;
    go_b: boolean;
    r: record_t;
begin
  less_ba := unit[a].view_valid & unit[b].view_valid & unit[b].view < unit[a].view;
  go_a := unit[a].count > 0 & (unit[b].idle | (unit[b].view_valid & !less_ba));
  go_b := unit[b].count > 0 & (unit[a].idle | (unit[a].view_valid & less_ba));
  late := false;
  if unit[self].count < 2 & (go_a | go_b) then
    if go_a then
      r := unit[a].entry[0];
      take[a] := true;
    else
      r := unit[b].entry[0];
      take[b] := true;
    endif;
    if m = NODES - 1 & node[m].last_valid & r.key < node[m].last then
      assert r.excusable "record dropped that the rules do not allow";
      late := true;
    else
      push[self] := true;
      pushed[self] := r;
    endif;
  endif;
end;

-- Next view and idle of node self from its inputs a and b
procedure node_view(a: unit_id_t; b: unit_id_t; var x: unit_t);
begin
  if x.count > 0 then
    x.view_valid := true;
    x.view := x.entry[0].key;
    x.idle := false;
    return;
  endif;
  x.idle := unit[a].idle & unit[b].idle;
  x.view_valid := !x.idle & (unit[a].idle | unit[a].view_valid)
                          & (unit[b].idle | unit[b].view_valid);
  if !x.view_valid then
    undefine x.view;
  elsif unit[a].idle then
    x.view := unit[b].view;
  elsif unit[b].idle then
    x.view := unit[a].view;
  elsif unit[b].view < unit[a].view then
    x.view := unit[b].view;
  else
    x.view := unit[a].view;
  endif;
end;

procedure shift(u: unit_id_t; take: boolean; push: boolean; r: record_t; var x: unit_t);
begin
  x := unit[u];
  if take then
    x.entry[0] := x.entry[1];
    undefine x.entry[1];
    x.count := x.count - 1;
  endif;
  if push then
    x.entry[x.count] := r;
    x.count := x.count + 1;
  endif;
end;

ruleset ready: boolean do
  rule "clock"
    true
  ==>
  var take: array [unit_id_t] of boolean;
      push: array [unit_id_t] of boolean;
      pushed: array [unit_id_t] of record_t;
      next_unit: array [unit_id_t] of unit_t;
      next_leaf: array [link_t] of leaf_t;
      late: array [0..NODES - 1] of boolean;
      read: array [link_t] of boolean;
      k: key_t;
      e: entry_t;
      moved: boolean;
  begin
    for u: unit_id_t do
      take[u] := false;
      push[u] := false;
      undefine pushed[u];
    endfor;

    -- Drive the output port
    if ready & unit[ROOT].count > 0 then
      take[ROOT] := true;
      assert !out_valid | !(unit[ROOT].entry[0].key < out_last) "output out of order";
      out_valid := true;
      out_last := unit[ROOT].entry[0].key;
      in_flight := in_flight - 1;
    endif;

    -- Decide in every node
    decide(0, 0, 1, NODE0, take, push, pushed, late[0]);
    decide(1, 2, ABSENT, NODE1, take, push, pushed, late[1]);
    decide(2, NODE0, NODE1, ROOT, take, push, pushed, late[2]);

    -- Read entries in the leaves
    next_leaf := leaf;
    for n: link_t do
      read[n] := fifo_full[n] & !(fifo[n].kind = HIT & unit[n].count = 2);
      if read[n] then
        e := fifo[n];
        switch e.kind
        case HIT:
          assert leaf[n].running "hit while absent";
          k := make_key(e.time, n);
          push[n] := true;
          pushed[n].key := k;
          pushed[n].excusable := (leaf[n].own_valid & k < leaf[n].own)
                               | (leaf[n].bar_valid & k < leaf[n].bar);
          next_leaf[n].promise_valid := true;
          next_leaf[n].promise := k;
          if !leaf[n].own_valid | leaf[n].own < k then
            next_leaf[n].own_valid := true;
            next_leaf[n].own := k;
          endif;
        case MARKER:
          assert leaf[n].running "marker while absent";
          k := make_key(e.time, n);
          next_leaf[n].promise_valid := true;
          next_leaf[n].promise := k;
          if !leaf[n].own_valid | leaf[n].own < k then
            next_leaf[n].own_valid := true;
            next_leaf[n].own := k;
          endif;
        case DOWN:
          assert leaf[n].running "link down while absent";
          next_leaf[n].running := false;
          next_leaf[n].promise_valid := false;
          undefine next_leaf[n].promise;
        case UP:
          assert !leaf[n].running "link up while up";
          next_leaf[n].running := true;
          next_leaf[n].promise_valid := false;
          undefine next_leaf[n].promise;
          next_leaf[n].own_valid := false;
          undefine next_leaf[n].own;
          next_leaf[n].bar_valid := read_valid;
          if read_valid then next_leaf[n].bar := read_max; else undefine next_leaf[n].bar; endif;
        endswitch;
      endif;
    endfor;

    -- Record the largest hit read, for later joins
    for n: link_t do
      if read[n] & fifo[n].kind = HIT then
        k := make_key(fifo[n].time, n);
        if !read_valid | read_max < k then
          read_valid := true;
          read_max := k;
        endif;
      endif;
    endfor;

    -- Update the buffers
    for u: unit_id_t do
      shift(u, take[u], push[u], pushed[u], next_unit[u]);
    endfor;

    -- Form the leaf views
    for n: link_t do
      if next_unit[n].count > 0 then
        next_unit[n].view_valid := true;
        next_unit[n].view := next_unit[n].entry[0].key;
        next_unit[n].idle := false;
      else
        next_unit[n].idle := !next_leaf[n].running;
        next_unit[n].view_valid := next_leaf[n].running & next_leaf[n].promise_valid;
        if next_unit[n].view_valid then
          next_unit[n].view := next_leaf[n].promise;
        else
          undefine next_unit[n].view;
        endif;
      endif;
    endfor;

    -- Form node views and last keys
    node_view(0, 1, next_unit[NODE0]);
    node_view(2, ABSENT, next_unit[NODE1]);
    node_view(NODE0, NODE1, next_unit[ROOT]);
    if push[ROOT] then
      node[NODES - 1].last_valid := true;
      node[NODES - 1].last := pushed[ROOT].key;
    endif;

    -- Count drops
    for m: 0..NODES - 1 do
      if late[m] then in_flight := in_flight - 1; endif;
    endfor;

    -- Consume the inputs read
    for n: link_t do
      if read[n] then
        fifo_full[n] := false;
        undefine fifo[n];
      endif;
    endfor;

    -- Check progress once the inputs are quiet
    moved := false;
    for u: unit_id_t do
      if take[u] then moved := true; endif;
    endfor;
    for n: link_t do
      if read[n] then moved := true; endif;
    endfor;

    unit := next_unit;
    leaf := next_leaf;

    if !quiet() | moved | terminal() then
      stall := 0;
    elsif ready then
      assert stall < STALL_LIMIT "deadlock: no record moves with out_ready high";
      stall := stall + 1;
    endif;
  end;
endruleset;

invariant "every hit sent or counted"
  terminal() -> in_flight = 0;
