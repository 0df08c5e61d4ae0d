-- CONSTANTS

const
  QUEUE_DEPTH : 2;
  VALUES : 2;                    -- context abstracted to a counter modulo VALUES
  WINDOW_VALUES : 4;             -- window abstracted to two bits

-- TYPES

type
  channel_t : 0..1;
  slot_t : 0..1;
  value_t : 0..VALUES - 1;
  window_t : 0..WINDOW_VALUES - 1;
  queue_index_t : 0..QUEUE_DEPTH - 1;
  rank_t : 0..QUEUE_DEPTH + 1;
  wait_t : 0..3;
  offer_t : 0..6;                -- 0 none, else 1 + 3 * slot + operation

  operation_t : enum { TX, RX_KEPT, RX_WITHHELD };

  event_t : record
    valid : boolean;
    slot : slot_t;
    operation : operation_t;
    rank : rank_t;               -- older events still queued
  end;

  stage_t : record
    valid : boolean;
    slot : slot_t;
    operation : operation_t;
    context : value_t;
    window : window_t;
  end;

  forward_t : record
    valid : boolean;
    slot : slot_t;
    context : value_t;
    window : window_t;
  end;

  engine_t : record
    queue : array [queue_index_t] of event_t;

    -- context pipeline: address, read data and select, update, write-back
    address : stage_t;
    select : stage_t;
    update : stage_t;
    write : stage_t;
    forward : forward_t;

    -- SRAM words and valid bits
    context_bank : array [slot_t] of value_t;
    window_bank : array [slot_t] of window_t;
    live : array [slot_t] of boolean;

    -- sequential reference
    reference_context : array [slot_t] of value_t;
    reference_window : array [slot_t] of window_t;
    head_wait : wait_t;          -- cycles the queue head has waited
  end;

var
  q : engine_t;

-- HELPERS

procedure clear_event(var event : event_t);
begin
  event.valid := false;
  undefine event.slot;
  undefine event.operation;
  undefine event.rank;
end;

procedure clear_stage(var stage : stage_t);
begin
  stage.valid := false;
  undefine stage.slot;
  undefine stage.operation;
  undefine stage.context;
  undefine stage.window;
end;

procedure clear_forward(var forward : forward_t);
begin
  forward.valid := false;
  undefine forward.slot;
  undefine forward.context;
  undefine forward.window;
end;

function next_context(context : value_t; operation : operation_t) : value_t;
begin
  if operation = TX then
    return (context + 1) % VALUES;
  endif;
  return context;
end;

function next_window(window : window_t; operation : operation_t) : window_t;
begin
  if operation = RX_KEPT then
    return (window * 2 + 1) % WINDOW_VALUES;
  elsif operation = RX_WITHHELD then
    return (window * 2) % WINDOW_VALUES;
  endif;
  return window;
end;

function queue_count(var e : engine_t) : 0..QUEUE_DEPTH;
var count : 0..QUEUE_DEPTH;
begin
  count := 0;
  for i : queue_index_t do
    if e.queue[i].valid then
      count := count + 1;
    endif;
  end;
  return count;
end;

function idle(var e : engine_t) : boolean;
begin
  return !e.queue[0].valid & !e.address.valid & !e.select.valid & !e.update.valid & !e.write.valid;
end;

function in_flight(var e : engine_t; slot : slot_t) : boolean;
begin
  return (e.address.valid & e.address.slot = slot) | (e.select.valid & e.select.slot = slot)
       | (e.update.valid & e.update.slot = slot) | (e.write.valid & e.write.slot = slot)
       | (exists i : queue_index_t do e.queue[i].valid & e.queue[i].slot = slot end);
end;

procedure flush(var e : engine_t);
begin
  for i : queue_index_t do
    clear_event(e.queue[i]);
  end;
  clear_stage(e.address);
  clear_stage(e.select);
  clear_stage(e.update);
  clear_stage(e.write);
  clear_forward(e.forward);
  e.head_wait := 0;
  for s : slot_t do
    e.live[s] := false;
    e.reference_context[s] := 0;
    e.reference_window[s] := 0;
  end;
end;

-- START

-- The SRAM words start undefined, so any read of a word that was never written is reported by the verifier.
startstate "power_up"
begin
  flush(q);
  for s : slot_t do
    undefine q.context_bank[s];
    undefine q.window_bank[s];
  end;
end;

-- CYCLE

ruleset offer0 : offer_t; offer1 : offer_t; first : channel_t do
rule "clk"
  (offer0 != 0 & offer1 != 0 -> queue_count(q) = 0)
  & (offer0 != 0 | offer1 != 0 -> queue_count(q) < QUEUE_DEPTH)
  & (first = 1 -> offer0 != 0 & offer1 != 0)
