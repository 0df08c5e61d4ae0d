-- CONSTANTS

const
  SKID_DEPTH : 2;
  QUEUE_DEPTH : 2;
  ENTRIES : 1;
  IN_FLIGHT_MAX : 4;             -- events in skid buffers, buses and queues
  TURNAROUND : 3;                -- latest mask, in cycles after its sample handshake
  RESET_MIN : TURNAROUND;        -- rst_n low, in clk cycles
  STUCK_LIMIT : TURNAROUND + 1;  -- cycles without progress once the inputs cooperate

-- TYPES

type
  channel_t : 0..1;
  engine_t : 0..1;
  handle_t : 0..1;
  seed_t : 0..1;
  skid_index_t : 0..SKID_DEPTH - 1;
  queue_index_t : 0..QUEUE_DEPTH - 1;
  entry_index_t : 0..ENTRIES - 1;
  credit_t : 0..QUEUE_DEPTH;
  age_t : 0..2 * SKID_DEPTH + 1;
  rank_t : 0..15;
  timer_t : 1..TURNAROUND;
  reset_count_t : 0..RESET_MIN;
  stuck_count_t : 0..STUCK_LIMIT;
  offer_t : 0..2;                -- 0 none, else 1 + handle
  pick_t : 0..2 * ENTRIES;       -- 0 none, else 1 + ENTRIES * engine + entry

  entry_state_t : enum { FREE, TO_SEND, SENT, MASKED };
  apb_state_t : enum { APB_IDLE, APB_REQUEST, APB_RELEASE };
  taken_t : array [handle_t] of 0..2;

  event_t : record
    valid : boolean;
    handle : handle_t;
    age : age_t;                 -- skid buffers only
    engine : engine_t;           -- event bus only
    older : boolean;             -- event bus only
    rank : rank_t;               -- older events of the same handle still in flight
  end;

  sample_t : record
    valid : boolean;
    engine : engine_t;
    entry : entry_index_t;
  end;

  mask_t : record
    valid : boolean;
    engine : engine_t;
    entry : entry_index_t;
    stale : boolean;             -- its sample was sent before a core reset
    owner_engine : engine_t;     -- where its sample came from
    owner_entry : entry_index_t;
  end;

  cipher_slot_t : record
    busy : boolean;
    timer : timer_t;
    stale : boolean;
  end;

  block_t : record
    -- west input and issue
    skid : array [channel_t] of array [skid_index_t] of event_t;
    bus : array [channel_t] of event_t;
    credit : array [engine_t] of credit_t;
    credit_return : array [engine_t] of boolean;

    -- engines
    queue : array [engine_t] of array [queue_index_t] of event_t;
    update : array [engine_t] of boolean;
    entry : array [engine_t] of array [entry_index_t] of entry_state_t;

    -- cipher side
    sample : sample_t;
    mask_in : mask_t;
    cipher : array [engine_t] of array [entry_index_t] of cipher_slot_t;

    -- resets
    rst_pin : boolean;
    rst_count : reset_count_t;
    rst_sync : boolean;
    core_rst : boolean;
    quiet : boolean;             -- inputs cooperate from now on
    stuck_count : stuck_count_t;

    -- configuration transfer
    apb_state : apb_state_t;
    seed_written : seed_t;
    restart_due : boolean;
    request_sync : boolean;
    acknowledge : boolean;
    pending_seen : boolean;
    cfg_loaded : boolean;
    cfg_seed : seed_t;

    -- derived each cycle, to keep the rule guards cheap
    accept : array [channel_t] of boolean;
    room_for_two : boolean;
    due : pick_t;
    masked : array [engine_t] of boolean;
  end;

var
  q : block_t;

-- HELPERS

function engine_of(handle : handle_t; seed : seed_t) : engine_t;
begin
  if handle = seed then
    return 0;
  else
    return 1;
  endif;
end;

