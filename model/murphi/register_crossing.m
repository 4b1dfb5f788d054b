-- Register crossing handshake

const
  TAGS: 3;   -- a new access takes the lowest tag of which no trace is left

type
  tag_t: 0..TAGS - 1;

  hub_state_t: enum { HUB_IDLE, HUB_SELECT, HUB_WAIT_READY, HUB_WAIT_DONE };
  target_state_t: enum { TARGET_WAIT_LOW, TARGET_IDLE, TARGET_BUSY, TARGET_ANSWER };

  -- Registers on the bridge clock, the hub and the bridge side of the crossing
  bridge_t: record
    hub_state: hub_state_t;
    access_valid: boolean;
    access_tag: tag_t;          -- the hub's access fields, undefined once it is answered
    access_lost: boolean;       -- the crossing refused the access or a target reset ended it
    target_request: boolean;
    target_abort: boolean;
    settled: boolean;           -- settle count at 255
    answer_ready: boolean;
    answer_done: boolean;
    answer_done_tag: tag_t;
    answer_held: boolean;
    chosen_ready: boolean;
    chosen_done: boolean;
    chosen_done_tag: tag_t;
    chosen_held: boolean;

    entry_request: boolean;
    entry_abort: boolean;
    entry_tag: tag_t;
    request: boolean;
    held_tag: tag_t;            -- request fields, undefined while the line is low
    draining: boolean;
    line_free: boolean;
    done: boolean;
    done_tag: tag_t;
    ready: boolean;
    held: boolean;
    acknowledge_sync: array [0..1] of boolean;
    free_sync: array [0..1] of boolean;
    target_reset_sync: array [0..2] of boolean;
    acknowledge_kept: boolean;  -- first stage kept its old value on the last edge
    free_kept: boolean;
    target_reset_kept: boolean;
  end;

  -- Registers on the target clock, the target side and its unit
  target_t: record
    rst: boolean;
    request_sync: array [0..1] of boolean;  -- request seen high
    request_tag: array [0..1] of tag_t;     -- access whose request each stage shows
    request_kept: boolean;
    state: target_state_t;
    free: boolean;
    acknowledge: boolean;
    answer_load: boolean;
    stage_tag: tag_t;
    answer_tag: tag_t;          -- answer fields, kept out of the target reset
    unit_pending: boolean;
    unit_tag: tag_t;
    unit_done: boolean;
    unit_done_tag: tag_t;
  end;

var
  bridge: bridge_t;
  target: target_t;
  supervisor_reset: boolean;
  target_running: boolean;
  calm: boolean;              -- no more resets, stops, clock losses or aborts
  sent: array [tag_t] of boolean;
  performed: array [tag_t] of boolean;

-- Find the traces of an access

function holds(var x: tag_t; t: tag_t): boolean;
begin
  return !isundefined(x) & x = t;
end;

procedure copy_tag(var destination: tag_t; var source: tag_t);
begin
  if isundefined(source) then undefine destination; else destination := source; endif;
end;

function tag_live(t: tag_t): boolean;
begin
  return holds(bridge.access_tag, t) | holds(bridge.entry_tag, t) | holds(bridge.held_tag, t)
       | holds(bridge.done_tag, t) | holds(bridge.answer_done_tag, t)
       | holds(bridge.chosen_done_tag, t)
       | holds(target.request_tag[0], t) | holds(target.request_tag[1], t)
       | holds(target.unit_tag, t) | holds(target.unit_done_tag, t)
       | holds(target.stage_tag, t) | holds(target.answer_tag, t);
end;

function quiescent(): boolean;
begin
  return bridge.hub_state = HUB_IDLE & !bridge.access_valid & bridge.ready
       & !target.rst & target.state = TARGET_IDLE;
end;

-- Reset each side

-- The request line, the request fields and the acknowledge synchronizer
-- have no bridge reset, and the answer fields no target reset.

