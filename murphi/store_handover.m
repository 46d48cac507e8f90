-- Event store, message level: slot handover between the clk_sys slot manager
-- and the clk_sdram write DMA, the in-flight bits that count events dropped by
-- a link reset, ring ownership between write DMA and read DMA, controller
-- requests against overwrites, and resets of either domain or both.

const
  SLOTS: 2;
  TRIGGERS: 4;
  RING: 3;
  LATEST: 2;
  REQUESTS: 2;
  READ_PARTS: 2;
  RESETS: 2;

  -- negative tests, set to 1 by make model-broken
  BROKEN_R8: 0;
  BROKEN_ABORT: 0;
  BROKEN_FREE_DOWN: 0;
  BROKEN_IN_FLIGHT: 0;
  BROKEN_SETTLE: 0;

type
  slot_t: 0..SLOTS-1;
  trigger_t: 0..TRIGGERS-1;
  trigger_count_t: 0..TRIGGERS;
  record_t: 0..RING-1;
  number_t: 0..TRIGGERS;
  request_count_t: 0..REQUESTS;
  part_t: 0..READ_PARTS;
  queue_index_t: 0..SLOTS-1;
  queue_count_t: 0..SLOTS;

  slot_state_t: enum { HELD, FILLING, FREE, POST, DONE, HANDED };
  dma_state_t: enum { DMA_IDLE, DMA_WAIT, DMA_COPY };
  record_state_t: enum { EMPTY, WRITING, COMPLETE };
  read_state_t: enum { READ_IDLE, READ_ACTIVE, READ_ABORTED };

  -- where each trigger is accounted: refused or dropped and not yet in a header
  -- (PENDING), in the lost count that a claimed event carries (CARRIED), claimed
  -- and not written (CLAIMED), written (WRITTEN), or reported by the lost field
  -- of a written record (REPORTED)
  fate_t: enum { UNSEEN, PENDING, CARRIED, CLAIMED, WRITTEN, REPORTED };

  header_t: record
    slot: slot_t;
    event: trigger_t;
    lost: trigger_count_t;
  end;

var
  -- domain resets, link end holds and each side's registered view of the link
  sys_reset: boolean;
  sdram_reset: boolean;
  resets_left: 0..RESETS;
  sys_end_reset: boolean;
  sdram_end_reset: boolean;
  sys_run: boolean;
  settled: boolean;
  link_up: boolean;
  sdram_run: boolean;
  sdram_ready: boolean;

  -- clk_sys slot manager, the in-flight registers have no reset
  slot: array[slot_t] of slot_state_t;
  in_flight: array[slot_t] of boolean;
  carried: array[slot_t] of trigger_count_t;
  lost_pending: trigger_count_t;
  triggers_seen: trigger_count_t;

  -- toggle pairs, never reset: source flop and destination edge-detect flop
  full_source: array[slot_t] of boolean;
  full_seen: array[slot_t] of boolean;
  free_source: array[slot_t] of boolean;
  free_seen: array[slot_t] of boolean;

  -- header fifo, written at claim
  header_fifo: array[queue_index_t] of header_t;
  header_count: queue_count_t;

  -- clk_sdram write DMA and ring
  owned: array[slot_t] of boolean;
  dma_state: dma_state_t;
  dma_header: header_t;
  dma_record: record_t;
  written: number_t;
  ring: array[record_t] of record
    state: record_state_t;
    number: number_t;
    event: trigger_t;
  end;
  next_event: trigger_count_t;

  -- ghost: each trigger's account, the event that carries it, each slot's event
  fate: array[trigger_t] of fate_t;
  carrier: array[trigger_t] of trigger_t;
  slot_event: array[slot_t] of trigger_t;

  -- read DMA
  requests_left: request_count_t;
  request_pending: boolean;
  request_number: number_t;
  read_state: read_state_t;
  read_number: number_t;
  read_record: record_t;
  read_part: part_t;

function recording(s: slot_t): boolean;
begin
  return slot[s] = FILLING | slot[s] = FREE | slot[s] = POST;
end;

