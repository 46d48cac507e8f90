-- Event store, clk_sys side, cycle by cycle: the slot manager's claim and loss
-- decision, the in-flight bits with their carried counts, the lost count that
-- is added a cycle late, the settling age of the slot link and the counting of
-- events left in flight. One rule is one clock edge. The link, the accept
-- pulse, the refill and handover of a slot and the arrival of a free toggle
-- are free inputs.

const
  SLOTS: 2;
  TRIGGERS: 5;
  SETTLE: 3;

  -- negative test, set to 1 by make model-broken
  BROKEN_LATE: 0;       -- lost count added without the claim's clear a cycle later

type
  slot_t: 0..SLOTS-1;
  choice_t: 0..SLOTS;   -- SLOTS means none
  count_t: 0..TRIGGERS+2;
  age_t: 0..SETTLE;

  slot_state_t: enum { HELD, FILLING, FREE, POST, HANDED };

var
  -- registers of the slot manager
  run: boolean;
  run_age: age_t;
  link_up: boolean;
  starting: boolean;
  claim: boolean;
  lost: boolean;
  claim_slot: choice_t;
  slot: array[slot_t] of slot_state_t;
  in_flight: array[slot_t] of boolean;
  carried: array[slot_t] of count_t;
  lost_pending: count_t;
  lost_add: count_t;
  claim_q: boolean;
  accept_last: boolean;

  -- ghost: triggers accepted, events written plus the lost fields they report,
  -- and whether the copy of a slot's event can have begun
  accepted: count_t;
  reported: count_t;
  copied: array[slot_t] of boolean;

function counting(): boolean;
begin
  return run & run_age = SETTLE & !link_up & exists s: slot_t do in_flight[s] end;
end;

function drop_slot(): choice_t;
var chosen: choice_t;
begin
  chosen := SLOTS;
  for s: slot_t do
    if chosen = SLOTS & in_flight[s] then
      chosen := s;
    end;
  end;
  return chosen;
end;

function lowest_free(): choice_t;
var chosen: choice_t;
begin
  chosen := SLOTS;
  for s: slot_t do
    if chosen = SLOTS & slot[s] = FREE then
      chosen := s;
    end;
  end;
  return chosen;
end;

function in_pipeline(): count_t;
var n: 0..2*TRIGGERS+4;
begin
  n := lost_add;
  if !claim_q then
    n := n + lost_pending;
  end;
  if lost then
    n := n + 1;
  end;
  if claim then
    n := n + 1;
  end;
  for s: slot_t do
    if in_flight[s] then
      n := n + carried[s];
    end;
  end;
  if n > TRIGGERS + 2 then
    return TRIGGERS + 2;
  end;
  return n;
end;

startstate "power up"
begin
  run := false;
  run_age := 0;
  link_up := false;
  starting := false;
  claim := false;
  lost := false;
  claim_slot := SLOTS;
  for s: slot_t do
    slot[s] := HELD;
    in_flight[s] := false;
    undefine carried[s];
    copied[s] := false;
  end;
  lost_pending := 0;
  lost_add := 0;
  claim_q := false;
  accept_last := false;
  accepted := 0;
  reported := 0;
end;

ruleset
  link: boolean;        -- link_run from the reset pair
  accept: boolean;      -- trig_accept with cfg_valid
  refill: boolean;      -- the lowest filling slot meets the refill rule
  complete: boolean;    -- the lowest slot in POST has its samples
  commit: choice_t      -- free toggle edge of this slot arrives
do rule "clock"
  (!accept | (!accept_last & accepted < TRIGGERS)) &
  -- an edge comes only from the commit of a slot in flight whose copy began,
  -- and before the link has settled
  (commit = SLOTS | (in_flight[commit] & copied[commit] & !(run & run_age = SETTLE & !link_up)))
==>
var
  gate_next: boolean;
  free_any: boolean;
  drop: choice_t;
  drop_add: count_t;
  drop_more: count_t;
  free_commit: array[slot_t] of boolean;
  next_claim: boolean;
  next_lost: boolean;
  next_claim_slot: choice_t;
  next_starting: boolean;
  next_slot: array[slot_t] of slot_state_t;
  next_in_flight: array[slot_t] of boolean;
  next_carried: array[slot_t] of count_t;
  next_lost_pending: 0..2*TRIGGERS+4;
  filling_first: choice_t;
  post_first: choice_t;