procedure reset_bridge();
begin
  bridge.hub_state := HUB_IDLE;
  bridge.access_valid := false;
  undefine bridge.access_tag;
  bridge.access_lost := false;
  bridge.target_request := false;
  bridge.target_abort := false;
  for i: 0..1 do
    bridge.free_sync[i] := false;
  endfor;
  bridge.free_kept := false;
  bridge.settled := false;
  bridge.answer_ready := false;
  bridge.answer_done := false;
  undefine bridge.answer_done_tag;
  bridge.answer_held := false;
  bridge.chosen_ready := false;
  bridge.chosen_done := false;
  undefine bridge.chosen_done_tag;
  bridge.chosen_held := false;

  bridge.entry_request := false;
  bridge.entry_abort := false;
  undefine bridge.entry_tag;
  bridge.draining := true;
  bridge.line_free := false;
  bridge.done := false;
  undefine bridge.done_tag;
  bridge.ready := false;
  bridge.held := false;
end;

procedure reset_target();
begin
  target.rst := true;
  for i: 0..1 do
    target.request_sync[i] := true;
    undefine target.request_tag[i];
  endfor;
  target.request_kept := false;
  target.state := TARGET_WAIT_LOW;
  target.free := false;
  target.acknowledge := false;
  target.answer_load := false;
  undefine target.stage_tag;
  target.unit_pending := false;
  undefine target.unit_tag;
  target.unit_done := false;
  undefine target.unit_done_tag;
  for i: 0..2 do
    bridge.target_reset_sync[i] := true;
  endfor;
  bridge.target_reset_kept := false;
end;

startstate
begin
  reset_bridge();
  bridge.request := false;
  undefine bridge.held_tag;
  for i: 0..1 do
    bridge.acknowledge_sync[i] := false;
  endfor;
  bridge.acknowledge_kept := false;
  reset_target();
  target.rst := false;
  undefine target.answer_tag;
  for i: 0..2 do
    bridge.target_reset_sync[i] := false;
  endfor;
  supervisor_reset := false;
  target_running := true;
  calm := false;
  for t: tag_t do
    sent[t] := false;
    performed[t] := false;
  endfor;
end;

-- Step the bridge clock

-- Each synchronizer's first stage may keep its old value for one edge while
-- its input differs, as a metastable flop can, so two lines that change on
-- one target edge can be seen on different bridge edges. The hub may give up
-- in any cycle of a wait, which stands for the time-out and for the reset and
-- clock-loss status at any delay. Once calm, it gives up only on an access
-- that the crossing refused or that a target reset ended, as its time-out
-- then does.