function claimed(s: slot_t): boolean;
begin
  return slot[s] = POST | slot[s] = DONE | slot[s] = HANDED;
end;

function carried_by(t: trigger_t): trigger_count_t;
var n: trigger_count_t;
begin
  n := 0;
  for u: trigger_t do
    if fate[u] = CARRIED & carrier[u] = t then
      n := n + 1;
    end;
  end;
  return n;
end;

function pending(): trigger_count_t;
var n: trigger_count_t;
begin
  n := 0;
  for u: trigger_t do
    if fate[u] = PENDING then
      n := n + 1;
    end;
  end;
  return n;
end;

function toggles_settled(): boolean;
begin
  return forall s: slot_t do free_source[s] = free_seen[s] end;
end;

procedure add_lost(n: trigger_count_t);
begin
  if lost_pending + n > TRIGGERS then
    error "lost count out of range";
  end;
  lost_pending := lost_pending + n;
end;

procedure clear_header_fifo();
begin
  for i: queue_index_t do
    undefine header_fifo[i];
  end;
  header_count := 0;
end;

procedure clear_dma();
begin
  dma_state := DMA_IDLE;
  undefine dma_header;
  undefine dma_record;
end;

procedure clear_read();
begin
  read_state := READ_IDLE;
  undefine read_number;
  undefine read_record;
  undefine read_part;
  request_pending := false;
  undefine request_number;
end;

procedure clear_in_flight(s: slot_t);
begin
  in_flight[s] := false;
  undefine carried[s];
  undefine slot_event[s];
end;

procedure stop_slots();
begin
  for s: slot_t do
    slot[s] := HELD;
  end;
  sys_run := false;
  settled := false;
  link_up := false;
end;

startstate "power up"
begin
  sys_reset := false;
  sdram_reset := false;
  resets_left := RESETS;
  sys_end_reset := false;
  sdram_end_reset := false;
  sys_run := true;
  settled := true;
  link_up := true;
  sdram_run := true;
  sdram_ready := true;
  for s: slot_t do
    slot[s] := FILLING;
    in_flight[s] := false;
    undefine carried[s];
    undefine slot_event[s];
    owned[s] := false;
    full_source[s] := false;
    full_seen[s] := false;
    free_source[s] := false;
    free_seen[s] := false;
  end;
  lost_pending := 0;
  triggers_seen := 0;
  for t: trigger_t do
    fate[t] := UNSEEN;
    undefine carrier[t];
  end;
  clear_header_fifo();
  clear_dma();
  written := 0;
  for r: record_t do
    ring[r].state := EMPTY;
    undefine ring[r].number;
    undefine ring[r].event;
  end;
  next_event := 0;
  requests_left := REQUESTS;
  clear_read();
end;

-- clk_sys: trigger, claim or count as lost

rule "trigger"
  triggers_seen < TRIGGERS & !sys_reset
==>
var chosen: 0..SLOTS;
    t: trigger_t;
begin
  t := triggers_seen;
  chosen := SLOTS;
  if link_up then
    for s: slot_t do
      if chosen = SLOTS & slot[s] = FREE then
        chosen := s;
      end;
    end;
  end;
  if chosen = SLOTS then
    fate[t] := PENDING;
    add_lost(1);
  else
    -- a claim in the cycle after the link end went down still happens
    slot[chosen] := POST;
    in_flight[chosen] := true;
    carried[chosen] := lost_pending + 1;
    slot_event[chosen] := t;
    fate[t] := CLAIMED;
    for u: trigger_t do
      if fate[u] = PENDING then
        fate[u] := CARRIED;
        carrier[u] := t;
      end;
    end;
    -- a fifo held in reset ignores the write
    if !sys_end_reset then
      assert header_count < SLOTS "header fifo overflow";
      header_fifo[header_count].slot := chosen;
      header_fifo[header_count].event := t;
      header_fifo[header_count].lost := lost_pending;
      header_count := header_count + 1;
    end;
    lost_pending := 0;
  end;
  triggers_seen := triggers_seen + 1;
end;