procedure clear_event(var event : event_t);
begin
  event.valid := false;
  undefine event.handle;
  undefine event.age;
  undefine event.engine;
  undefine event.older;
  undefine event.rank;
end;

procedure clear_mask(var mask : mask_t);
begin
  mask.valid := false;
  undefine mask.engine;
  undefine mask.entry;
  undefine mask.stale;
  undefine mask.owner_engine;
  undefine mask.owner_entry;
end;

procedure clear_sample(var sample : sample_t);
begin
  sample.valid := false;
  undefine sample.engine;
  undefine sample.entry;
end;

procedure reset_core(var b : block_t);
begin
  for c : channel_t do
    for i : skid_index_t do
      clear_event(b.skid[c][i]);
    end;
    clear_event(b.bus[c]);
  end;
  for e : engine_t do
    b.credit[e] := QUEUE_DEPTH;
    b.credit_return[e] := false;
    for i : queue_index_t do
      clear_event(b.queue[e][i]);
    end;
    b.update[e] := false;
    for k : entry_index_t do
      b.entry[e][k] := FREE;
    end;
  end;
  clear_sample(b.sample);
  clear_mask(b.mask_in);
  b.request_sync := false;
  b.acknowledge := false;
  b.pending_seen := false;
  b.cfg_loaded := false;
  b.cfg_seed := 0;
end;

function skid_count(var b : block_t; c : channel_t) : 0..SKID_DEPTH;
var count : 0..SKID_DEPTH;
begin
  count := 0;
  for i : skid_index_t do
    if b.skid[c][i].valid then
      count := count + 1;
    endif;
  end;
  return count;
end;

function in_flight(var b : block_t; handle : handle_t) : rank_t;
var count : rank_t;
begin
  count := 0;
  for c : channel_t do
    for i : skid_index_t do
      if b.skid[c][i].valid & b.skid[c][i].handle = handle then
        count := count + 1;
      endif;
    end;
    if b.bus[c].valid & b.bus[c].handle = handle then
      count := count + 1;
    endif;
  end;
  for e : engine_t do
    for i : queue_index_t do
      if b.queue[e][i].valid & b.queue[e][i].handle = handle then
        count := count + 1;
      endif;
    end;
  end;
  return count;
end;

procedure settle_rank(var event : event_t; taken : taken_t);
begin
  if event.valid then
    event.rank := event.rank - taken[event.handle];
  endif;
end;

function drained(var b : block_t) : boolean;
begin
  return (forall c : channel_t do
            !b.bus[c].valid & forall i : skid_index_t do !b.skid[c][i].valid end
          end)
       & (forall e : engine_t do
            !b.update[e]
            & (forall i : queue_index_t do !b.queue[e][i].valid end)
            & (forall k : entry_index_t do b.entry[e][k] = FREE end)
          end)
       & !b.sample.valid & !b.mask_in.valid;
end;

function cipher_idle(var b : block_t) : boolean;
begin
  return forall e : engine_t do forall k : entry_index_t do !b.cipher[e][k].busy end end;
end;

function settled(var b : block_t) : boolean;
begin
  return drained(b) & cipher_idle(b) & b.apb_state = APB_IDLE & !b.restart_due & b.cfg_loaded
       & !b.rst_pin & !b.rst_sync & !b.core_rst;
end;

function moved(var a : block_t; var b : block_t) : boolean;
begin
  return a.skid != b.skid | a.bus != b.bus | a.credit != b.credit | a.credit_return != b.credit_return
       | a.queue != b.queue | a.update != b.update | a.entry != b.entry | a.sample != b.sample
       | a.mask_in != b.mask_in
       | (exists e : engine_t do exists k : entry_index_t do a.cipher[e][k].busy != b.cipher[e][k].busy end end)
       | a.request_sync != b.request_sync | a.acknowledge != b.acknowledge | a.pending_seen != b.pending_seen
       | a.cfg_loaded != b.cfg_loaded | a.apb_state != b.apb_state | a.restart_due != b.restart_due
       | a.rst_sync != b.rst_sync | a.core_rst != b.core_rst;
