const
  ENGINES: 2;
  SLOTS: 2;
  PAGE: 2;
  QUERIES: 3;
  LENGTH: 3;
  STARTS: 2;
  READS: 2;
  WRITES: 2;
  LOADS_FIRST: true;

type
  engine_t: 0..ENGINES-1;
  slot_t: 0..SLOTS-1;
  query_t: 0..QUERIES-1;
  query_count_t: 0..QUERIES;
  length_t: 1..LENGTH;
  word_t: 0..LENGTH-1;
  address_t: 0..PAGE-1;
  mask_t: array [engine_t] of boolean;
  state_t: enum { FREE, OPEN, FULL };
  command_t: enum { IDLE, LOAD, START };

  tag_t: record
    query: query_t;
    word: word_t;
  end;

  start_t: record
    query: query_t;
    length: length_t;
    mask: mask_t;
    dispatched: boolean;
    written: boolean;
  end;

  slot_entry_t: record
    state: state_t;
    pending: mask_t;
    query: query_t;
  end;

  write_t: record
    slot: slot_t;
    address: address_t;
    data: tag_t;
    last: boolean;
  end;

  read_t: record
    slot: slot_t;
    address: address_t;
    expected: tag_t;
    last: boolean;
    served: boolean;
    data: tag_t;
  end;

  engine_state_t: record
    loaded: boolean;
    walking: boolean;
    query: query_t;
    length: length_t;
    word: word_t;
    pages: array [0..SLOTS-1] of slot_t;
    reported: 0..SLOTS;
    delivered: 0..SLOTS;
    reads: array [0..READS-1] of read_t;
    outstanding: 0..READS;
    releases: array [0..SLOTS-1] of slot_t;
    released: 0..SLOTS;
  end;

var
  -- sender
  lengths: array [query_t] of length_t;
  started: query_count_t;
  port: record
    kind: command_t;
    engine: engine_t;
    query: query_t;
    mask: mask_t;
  end;
  loads: array [engine_t] of query_count_t;
  uses: array [engine_t] of query_count_t;
  send: record
    query: query_count_t;
    word: word_t;
  end;

  -- start queue of the pair
  queue: array [0..STARTS-1] of start_t;
  queued: 0..STARTS;

  -- tracker
  slots: array [slot_t] of slot_entry_t;
  current: slot_t;
  count: 0..PAGE-1;
  position: word_t;

  -- sram and write channel
  sram: array [slot_t] of array [address_t] of tag_t;
  writes: array [0..WRITES-1] of write_t;
  pending_writes: 0..WRITES;
  written: array [0..SLOTS-1] of slot_t;
  landed: 0..SLOTS;

  engines: array [engine_t] of engine_state_t;

  finished: boolean;

function in_mask(m: 1..3; e: engine_t): boolean;
begin
  if e = 0 then
    return (m % 2) = 1;
  end;
  return m >= 2;
end;

function mask_of(m: 1..3): mask_t;
var result: mask_t;
begin
  for e: engine_t do
    result[e] := in_mask(m, e);
  end;
  return result;
end;

function accepted(): query_count_t;
begin
  if port.kind = START then
    return started - 1;
  end;
  return started;
end;

function filling(): 0..STARTS;
begin
  for i := 0 to STARTS - 1 do
    if i < queued then
      if !queue[i].written then
        return i;
      end;
    end;
  end;
  return STARTS;
end;

function dispatching(): 0..STARTS;
begin
  for i := 0 to STARTS - 1 do
    if i < queued then
      if !queue[i].dispatched then
        return i;
      end;
    end;
  end;
  return STARTS;
end;

function readers(s: slot_t): boolean;
begin
  return exists e: engine_t do slots[s].pending[e] end;
end;

function done(): boolean;
begin
  return started = QUERIES & port.kind = IDLE & queued = 0
    & send.query = QUERIES & pending_writes = 0 & landed = 0
    & (forall s: slot_t do slots[s].state = FREE end)
    & (forall e: engine_t do
         !engines[e].walking & engines[e].reported = 0
         & engines[e].outstanding = 0 & engines[e].released = 0
       end);
end;