==>
var
  n : engine_t;
  take : boolean;
  context : value_t;
  window : window_t;
  offer : offer_t;
  slot : 0..QUEUE_DEPTH;
  order : channel_t;
begin
  n := q;

  -- SRAM PORT
  -- A read edge never meets a write edge, because the port is single.
  assert !(q.address.valid & q.write.valid) "read and write on one edge";

  if q.write.valid then
    n.context_bank[q.write.slot] := q.write.context;
    n.window_bank[q.write.slot] := q.write.window;
    n.live[q.write.slot] := true;
  endif;
  n.write := q.update;
  n.update := q.select;

  -- SELECT AND UPDATE
  if q.select.valid then
    if q.forward.valid & q.forward.slot = q.select.slot then
      context := q.forward.context;
      window := q.forward.window;
    elsif !q.live[q.select.slot] then
      context := 0;
      window := 0;
    else
      context := q.select.context;
      window := q.select.window;
    endif;

    assert context = q.reference_context[q.select.slot] "event sees a context other than its predecessor left";
    assert window = q.reference_window[q.select.slot] "event sees a window other than its predecessor left";

    n.reference_context[q.select.slot] := next_context(q.reference_context[q.select.slot], q.select.operation);
    n.reference_window[q.select.slot] := next_window(q.reference_window[q.select.slot], q.select.operation);
    n.update.context := next_context(context, q.select.operation);
    n.update.window := next_window(window, q.select.operation);
    n.forward.valid := true;
    n.forward.slot := q.select.slot;
    n.forward.context := n.update.context;
    n.forward.window := n.update.window;
  endif;

  -- READ
  clear_stage(n.select);
  if q.address.valid then
    n.select := q.address;
    if !isundefined(q.context_bank[q.address.slot]) then
      n.select.context := q.context_bank[q.address.slot];
      n.select.window := q.window_bank[q.address.slot];
    endif;
  endif;

  -- ISSUE
  -- Reads come two edges apart at the earliest, and never on the edge of the previous event's write. The head waits
  -- at most one cycle and every stage moves each cycle, which is the deadlock check of this model.
  take := q.queue[0].valid & !q.address.valid & !q.update.valid;
  if q.queue[0].valid & !take then
    n.head_wait := q.head_wait + 1;
    assert n.head_wait <= 1 "queue head waits two cycles";
  else
    n.head_wait := 0;
  endif;

  clear_stage(n.address);
  if take then
    assert q.queue[0].rank = 0 "event issued ahead of an older one";
    n.address.valid := true;
    n.address.slot := q.queue[0].slot;
    n.address.operation := q.queue[0].operation;
    for i : 0..QUEUE_DEPTH - 2 do
      n.queue[i] := q.queue[i + 1];
    end;
    clear_event(n.queue[QUEUE_DEPTH - 1]);
    for i : queue_index_t do
      if n.queue[i].valid then
        n.queue[i].rank := n.queue[i].rank - 1;
      endif;
    end;
  endif;

  -- QUEUE WRITES
  -- The two write ports take the older event first.
  for pass : channel_t do
    order := (first + pass) % 2;
    if order = 0 then
      offer := offer0;
    else
      offer := offer1;
    endif;
    if offer != 0 then
      slot := queue_count(n);
      n.queue[slot].valid := true;
      n.queue[slot].slot := (offer - 1) / 3;
      if (offer - 1) % 3 = 0 then
        n.queue[slot].operation := TX;
      elsif (offer - 1) % 3 = 1 then
        n.queue[slot].operation := RX_KEPT;
      else
        n.queue[slot].operation := RX_WITHHELD;
      endif;
      n.queue[slot].rank := slot;
      if offer0 != 0 & offer1 != 0 & order != first then
        n.queue[slot].rank := 1;
      elsif offer0 != 0 & offer1 != 0 then
        n.queue[slot].rank := 0;
      endif;
    endif;
  end;

  q := n;
end;
end;

-- SEED WRITE AND RESET

-- A seed write is applied only when the engine is drained.
rule "seed_write"
  idle(q)
==>
begin
  for s : slot_t do
    q.live[s] := false;
    q.reference_context[s] := 0;
    q.reference_window[s] := 0;
  end;
  clear_forward(q.forward);
end;

rule "core_reset"
  !idle(q) | q.forward.valid | exists s : slot_t do q.live[s] end
==>
begin
  flush(q);
end;

-- PROPERTIES

invariant "every slot at rest holds what the reference holds"
  forall s : slot_t do
    !in_flight(q, s)
    -> (q.live[s] -> q.context_bank[s] = q.reference_context[s] & q.window_bank[s] = q.reference_window[s])
       & (!q.live[s] -> q.reference_context[s] = 0 & q.reference_window[s] = 0)
  end;