ruleset acknowledge_late: boolean; free_late: boolean; reset_late: boolean;
        give_up: boolean do
  rule "bridge clock"
    (!acknowledge_late | (bridge.acknowledge_sync[0] != target.acknowledge & !bridge.acknowledge_kept))
    & (!free_late | (bridge.free_sync[0] != target.free & !bridge.free_kept))
    & (!reset_late | (!target.rst & bridge.target_reset_sync[0] & !bridge.target_reset_kept))
    & (!give_up | ((bridge.hub_state = HUB_WAIT_READY | bridge.hub_state = HUB_WAIT_DONE)
                   & (!calm | (bridge.hub_state = HUB_WAIT_DONE & bridge.access_lost))))
  ==>
  var next: bridge_t;
      accept: boolean;
      acknowledge_seen: boolean;
      free_seen: boolean;
      target_reset_seen: boolean;
  begin
    next := bridge;
    acknowledge_seen := bridge.acknowledge_sync[1];
    free_seen := bridge.free_sync[1];
    target_reset_seen := bridge.target_reset_sync[2];

    -- Answer or pass on the hub's access
    next.target_request := false;
    next.target_abort := false;
    switch bridge.hub_state
    case HUB_IDLE:
      if bridge.access_valid then
        next.access_valid := false;
        next.hub_state := HUB_SELECT;
      endif;
    case HUB_SELECT:
      next.hub_state := HUB_WAIT_READY;
    case HUB_WAIT_READY:
      if give_up | bridge.chosen_held then
        next.hub_state := HUB_IDLE;
      elsif bridge.chosen_ready & bridge.settled then
        sent[bridge.access_tag] := true;
        next.target_request := true;
        next.hub_state := HUB_WAIT_DONE;
      endif;
    case HUB_WAIT_DONE:
      if bridge.chosen_done then
        assert bridge.chosen_done_tag = bridge.access_tag "answer taken for another access";
        next.hub_state := HUB_IDLE;
      elsif give_up then
        next.target_abort := true;
        next.hub_state := HUB_IDLE;
      endif;
    endswitch;
    if next.hub_state = HUB_IDLE & bridge.hub_state != HUB_IDLE then
      undefine next.access_tag;
      next.access_lost := false;
    endif;

    -- Register the hub's request in the crossing
    next.entry_request := bridge.target_request;
    next.entry_abort := bridge.target_abort;
    if bridge.target_request then
      next.entry_tag := bridge.access_tag;
    else
      undefine next.entry_tag;
    endif;

    -- Lower the request only on the answer or a target reset
    accept := bridge.entry_request & bridge.line_free & !bridge.request & !target_reset_seen;
    if accept then
      next.request := true;
      next.held_tag := bridge.entry_tag;
    elsif acknowledge_seen | target_reset_seen then
      next.request := false;
      undefine next.held_tag;
    endif;
    if bridge.entry_request & !accept & holds(next.access_tag, bridge.entry_tag) then
      next.access_lost := true;
    endif;
    if bridge.request & !acknowledge_seen & target_reset_seen & holds(next.access_tag, bridge.held_tag) then
      next.access_lost := true;
    endif;

    if accept then
      next.draining := false;
    elsif bridge.entry_abort then
      next.draining := true;
    endif;
    next.line_free := !bridge.request & !acknowledge_seen & !target_reset_seen & free_seen;
    next.done := bridge.request & acknowledge_seen & !bridge.draining;
    if next.done then
      assert !isundefined(target.answer_tag) "acknowledge without an answer";
      next.done_tag := target.answer_tag;
    else
      undefine next.done_tag;
    endif;
    next.ready := bridge.line_free & !bridge.request;
    next.held := bridge.draining & (bridge.request | acknowledge_seen);

    -- Move the synchronizers
    if !acknowledge_late then next.acknowledge_sync[0] := target.acknowledge; endif;
    next.acknowledge_sync[1] := bridge.acknowledge_sync[0];
    next.acknowledge_kept := acknowledge_late;
    if !free_late then next.free_sync[0] := target.free; endif;
    next.free_sync[1] := bridge.free_sync[0];
    next.free_kept := free_late;
    if !target.rst then
      if !reset_late then next.target_reset_sync[0] := false; endif;
      next.target_reset_kept := reset_late;
      next.target_reset_sync[1] := bridge.target_reset_sync[0];
      next.target_reset_sync[2] := bridge.target_reset_sync[1];
    endif;

    -- Move the hub's input and selection registers
    next.answer_ready := bridge.ready;
    next.answer_done := bridge.done;
    copy_tag(next.answer_done_tag, bridge.done_tag);
    next.answer_held := bridge.held;
    next.chosen_ready := bridge.answer_ready;
    next.chosen_done := bridge.answer_done;
    copy_tag(next.chosen_done_tag, bridge.answer_done_tag);
    next.chosen_held := bridge.answer_held & bridge.settled;

    bridge := next;
  end;
endruleset;

-- Step the target clock