ruleset s: slot_t do

  rule "post-trigger samples complete"
    !sys_reset & slot[s] = POST
  ==>
  begin
    slot[s] := DONE;
  end;

  rule "refill complete"
    !sys_reset & link_up & slot[s] = FILLING
  ==>
  begin
    slot[s] := FREE;
  end;

  -- slots are handed over as they complete; the header fifo keeps the copy order
  rule "hand over"
    !sys_reset & link_up & slot[s] = DONE
  ==>
  begin
    full_source[s] := !full_source[s];
    slot[s] := HANDED;
  end;

  -- the edge detector and the in-flight bits have no reset, so a toggle is
  -- taken in any state, also in a clk_sys reset; the slot table acts on it
  -- only while link_up is set
  rule "free toggle arrives in clk_sys"
    free_source[s] != free_seen[s]
  ==>
  begin
    free_seen[s] := free_source[s];
    if !in_flight[s] then
      error "free toggle for a slot with no event in flight";
    end;
    assert fate[slot_event[s]] = WRITTEN "slot freed without its copy";
    clear_in_flight(s);
    if link_up then
      if slot[s] != HANDED then
        error "free toggle for a slot that is not handed over";
      end;
      slot[s] := FILLING;
    end;
  end;

  rule "full toggle arrives in clk_sdram"
    full_source[s] != full_seen[s]
  ==>
  begin
    full_seen[s] := full_source[s];
    if sdram_run & !sdram_reset then
      if owned[s] then
        error "full toggle for a slot already owned by clk_sdram";
      end;
      owned[s] := true;
    end;
  end;

end;

-- clk_sys: link view, settling, counting the events left in flight

rule "clk_sys sees the link go down"
  !sys_reset & sys_run & sys_end_reset
==>
begin
  stop_slots();
end;

rule "clk_sys sees the link come up"
  !sys_reset & !sys_run & !sys_end_reset & sdram_ready
==>
begin
  sys_run := true;
  settled := false;
end;

-- The 3 cycles of settling are longer than the free toggle's synchronizer, and
-- the link runs only after the last commit, so every free toggle sent before
-- has arrived. The model takes this as the condition of the step.
rule "clk_sys link settles"
  !sys_reset & sys_run & !settled & (BROKEN_SETTLE = 1 | toggles_settled())
==>
begin
  settled := true;
end;

rule "clk_sys counts an event left in flight"
  !sys_reset & sys_run & settled & !link_up & exists s: slot_t do in_flight[s] end
==>
var chosen: 0..SLOTS;
    t: trigger_t;
begin
  chosen := SLOTS;
  for s: slot_t do
    if chosen = SLOTS & in_flight[s] then
      chosen := s;
    end;
  end;
  t := slot_event[chosen];
  if fate[t] != CLAIMED then
    error "event both written and counted as lost";
  end;
  fate[t] := PENDING;
  for u: trigger_t do
    if fate[u] = CARRIED & carrier[u] = t then
      fate[u] := PENDING;
      undefine carrier[u];
    end;
  end;
  add_lost(carried[chosen]);
  clear_in_flight(chosen);
end;

rule "clk_sys releases the slots"
  !sys_reset & sys_run & settled & !link_up & forall s: slot_t do !in_flight[s] end
==>
begin
  link_up := true;
  for s: slot_t do
    slot[s] := FILLING;
  end;
end;

-- clk_sdram: write DMA

rule "write DMA takes a header"
  !sdram_reset & sdram_run & dma_state = DMA_IDLE & header_count > 0
==>
begin
  dma_header := header_fifo[0];
  for i: queue_index_t do
    if i < header_count - 1 then
      header_fifo[i] := header_fifo[i + 1];
    end;
  end;
  undefine header_fifo[header_count - 1];
  header_count := header_count - 1;
  dma_state := DMA_WAIT;
end;

rule "write DMA starts the copy"
  !sdram_reset & sdram_run & dma_state = DMA_WAIT & owned[dma_header.slot]