end;

function ev_ready(var b : block_t; c : channel_t) : boolean;
begin
  return !b.core_rst & b.cfg_loaded & !(b.request_sync & !b.acknowledge) & skid_count(b, c) < SKID_DEPTH;
end;

function deadline_slot(var b : block_t) : pick_t;
var pick : pick_t;
begin
  pick := 0;
  for e : engine_t do
    for k : entry_index_t do
      if b.cipher[e][k].busy & b.cipher[e][k].timer = TURNAROUND then
        pick := 1 + ENTRIES * e + k;
      endif;
    end;
  end;
  return pick;
end;

procedure derive(var b : block_t);
var count : rank_t;
begin
  count := in_flight(b, 0) + in_flight(b, 1);
  for c : channel_t do
    b.accept[c] := ev_ready(b, c) & count < IN_FLIGHT_MAX;
  end;
  b.room_for_two := count + 1 < IN_FLIGHT_MAX;
  b.due := deadline_slot(b);
  for e : engine_t do
    b.masked[e] := exists k : entry_index_t do b.entry[e][k] = MASKED end;
  end;
end;

-- START

startstate "power_up"
begin
  reset_core(q);
  for e : engine_t do
    for k : entry_index_t do
      q.cipher[e][k].busy := false;
      undefine q.cipher[e][k].timer;
      undefine q.cipher[e][k].stale;
    end;
  end;
  q.rst_pin := false;
  q.rst_count := 0;
  q.rst_sync := false;
  q.core_rst := false;
  q.quiet := false;
  q.stuck_count := 0;
  q.apb_state := APB_REQUEST;
  q.seed_written := 0;
  q.restart_due := false;
  derive(q);
end;

-- CORE CYCLE

ruleset offer0 : offer_t; offer1 : offer_t; sample_ready : boolean; pick : pick_t;
        result_ready0 : boolean; result_ready1 : boolean do
rule "clk"
  (offer0 = 0 | q.accept[0]) & (offer1 = 0 | q.accept[1]) & (offer0 = 0 | offer1 = 0 | q.room_for_two)
  & (sample_ready -> q.sample.valid)
  & (q.due = 0 -> (pick = 0 | q.cipher[(pick - 1) / ENTRIES][(pick - 1) % ENTRIES].busy))
  & (q.due != 0 -> pick = q.due)
  & (result_ready0 -> q.masked[0]) & (result_ready1 -> q.masked[1])
  & (q.quiet -> offer0 = 0 & offer1 = 0 & sample_ready = q.sample.valid
                & result_ready0 = q.masked[0] & result_ready1 = q.masked[1])
==>
var
  n : block_t;
  issue : array [channel_t] of boolean;
  target : array [channel_t] of engine_t;
  older_channel : channel_t;
  younger_channel : channel_t;
  credit_left : credit_t;
  waits : boolean;
  take : array [engine_t] of boolean;
  taken : taken_t;
  ages : array [channel_t] of array [skid_index_t] of age_t;
  offer : offer_t;
  slot : 0..SKID_DEPTH;
  first : channel_t;
  tag_engine : engine_t;
  tag_entry : entry_index_t;
  allocated : boolean;
  granted : boolean;
  result_ready : array [engine_t] of boolean;