ruleset request_late: boolean; answer: boolean do
  rule "target clock"
    target_running
    & (!request_late | (target.request_sync[0] != bridge.request & !target.request_kept))
    & (!answer | target.unit_pending | (target.rst & !supervisor_reset))
  ==>
  var next: target_t;
      request_low: boolean;
  begin
    next := target;

    -- Leave reset on a clock edge, doing nothing else in that cycle
    if target.rst then
      if answer then next.rst := false; endif;
    else
      request_low := !target.request_sync[1];

      -- Move the request synchronizer with the access it shows
      if !request_late then
        next.request_sync[0] := bridge.request;
        if bridge.request then
          next.request_tag[0] := bridge.held_tag;
        else
          undefine next.request_tag[0];
        endif;
      endif;
      next.request_kept := request_late;
      next.request_sync[1] := target.request_sync[0];
      copy_tag(next.request_tag[1], target.request_tag[0]);

      -- Answer the unit's access once, after any delay
      next.unit_done := false;
      undefine next.unit_done_tag;
      if answer then
        next.unit_done := true;
        next.unit_done_tag := target.unit_tag;
        next.unit_pending := false;
        undefine next.unit_tag;
      endif;

      next.answer_load := false;
      switch target.state
      case TARGET_WAIT_LOW:
        assert !target.unit_done "unit answer while waiting for the line low";
        if request_low then
          next.free := true;
          undefine next.answer_tag;
          next.state := TARGET_IDLE;
        endif;
      case TARGET_IDLE:
        assert !target.unit_done "unit answer with no access";
        if !request_low then
          assert !isundefined(bridge.held_tag) "request fields read with the line low";
          assert bridge.held_tag = target.request_tag[1] "request fields of another access";
          assert sent[bridge.held_tag] "access performed that the hub did not send";
          assert !performed[bridge.held_tag] "access performed twice";
          performed[bridge.held_tag] := true;
          next.free := false;
          next.unit_pending := true;
          next.unit_tag := bridge.held_tag;
          next.state := TARGET_BUSY;
        endif;
      case TARGET_BUSY:
        assert !request_low "request withdrawn during the access";
        if target.answer_load then
          next.acknowledge := true;
          next.answer_tag := target.stage_tag;
          undefine next.stage_tag;
          next.state := TARGET_ANSWER;
        elsif target.unit_done then
          next.answer_load := true;
          next.stage_tag := target.unit_done_tag;
        endif;
      case TARGET_ANSWER:
        assert !target.unit_done "unit answer after the acknowledge";
        if request_low then
          next.acknowledge := false;
          next.free := true;
          undefine next.answer_tag;
          next.state := TARGET_IDLE;
        endif;
      endswitch;
    endif;

    target := next;
  end;
endruleset;

-- Offer the hub a new access

rule "access"
  bridge.hub_state = HUB_IDLE & !bridge.access_valid
==>
var found: boolean;
begin
  found := false;
  for t: tag_t do
    if !found & !tag_live(t) then
      found := true;
      bridge.access_valid := true;
      bridge.access_tag := t;
      bridge.access_lost := false;
      sent[t] := false;
      performed[t] := false;
    endif;
  endfor;
  assert found "two earlier accesses still in flight";
end;

-- Disturb either side

rule "bridge reset"
  !calm
==>
begin
  reset_bridge();
end;

-- The hub may miss a short reset, and then stays settled

ruleset seen: boolean do
  rule "target reset"
    !calm & !supervisor_reset
  ==>
  begin
    supervisor_reset := true;
    reset_target();
    if seen then bridge.settled := false; endif;
  end;
endruleset;

rule "target reset ends"
  supervisor_reset
==>
begin
  supervisor_reset := false;
end;

rule "target clock stops"
  !calm & target_running
==>
begin
  target_running := false;
end;

rule "target clock runs"
  !target_running
==>
begin
  target_running := true;
end;

rule "hub settles"
  !bridge.settled & !supervisor_reset
==>
begin
  bridge.settled := true;
end;

rule "calm"
  !calm & target_running & !supervisor_reset
==>
begin
  calm := true;
end;

liveness "every access answered and the crossing free again"
  !calm | quiescent();