procedure retire();
begin
  while queued > 0 & queue[0].dispatched & queue[0].written do
    for i := 0 to STARTS - 2 do
      if i + 1 < queued then
        queue[i] := queue[i + 1];
      else
        undefine queue[i];
      end;
    end;
    undefine queue[STARTS - 1];
    queued := queued - 1;
  end;
end;

startstate "reset"
begin
  undefine lengths;
  started := 0;
  port.kind := IDLE;
  undefine port.engine;
  undefine port.query;
  undefine port.mask;
  for e: engine_t do
    loads[e] := 0;
    uses[e] := 0;
  end;
  send.query := 0;
  send.word := 0;

  undefine queue;
  queued := 0;

  for s: slot_t do
    slots[s].state := FREE;
    for e: engine_t do
      slots[s].pending[e] := false;
    end;
    undefine slots[s].query;
  end;
  current := 0;
  count := 0;
  position := 0;

  undefine sram;
  undefine writes;
  pending_writes := 0;
  undefine written;
  landed := 0;

  for e: engine_t do
    engines[e].loaded := false;
    engines[e].walking := false;
    undefine engines[e].query;
    undefine engines[e].length;
    undefine engines[e].word;
    undefine engines[e].pages;
    engines[e].reported := 0;
    engines[e].delivered := 0;
    undefine engines[e].reads;
    engines[e].outstanding := 0;
    undefine engines[e].releases;
    engines[e].released := 0;
  end;
  finished := false;
end;

-- sender

ruleset e: engine_t do
  rule "send load"
    port.kind = IDLE & loads[e] <= uses[e] & loads[e] < QUERIES
  ==>
  begin
    port.kind := LOAD;
    port.engine := e;
    undefine port.query;
    loads[e] := loads[e] + 1;
  end;
end;

ruleset words: length_t; m: 1..3 do
  rule "send start"
    port.kind = IDLE & started < QUERIES
    & (!LOADS_FIRST | forall e: engine_t do
                         in_mask(m, e) -> loads[e] > uses[e]
                       end)
  ==>
  begin
    lengths[started] := words;
    port.kind := START;
    undefine port.engine;
    port.query := started;
    port.mask := mask_of(m);
    started := started + 1;
    for e: engine_t do
      if in_mask(m, e) then
        uses[e] := uses[e] + 1;
      end;
    end;
  end;
end;

-- command port

rule "load accepted"
  port.kind = LOAD & !engines[port.engine].loaded
==>
begin
  engines[port.engine].loaded := true;
  port.kind := IDLE;
  undefine port.engine;
end;

rule "start accepted"
  port.kind = START & queued < STARTS
==>
begin
  queue[queued].query := port.query;
  queue[queued].length := lengths[port.query];
  queue[queued].mask := port.mask;
  queue[queued].dispatched := false;
  queue[queued].written := false;
  queued := queued + 1;
  port.kind := IDLE;
  undefine port.query;
  undefine port.mask;
end;

rule "start dispatched"
  dispatching() < STARTS
  & forall e: engine_t do
      queue[dispatching()].mask[e] -> (engines[e].loaded & !engines[e].walking)
    end
==>
var entry: 0..STARTS-1;
begin
  entry := dispatching();
  for e: engine_t do
    if queue[entry].mask[e] then
      engines[e].loaded := false;
      engines[e].walking := true;
      engines[e].query := queue[entry].query;
      engines[e].length := queue[entry].length;
      engines[e].word := 0;
    end;
  end;
  queue[entry].dispatched := true;
  retire();
end;

-- fill

rule "fill word"
  send.query < accepted() & pending_writes < WRITES
  & (count > 0 | slots[current].state = FREE)
==>
var entry: 0..STARTS;
    last: boolean;
begin
  entry := filling();
  if entry = STARTS then
    error "fill word with no start queued";
  end;

  if count = 0 then
    slots[current].state := OPEN;
    slots[current].pending := queue[entry].mask;
    slots[current].query := queue[entry].query;
  elsif slots[current].state != OPEN then
    error "fill word into a slot that is not open";
  end;

  last := count + 1 = PAGE | position + 1 = queue[entry].length;
  writes[pending_writes].slot := current;
  writes[pending_writes].address := count;
  writes[pending_writes].data.query := send.query;
  writes[pending_writes].data.word := send.word;
  writes[pending_writes].last := last;
  pending_writes := pending_writes + 1;

  if last then
    current := (current + 1) % SLOTS;
    count := 0;
  else
    count := count + 1;
  end;

  if position + 1 = queue[entry].length then
    position := 0;
    queue[entry].written := true;
    retire();
  else
    position := position + 1;
  end;

  if send.word + 1 = lengths[send.query] then
    undefine lengths[send.query];
    send.query := send.query + 1;
    send.word := 0;
  else
    send.word := send.word + 1;
  end;