begin
  n := q;
  result_ready[0] := result_ready0;
  result_ready[1] := result_ready1;

  if q.core_rst then
    reset_core(n);
    for e : engine_t do
      for k : entry_index_t do
        if q.cipher[e][k].busy then
          n.cipher[e][k].stale := true;
        endif;
      end;
    end;
  else

    -- ISSUE FROM THE SKID BUFFERS
    for c : channel_t do
      issue[c] := false;
      if q.skid[c][0].valid then
        target[c] := engine_of(q.skid[c][0].handle, q.cfg_seed);
      else
        undefine target[c];
      endif;
    end;

    if !q.skid[1][0].valid then
      older_channel := 0;
    elsif !q.skid[0][0].valid then
      older_channel := 1;
    elsif q.skid[0][0].age < q.skid[1][0].age then
      older_channel := 0;
    else
      older_channel := 1;
    endif;
    younger_channel := 1 - older_channel;

    if q.skid[older_channel][0].valid then
      issue[older_channel] := q.credit[target[older_channel]] > 0;
    endif;

    if q.skid[younger_channel][0].valid then
      credit_left := q.credit[target[younger_channel]];
      if issue[older_channel] & target[older_channel] = target[younger_channel] then
        credit_left := credit_left - 1;
      endif;

      -- A younger event waits while the other channel holds an older one for the same engine, unless that one issues now.
      waits := false;
      for i : skid_index_t do
        if q.skid[older_channel][i].valid
           & q.skid[older_channel][i].age < q.skid[younger_channel][0].age
           & engine_of(q.skid[older_channel][i].handle, q.cfg_seed) = target[younger_channel]
           & !(i = 0 & issue[older_channel]) then
          waits := true;
        endif;
      end;
      issue[younger_channel] := credit_left > 0 & !waits;
    endif;

    for c : channel_t do
      if issue[c] then
        n.bus[c] := q.skid[c][0];
        n.bus[c].engine := target[c];
        n.bus[c].older := c = older_channel;
        undefine n.bus[c].age;
        n.credit[target[c]] := n.credit[target[c]] - 1;
        for i : 0..SKID_DEPTH - 2 do
          n.skid[c][i] := q.skid[c][i + 1];
        end;
        clear_event(n.skid[c][SKID_DEPTH - 1]);
      else
        clear_event(n.bus[c]);
      endif;
    end;

    for e : engine_t do
      if q.credit_return[e] then
        assert n.credit[e] < QUEUE_DEPTH "credit returned to a full counter";
        n.credit[e] := n.credit[e] + 1;
      endif;
    end;

    -- ENGINE QUEUES AND PIPELINE
    for h : handle_t do
      taken[h] := 0;
    end;

    for e : engine_t do
      take[e] := false;
      if q.queue[e][0].valid & !q.update[e] then
        take[e] := exists k : entry_index_t do q.entry[e][k] = FREE end;
      endif;
      n.credit_return[e] := take[e];

      if take[e] then
        assert q.queue[e][0].rank = 0 "engine processes an event ahead of an older one of its connection";
        taken[q.queue[e][0].handle] := taken[q.queue[e][0].handle] + 1;
        n.update[e] := true;
        for i : 0..QUEUE_DEPTH - 2 do
          n.queue[e][i] := q.queue[e][i + 1];
        end;
        clear_event(n.queue[e][QUEUE_DEPTH - 1]);
      endif;

      -- Two same-cycle writes go in age order, because the channel order alone inverts them.
      first := 0;
      if q.bus[1].valid & q.bus[1].older then
        first := 1;
      endif;
      for pass : channel_t do
        if q.bus[(first + pass) % 2].valid & q.bus[(first + pass) % 2].engine = e then
          slot := QUEUE_DEPTH;
          for i : queue_index_t do
            if slot = QUEUE_DEPTH & !n.queue[e][i].valid then
              slot := i;
            endif;
          end;
          assert slot < QUEUE_DEPTH "event bus writes a full queue";
          n.queue[e][slot] := q.bus[(first + pass) % 2];
          undefine n.queue[e][slot].engine;
          undefine n.queue[e][slot].older;
        endif;
      end;
    end;

    -- RESULTS AND PENDING ENTRIES
    -- A masked result keeps its entry until the result channel takes it.
    for e : engine_t do
      granted := false;
      for k : entry_index_t do
        if result_ready[e] & !granted & q.entry[e][k] = MASKED then
          n.entry[e][k] := FREE;
          granted := true;
        endif;
      end;

      if q.update[e] then
        allocated := false;
        for k : entry_index_t do
          if !allocated & q.entry[e][k] = FREE then
            n.entry[e][k] := TO_SEND;
            allocated := true;
          endif;
        end;
        assert allocated "admitted TX finds no free pending entry";
        n.update[e] := false;
      endif;
    end;

    -- SAMPLES TO THE CIPHER
    if !q.sample.valid | sample_ready then
      clear_sample(n.sample);
      granted := false;
      for e : engine_t do
        for k : entry_index_t do
          if !granted & q.entry[e][k] = TO_SEND then
            n.entry[e][k] := SENT;
            n.sample.valid := true;
            n.sample.engine := e;
            n.sample.entry := k;
            granted := true;
          endif;
        end;
      end;
    endif;

    if q.sample.valid & sample_ready then
      assert !q.cipher[q.sample.engine][q.sample.entry].busy "tag reused while its mask is outstanding";
      n.cipher[q.sample.engine][q.sample.entry].busy := true;
      n.cipher[q.sample.engine][q.sample.entry].timer := 1;
      n.cipher[q.sample.engine][q.sample.entry].stale := false;
    endif;

    -- MASKS FROM THE CIPHER
    -- A mask for an entry that is not waiting is dropped and counted. The invariants below require such a mask to be
    -- stale.
    clear_mask(n.mask_in);
    if q.mask_in.valid then
      tag_engine := q.mask_in.engine;
      tag_entry := q.mask_in.entry;
      if q.entry[tag_engine][tag_entry] = SENT then
        assert !q.mask_in.stale & q.mask_in.owner_engine = tag_engine & q.mask_in.owner_entry = tag_entry
          "mask applied to a sample it does not belong to";
        n.entry[tag_engine][tag_entry] := MASKED;
      endif;
    endif;

    -- CONFIGURATION TRANSFER
    n.request_sync := q.apb_state = APB_REQUEST;
    n.pending_seen := q.request_sync & !q.acknowledge;
    if !q.request_sync then
      n.acknowledge := false;
    elsif q.pending_seen & !q.acknowledge & drained(q) then
      n.cfg_seed := q.seed_written;
      n.cfg_loaded := true;
      n.acknowledge := true;
    endif;

    -- WEST ACCEPT
    for c : channel_t do
      settle_rank(n.bus[c], taken);
      for i : skid_index_t do
        settle_rank(n.skid[c][i], taken);
      end;
    end;
    for e : engine_t do
      for i : queue_index_t do
        settle_rank(n.queue[e][i], taken);
      end;
    end;

    for c : channel_t do
      if c = 0 then
        offer := offer0;
      else
        offer := offer1;
      endif;
      if offer != 0 then
        slot := skid_count(n, c);
        n.skid[c][slot].valid := true;
        n.skid[c][slot].handle := offer - 1;
        n.skid[c][slot].age := 2 * SKID_DEPTH + c;
        n.skid[c][slot].rank := in_flight(n, offer - 1) - 1;
      endif;
    end;

    -- Ages are kept as ranks among the buffered events, which compare like wrapping timestamps.
    for c : channel_t do
      for i : skid_index_t do
        undefine ages[c][i];
        if n.skid[c][i].valid then
          ages[c][i] := 0;
          for d : channel_t do
            for j : skid_index_t do
              if n.skid[d][j].valid then
                if n.skid[d][j].age < n.skid[c][i].age then
                  ages[c][i] := ages[c][i] + 1;
                endif;
              endif;
            end;
          end;
        endif;
      end;
    end;
    for c : channel_t do
      for i : skid_index_t do
        if n.skid[c][i].valid then
          n.skid[c][i].age := ages[c][i];
        endif;
      end;
    end;
  endif;

  -- CIPHER BLOCK
  for e : engine_t do
    for k : entry_index_t do
      if q.cipher[e][k].busy & pick != 1 + ENTRIES * e + k then
        n.cipher[e][k].timer := q.cipher[e][k].timer + 1;
      endif;
    end;
  end;
  if pick != 0 then
    tag_engine := (pick - 1) / ENTRIES;
    tag_entry := (pick - 1) % ENTRIES;
    n.cipher[tag_engine][tag_entry].busy := false;
    undefine n.cipher[tag_engine][tag_entry].timer;
    undefine n.cipher[tag_engine][tag_entry].stale;
    if !q.core_rst then
      assert !q.cipher[tag_engine][tag_entry].stale "mask of a sample sent before the reset arrives after it";
      n.mask_in.valid := true;
      n.mask_in.engine := tag_engine;
      n.mask_in.entry := tag_entry;
      n.mask_in.stale := q.cipher[tag_engine][tag_entry].stale;
      n.mask_in.owner_engine := tag_engine;
      n.mask_in.owner_entry := tag_entry;
    endif;
  endif;

  -- RESET SYNCHRONIZER
  n.rst_sync := q.rst_pin;
  n.core_rst := q.rst_sync;
  if q.rst_pin then
    if q.rst_count < RESET_MIN then
      n.rst_count := q.rst_count + 1;
    endif;
  else
    n.rst_count := 0;
  endif;
  -- The APB side follows the acknowledge level a cycle late.
  if q.apb_state = APB_REQUEST & q.acknowledge then
    n.apb_state := APB_RELEASE;
  elsif q.apb_state = APB_RELEASE & !q.acknowledge then
    n.apb_state := APB_IDLE;
  elsif q.apb_state = APB_IDLE & q.restart_due then
    n.apb_state := APB_REQUEST;
    n.restart_due := false;
  endif;
  if q.core_rst & !n.core_rst then
    n.restart_due := true;
  endif;

  if q.quiet & !settled(n) & !moved(q, n) then
    assert q.stuck_count < STUCK_LIMIT "block stops short of draining";
    n.stuck_count := q.stuck_count + 1;
  else
    n.stuck_count := 0;
  endif;

  derive(n);
  q := n;