==>
begin
  assert in_flight[dma_header.slot] & slot_event[dma_header.slot] = dma_header.event
    "copy of a slot that does not hold its event";
  dma_record := written % RING;
  if read_state = READ_ACTIVE & read_record = dma_record & BROKEN_ABORT = 0 then
    read_state := READ_ABORTED;
  end;
  ring[dma_record].state := WRITING;
  undefine ring[dma_record].number;
  undefine ring[dma_record].event;
  dma_state := DMA_COPY;
end;

-- a copy that began completes also while the link is down
rule "write DMA commits the record"
  !sdram_reset & dma_state = DMA_COPY
==>
var t: trigger_t;
begin
  t := dma_header.event;
  assert t >= next_event "event out of trigger order";
  next_event := t + 1;
  if fate[t] != CLAIMED then
    error "event both counted as lost and written";
  end;
  assert dma_header.lost = carried_by(t) "lost field differs from the triggers it reports";
  fate[t] := WRITTEN;
  for u: trigger_t do
    if fate[u] = CARRIED & carrier[u] = t then
      fate[u] := REPORTED;
      undefine carrier[u];
    end;
  end;
  ring[dma_record].state := COMPLETE;
  ring[dma_record].number := written;
  ring[dma_record].event := t;
  written := written + 1;
  owned[dma_header.slot] := false;
  if BROKEN_FREE_DOWN = 0 | sdram_run then
    free_source[dma_header.slot] := !free_source[dma_header.slot];
  end;
  clear_dma();
end;

rule "clk_sdram sees the link go down"
  !sdram_reset & sdram_run & sdram_end_reset
==>
begin
  sdram_run := false;
  for s: slot_t do
    owned[s] := false;
  end;
  -- a waiting header is dropped, its event stays in flight in clk_sys
  if dma_state = DMA_WAIT then
    clear_dma();
  end;
end;

rule "clk_sdram sees the link come up"
  !sdram_reset & !sdram_run & !sdram_end_reset
==>
begin
  sdram_run := true;
  sdram_ready := true;
end;

-- clk_bus request and clk_sdram read DMA

ruleset n: 0..TRIGGERS-1 do
  rule "controller requests an event"
    requests_left > 0 & !request_pending & read_state = READ_IDLE
  ==>
  begin
    requests_left := requests_left - 1;
    -- the handshake drops a request while its destination is in reset
    if !sdram_reset then
      request_pending := true;
      request_number := n;
    end;
  end;
end;

rule "read DMA takes the request"
  !sdram_reset & request_pending & read_state = READ_IDLE
==>
begin
  if request_number < written & written - request_number <= LATEST then
    read_record := request_number % RING;
    assert ring[read_record].state = COMPLETE & ring[read_record].number = request_number
      "available event not in its record";
    read_state := READ_ACTIVE;
    read_number := request_number;
    read_part := 0;
  end;
  request_pending := false;
  undefine request_number;
end;

rule "read DMA reads a part"
  !sdram_reset & read_state = READ_ACTIVE
==>
begin
  assert ring[read_record].state = COMPLETE & ring[read_record].number = read_number
    "read returns data that is not the requested event";
  read_part := read_part + 1;
  if read_part = READ_PARTS then
    clear_read();
  end;
end;

rule "read DMA ends an aborted read"
  !sdram_reset & read_state = READ_ABORTED
==>
begin
  clear_read();
end;

-- resets; both domains at once is one reset followed by the other

rule "clk_sys reset asserted"
  resets_left > 0 & !sys_reset
==>
begin
  resets_left := resets_left - 1;
  sys_reset := true;
  sys_end_reset := true;
  sdram_end_reset := true;
  sdram_ready := false;
  clear_header_fifo();
  stop_slots();
  if BROKEN_IN_FLIGHT = 1 then
    for s: slot_t do
      if in_flight[s] then
        clear_in_flight(s);
      end;
    end;
  end;
end;

rule "clk_sys reset released"
  sys_reset
==>
begin
  sys_reset := false;
end;

rule "clk_sdram reset asserted"
  resets_left > 0 & !sdram_reset