begin
  -- combinational
  gate_next := link & run & (link_up | starting);
  free_any := lowest_free() != SLOTS;
  drop := counting() ? drop_slot() : SLOTS;
  drop_add := 0;
  drop_more := 1;
  if drop != SLOTS then
    drop_add := carried[drop];
    drop_more := carried[drop] + 1;
  end;
  for s: slot_t do
    free_commit[s] := commit = s;
  end;

  -- claim and loss decided a cycle ahead
  next_claim := accept & gate_next & free_any & !claim;
  next_lost := accept & !(gate_next & free_any & !claim);
  next_claim_slot := next_claim ? lowest_free() : SLOTS;
  next_starting := run & run_age = SETTLE & !link_up & !starting &
                   forall s: slot_t do !in_flight[s] end;

  -- slot table
  filling_first := SLOTS;
  post_first := SLOTS;
  for s: slot_t do
    if filling_first = SLOTS & slot[s] = FILLING then
      filling_first := s;
    end;
    if post_first = SLOTS & slot[s] = POST then
      post_first := s;
    end;
  end;
  for s: slot_t do
    next_slot[s] := slot[s];
    if !run then
      next_slot[s] := HELD;
    elsif starting then
      next_slot[s] := FILLING;
    elsif link_up & free_commit[s] then
      if slot[s] != HANDED then
        error "free toggle for a slot that is not handed over";
      end;
      next_slot[s] := FILLING;
    elsif claim_slot = s then
      if slot[s] != FREE then
        error "claim of a slot that is not free";
      end;
      next_slot[s] := POST;
    elsif link_up & complete & post_first = s then
      next_slot[s] := HANDED;
      copied[s] := true;
    elsif refill & filling_first = s then
      next_slot[s] := FREE;
    end;
  end;

  -- in-flight bits and the lost count, no reset
  for s: slot_t do
    next_in_flight[s] := in_flight[s];
    if in_flight[s] then
      next_carried[s] := carried[s];
    else
      undefine next_carried[s];
    end;
    if claim_slot = s then
      next_in_flight[s] := true;
      next_carried[s] := lost_pending + 1;
    elsif free_commit[s] | drop = s then
      next_in_flight[s] := false;
      undefine next_carried[s];
      if free_commit[s] then
        reported := reported + carried[s];
        copied[s] := false;
      end;
    end;
  end;
  if drop != SLOTS then
    copied[drop] := false;
  end;
  if BROKEN_LATE = 0 & claim_q then
    next_lost_pending := lost_add;
  else
    next_lost_pending := lost_pending + lost_add;
  end;
  if next_lost_pending > TRIGGERS then
    error "lost count out of range";
  end;
  lost_add := lost ? drop_more : drop_add;
  lost_pending := next_lost_pending;
  claim_q := claim;

  -- registers
  if accept then
    accepted := accepted + 1;
  end;
  accept_last := accept;
  claim := next_claim;
  lost := next_lost;
  claim_slot := next_claim_slot;
  if !run then
    run_age := 0;
  elsif run_age != SETTLE then
    run_age := run_age + 1;
  end;
  if !run then
    link_up := false;
  elsif starting then
    link_up := true;
  end;
  starting := next_starting;
  run := link;
  for s: slot_t do
    slot[s] := next_slot[s];
    in_flight[s] := next_in_flight[s];
    if in_flight[s] then
      carried[s] := next_carried[s];
    else
      undefine carried[s];
    end;
  end;
end; end;

invariant "every accepted trigger is written, reported or counted exactly once"
  accepted = reported + in_pipeline();

invariant "with the link up, the in-flight bits are the claimed slots"
  link_up -> forall s: slot_t do in_flight[s] = (slot[s] = POST | slot[s] = HANDED) end;

invariant "a claimed slot is not recording before the link is up"
  !link_up -> forall s: slot_t do slot[s] = HELD | slot[s] = FILLING end;

liveness "the slots are released" link_up;
liveness "every event left in flight is counted or written"
  forall s: slot_t do !in_flight[s] end;