end;
end;

-- RESET PIN

rule "rst_n_low"
  !q.rst_pin & !q.quiet
==>
begin
  q.rst_pin := true;
end;

rule "rst_n_high"
  q.rst_pin & q.rst_count = RESET_MIN
==>
begin
  q.rst_pin := false;
end;

-- DRAIN CHECK

-- From any state the inputs may start to cooperate: no new events or resets, samples and results taken at once,
-- masks still in any order within the turnaround. The block must then settle, and it may never go STUCK_LIMIT cycles
-- without a change outside the cipher timers. No new work enters, so progress cannot repeat forever.
rule "inputs_cooperate"
  !q.quiet & !q.rst_pin
==>
begin
  q.quiet := true;
  q.stuck_count := 0;
end;

-- APB SIDE

ruleset seed : seed_t do
rule "write_seed"
  q.apb_state = APB_IDLE & !q.quiet
==>
begin
  q.seed_written := seed;
  q.apb_state := APB_REQUEST;
end;
end;

-- PROPERTIES

invariant "every waiting entry has exactly one live sample or mask"
  forall e : engine_t do
    forall k : entry_index_t do
      (q.entry[e][k] = SENT)
      -> ((q.sample.valid & q.sample.engine = e & q.sample.entry = k ? 1 : 0)
          + (q.cipher[e][k].busy & !q.cipher[e][k].stale ? 1 : 0)
          + (q.mask_in.valid & q.mask_in.engine = e & q.mask_in.entry = k & !q.mask_in.stale ? 1 : 0)) = 1
    end
  end;

invariant "no live sample or mask without its entry"
  forall e : engine_t do
    forall k : entry_index_t do
      (q.entry[e][k] != SENT)
      -> (!(q.sample.valid & q.sample.engine = e & q.sample.entry = k)
          & !(q.cipher[e][k].busy & !q.cipher[e][k].stale)
          & !(q.mask_in.valid & q.mask_in.engine = e & q.mask_in.entry = k & !q.mask_in.stale))
    end
  end;