end;

rule "write lands"
  pending_writes > 0
==>
begin
  alias w: writes[0] do
    if slots[w.slot].state != OPEN then
      error "write lands in a slot that is not open";
    end;
    for e: engine_t do
      for i := 0 to READS - 1 do
        if i < engines[e].outstanding then
          if !engines[e].reads[i].served & engines[e].reads[i].slot = w.slot then
            error "write meets a read of its slot";
          end;
        end;
      end;
    end;
    sram[w.slot][w.address] := w.data;
    if w.last then
      written[landed] := w.slot;
      landed := landed + 1;
    end;
  end;
  for i := 0 to WRITES - 2 do
    if i + 1 < pending_writes then
      writes[i] := writes[i + 1];
    else
      undefine writes[i];
    end;
  end;
  undefine writes[WRITES - 1];
  pending_writes := pending_writes - 1;
end;

-- tracker

rule "page full"
  landed > 0
==>
var s: slot_t;
begin
  s := written[0];
  if slots[s].state != OPEN then
    error "page written in a slot that is not open";
  end;
  slots[s].state := FULL;
  for e: engine_t do
    if slots[s].pending[e] then
      if engines[e].reported = SLOTS then
        error "page report with the page list full";
      end;
      engines[e].pages[engines[e].reported] := s;
      engines[e].reported := engines[e].reported + 1;
    end;
  end;

  for i := 0 to SLOTS - 2 do
    if i + 1 < landed then
      written[i] := written[i + 1];
    else
      undefine written[i];
    end;
  end;
  undefine written[SLOTS - 1];
  landed := landed - 1;
end;

ruleset e: engine_t do
  rule "release arrives"
    engines[e].released > 0
  ==>
  var found: boolean;
      slot: slot_t;
  begin
    found := false;
    for i := 0 to SLOTS - 1 do
      if !found then
        if slots[(current + i) % SLOTS].state = FULL
           & slots[(current + i) % SLOTS].pending[e] then
          found := true;
          slot := (current + i) % SLOTS;
        end;
      end;
    end;
    if !found then
      error "release with no page waiting for the engine";
    end;
    if slot != engines[e].releases[0] then
      error "release clears a page other than the one read";
    end;

    slots[slot].pending[e] := false;
    if !readers(slot) then
      slots[slot].state := FREE;
      undefine slots[slot].query;
      undefine sram[slot];
    end;

    for i := 0 to SLOTS - 2 do
      if i + 1 < engines[e].released then
        engines[e].releases[i] := engines[e].releases[i + 1];
      else
        undefine engines[e].releases[i];
      end;
    end;
    undefine engines[e].releases[SLOTS - 1];
    engines[e].released := engines[e].released - 1;
  end;
end;

-- engines and reads