==>
begin
  resets_left := resets_left - 1;
  sdram_reset := true;
  sdram_end_reset := true;
  sys_end_reset := true;
  sdram_ready := false;
  if BROKEN_R8 = 1 then
    for s: slot_t do
      free_source[s] := false;
    end;
  end;
  -- a copy in progress is abandoned and sends no free toggle
  clear_header_fifo();
  clear_dma();
  for s: slot_t do
    owned[s] := false;
  end;
  written := 0;
  for r: record_t do
    ring[r].state := EMPTY;
    undefine ring[r].number;
    undefine ring[r].event;
  end;
  clear_read();
  sdram_run := false;
end;

rule "clk_sdram reset released"
  sdram_reset
==>
begin
  sdram_reset := false;
end;

rule "clk_sys link end released"
  sys_end_reset & !sys_reset & !sdram_reset & !sys_run
==>
begin
  sys_end_reset := false;
end;

-- The follow end runs again only after the lead has gone down, and its
-- handshake outlasts the full toggle's synchronizer, so every full toggle sent
-- before has arrived and been ignored.
rule "clk_sdram link end released"
  sdram_end_reset & !sys_reset & !sdram_reset & !sdram_run & !sys_run &
  dma_state != DMA_COPY & forall s: slot_t do full_source[s] = full_seen[s] end
==>
begin
  sdram_end_reset := false;
end;

-- the only state without successors is the drained one, so a stuck state is a deadlock

rule "drained"
  triggers_seen = TRIGGERS &
  forall s: slot_t do !in_flight[s] end &
  !sys_reset & !sdram_reset & !sys_end_reset & !sdram_end_reset &
  link_up & sdram_run & dma_state = DMA_IDLE & header_count = 0
==>
begin
  assert forall t: trigger_t do fate[t] = WRITTEN | fate[t] = REPORTED | fate[t] = PENDING end
    "trigger neither written nor counted";
  assert lost_pending = pending() "lost count differs at the end";
end;

-- ownership

invariant "a slot is never written while the DMA copies it"
  dma_state = DMA_COPY -> !recording(dma_header.slot);

invariant "a slot owned by clk_sdram is not recording"
  forall s: slot_t do owned[s] -> !recording(s) end;

invariant "a record being read is never written"
  read_state = READ_ACTIVE -> ring[read_record].state = COMPLETE;

invariant "with the link up, the in-flight bits are the claimed slots"
  link_up -> forall s: slot_t do in_flight[s] = claimed(s) end;

-- data

invariant "a claimed event keeps exactly one in-flight bit"
  forall t: trigger_t do
    fate[t] = CLAIMED ->
      exists s: slot_t do in_flight[s] & slot_event[s] = t end &
      forall s: slot_t do forall r: slot_t do
        (in_flight[s] & in_flight[r] & slot_event[s] = t & slot_event[r] = t) -> s = r
      end end
  end;

invariant "an in-flight bit of a written event has its free toggle on the way"
  forall s: slot_t do
    in_flight[s] ->
      (fate[slot_event[s]] = CLAIMED |
       (fate[slot_event[s]] = WRITTEN & free_source[s] != free_seen[s]))
  end;

invariant "an in-flight bit carries its event and the lost count of its header"
  forall s: slot_t do
    (in_flight[s] & fate[slot_event[s]] = CLAIMED) -> carried[s] = 1 + carried_by(slot_event[s])
  end;

invariant "a carried trigger belongs to a claimed event"
  forall t: trigger_t do
    fate[t] = CARRIED -> fate[carrier[t]] = CLAIMED
  end;

invariant "the pending count is the triggers not yet reported"
  lost_pending = pending();

invariant "a header belongs to an event in flight"
  forall i: queue_index_t do
    i < header_count ->
      (in_flight[header_fifo[i].slot] & slot_event[header_fifo[i].slot] = header_fifo[i].event &
       fate[header_fifo[i].event] = CLAIMED & header_fifo[i].lost = carried_by(header_fifo[i].event))
  end;

invariant "every trigger seen is accounted"
  forall t: trigger_t do
    (t < triggers_seen) = (fate[t] != UNSEEN)
  end;