ruleset e: engine_t do
  rule "page report arrives"
    engines[e].delivered < engines[e].reported
  ==>
  begin
    engines[e].delivered := engines[e].delivered + 1;
  end;

  rule "read request"
    engines[e].walking & engines[e].delivered > 0
    & engines[e].outstanding < READS
  ==>
  var address: address_t;
      last: boolean;
  begin
    alias engine: engines[e] do
      address := engine.word % PAGE;
      last := address + 1 = PAGE | engine.word + 1 = engine.length;
      alias r: engine.reads[engine.outstanding] do
        r.slot := engine.pages[0];
        r.address := address;
        r.expected.query := engine.query;
        r.expected.word := engine.word;
        r.last := last;
        r.served := false;
        undefine r.data;
      end;
      engine.outstanding := engine.outstanding + 1;

      if last then
        for i := 0 to SLOTS - 2 do
          if i + 1 < engine.reported then
            engine.pages[i] := engine.pages[i + 1];
          else
            undefine engine.pages[i];
          end;
        end;
        undefine engine.pages[SLOTS - 1];
        engine.reported := engine.reported - 1;
        engine.delivered := engine.delivered - 1;
      end;

      if engine.word + 1 = engine.length then
        engine.walking := false;
        undefine engine.query;
        undefine engine.length;
        undefine engine.word;
      else
        engine.word := engine.word + 1;
      end;
    end;
  end;

  ruleset i: 0..READS-1 do
    rule "read served"
      i < engines[e].outstanding & !engines[e].reads[i].served
      & (i = 0 | engines[e].reads[i - 1].served)
    ==>
    begin
      alias r: engines[e].reads[i] do
        if slots[r.slot].state != FULL then
          error "read of a slot that is not full";
        end;
        for j := 0 to WRITES - 1 do
          if j < pending_writes then
            if writes[j].slot = r.slot then
              error "read meets a write of its slot";
            end;
          end;
        end;
        r.data := sram[r.slot][r.address];
        r.served := true;
      end;
    end;
  end;

  rule "read data arrives"
    engines[e].outstanding > 0 & engines[e].reads[0].served
  ==>
  begin
    alias engine: engines[e] do
      if engine.reads[0].data != engine.reads[0].expected then
        error "read data is not the word asked for";
      end;
      if engine.reads[0].last then
        engine.releases[engine.released] := engine.reads[0].slot;
        engine.released := engine.released + 1;
      end;
      for i := 0 to READS - 2 do
        if i + 1 < engine.outstanding then
          engine.reads[i] := engine.reads[i + 1];
        else
          undefine engine.reads[i];
        end;
      end;
      undefine engine.reads[READS - 1];
      engine.outstanding := engine.outstanding - 1;
    end;
  end;
end;

-- a finished run alternates between two states, so that the checker's
-- stutter test reports only a hang before the end
rule "all queries done"
  done()
==>
begin
  finished := !finished;
end;

-- ownership

invariant "a free slot has no reader"
  forall s: slot_t do
    slots[s].state = FREE -> !readers(s)
  end;

invariant "an open or full slot has a reader"
  forall s: slot_t do
    slots[s].state != FREE -> readers(s)
  end;

invariant "writes in flight go to open slots"
  forall i: 0..WRITES-1 do
    i < pending_writes -> slots[writes[i].slot].state = OPEN
  end;

invariant "reported pages are full and wait for the engine"
  forall e: engine_t do
    forall i: 0..SLOTS-1 do
      i < engines[e].reported
      -> (slots[engines[e].pages[i]].state = FULL
          & slots[engines[e].pages[i]].pending[e])
    end
  end;

invariant "reads in flight hold a full slot"
  forall e: engine_t do
    forall i: 0..READS-1 do
      i < engines[e].outstanding
      -> (slots[engines[e].reads[i].slot].state = FULL
          & slots[engines[e].reads[i].slot].pending[e])
    end
  end;

invariant "releases in flight hold a full slot"
  forall e: engine_t do
    forall i: 0..SLOTS-1 do
      i < engines[e].released
      -> (slots[engines[e].releases[i]].state = FULL
          & slots[engines[e].releases[i]].pending[e])
    end
  end;

-- deadlock

liveness "every query completes"
  done();

-- collisions that the run must reach

cover "fill waits for a release"
  send.query < accepted() & count = 0 & slots[current].state != FREE;

cover "a start waits for room in the queue"
  port.kind = START & queued = STARTS;

cover "both engines read one page"
  exists s: slot_t do
    forall e: engine_t do
      exists i: 0..READS-1 do
        i < engines[e].outstanding & engines[e].reads[i].slot = s
      end
    end
  end;

cover "a read is served while a write is in flight"
  pending_writes > 0
  & exists e: engine_t do
      exists i: 0..READS-1 do
        i < engines[e].outstanding & engines[e].reads[i].served
      end
    end;

cover "a partial page is full"
  exists s: slot_t do
    slots[s].state = FULL & isundefined(sram[s][PAGE - 1].query)
  end;

cover "an engine walks a query while the previous one returns data"
  exists e: engine_t do
    engines[e].walking & engines[e].outstanding > 0
    & engines[e].reads[0].expected.query != engines[e].query
  end;

cover "a release passes a page kept by the other engine"
  exists e: engine_t do
    engines[e].released > 0
    & slots[current].state = FULL & !slots[current].pending[e]
  end;
