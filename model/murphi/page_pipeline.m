const
  ENGINES: 2;
  STREAMS: 2;
  PORTS: 4;
  SLOTS: 2;
  HALVES: 4;
  PAGE: 2;
  QUERIES: 2;
  LENGTH: 3;
  STARTS: 2;
  WRITE_STAGES: 2;
  FULL_DELAY: 2;
  CREDITS: 2;
  KEY_LEAD: 2;
  OFFSET: 0;
  KEYS: 0;
  VALUES: 1;

type
  engine_t: 0..ENGINES-1;
  stream_t: 0..STREAMS-1;
  port_t: 0..PORTS-1;
  slot_t: 0..SLOTS-1;
  half_t: 0..HALVES-1;
  query_t: 0..QUERIES-1;
  query_count_t: 0..QUERIES;
  length_t: 1..LENGTH;
  word_t: 0..LENGTH-1;
  word_count_t: 0..LENGTH;
  address_t: 0..PAGE-1;
  mask_t: array [engine_t] of boolean;
  state_t: enum { FREE, OPEN, FULL };

  -- word tag: query * LENGTH + word
  tag_t: 0..QUERIES*LENGTH-1;

  lane_t: record
    valid: boolean;
    data: tag_t;
  end;

  start_t: record
    query: query_t;
    length: length_t;
    mask: mask_t;
    dispatched: boolean;
    written: array [stream_t] of boolean;
  end;

  half_entry_t: record
    state: state_t;
    stream: stream_t;
    pending: mask_t;
    timer: 0..FULL_DELAY;
    query: query_t;
  end;

  stream_entry_t: record
    current: slot_t;
    count: 0..PAGE-1;
    position: word_t;
  end;

  write_t: record
    valid: boolean;
    half: half_t;
    address: address_t;
    data: tag_t;
  end;

  request_t: record
    half: half_t;
    address: address_t;
  end;

  grant_t: record
    valid: boolean;
    half: half_t;
    address: address_t;
    readers: mask_t;
  end;

  expect_t: record
    data: tag_t;
    last: boolean;
    half: half_t;
  end;

  signal_t: record
    valid: boolean;
    half: half_t;
  end;

  port_state_t: record
    word: word_count_t;
    pages: array [0..SLOTS-1] of half_t;
    reported: 0..SLOTS;
    queue: array [0..CREDITS-1] of request_t;
    queued: 0..CREDITS;
    expect: array [0..CREDITS-1] of expect_t;
    outstanding: 0..CREDITS;
    response: lane_t;
    report: signal_t;
    release: signal_t;
  end;

  engine_state_t: record
    dispatch: boolean;
    dispatch_query: query_t;
    dispatch_length: length_t;
    walking: boolean;
    query: query_t;
    length: length_t;
  end;

  sent_t: array [stream_t] of record
    query: query_count_t;
    word: word_t;
  end;
  buffer_t: array [0..1] of array [stream_t] of lane_t;
  queue_t: array [0..STARTS-1] of start_t;
  halves_t: array [half_t] of half_entry_t;
  streams_t: array [stream_t] of stream_entry_t;
  writes_t: array [stream_t] of array [1..WRITE_STAGES] of write_t;
  sram_t: array [half_t] of array [address_t] of tag_t;
  grants_t: array [stream_t] of grant_t;
  engines_t: array [engine_t] of engine_state_t;
  ports_t: array [port_t] of port_state_t;

var
  -- sender
  lengths: array [query_t] of length_t;
  started: query_count_t;
  sent: sent_t;
  lead: -OFFSET..OFFSET;

  -- fill input buffer
  buffer: buffer_t;
  beats: 0..2;

  -- start queue of the pair
  queue: queue_t;
  queued: 0..STARTS;

  -- tracker
  halves: halves_t;
  streams: streams_t;

  -- banks
  writes: writes_t;
  sram: sram_t;
  grants: grants_t;
  priority: array [stream_t] of engine_t;

  -- engines, one read port for each stream
  engines: engines_t;
  ports: ports_t;

  finished: boolean;

function port_of(e: engine_t; j: stream_t): port_t;
begin
  return e * STREAMS + j;
end;

function half_of(j: stream_t; slot: slot_t): half_t;
begin
  return j * SLOTS + slot;
end;

function tag_of(query: query_t; word: word_t): tag_t;
begin
  return query * LENGTH + word;
end;

function in_mask(m: 1..3; e: engine_t): boolean;
begin
  if e = 0 then
    return (m % 2) = 1;
  end;
  return m >= 2;
end;

function lane_of(lanes: 0..3; j: stream_t): boolean;
begin
  if j = KEYS then
    return lanes % 2 = 1;
  end;
  return lanes >= 2;
end;

function readers(h: half_t): boolean;
begin
  return exists e: engine_t do halves[h].pending[e] end;
end;

function filling(q: queue_t; n: 0..STARTS; j: stream_t): 0..STARTS;
begin
  for i := 0 to STARTS - 1 do
    if i < n then
      if !q[i].written[j] then
        return i;
      end;
    end;
  end;
  return STARTS;
end;

function port_idle(p: port_t): boolean;
begin
  return ports[p].reported = 0 & ports[p].queued = 0 & ports[p].outstanding = 0
    & !ports[p].response.valid & !ports[p].report.valid & !ports[p].release.valid;
end;

function done(): boolean;
begin
  return started = QUERIES & queued = 0 & beats = 0
    & (forall j: stream_t do
         sent[j].query = QUERIES & !grants[j].valid
         & forall s: 1..WRITE_STAGES do !writes[j][s].valid end
       end)
    & (forall h: half_t do halves[h].state = FREE end)
    & (forall e: engine_t do !engines[e].walking & !engines[e].dispatch end)
    & (forall p: port_t do port_idle(p) end);
end;

procedure shift_queue(var q: queue_t; var n: 0..STARTS);
begin
  for i := 0 to STARTS - 2 do
    if i + 1 < n then
      q[i] := q[i + 1];
    else
      undefine q[i];
    end;
  end;
  undefine q[STARTS - 1];
  n := n - 1;
end;

startstate "reset"
begin
  undefine lengths;
  started := 0;
  for j: stream_t do
    sent[j].query := 0;
    sent[j].word := 0;
  end;
  lead := 0;
  undefine buffer;
  beats := 0;
  undefine queue;
  queued := 0;
  for h: half_t do
    halves[h].state := FREE;
    undefine halves[h].stream;
    for e: engine_t do
      halves[h].pending[e] := false;
    end;
    halves[h].timer := 0;
    undefine halves[h].query;
  end;
  undefine sram;
  for j: stream_t do
    streams[j].current := 0;
    streams[j].count := 0;
    streams[j].position := 0;
    for s: 1..WRITE_STAGES do
      writes[j][s].valid := false;
      undefine writes[j][s].half;
      undefine writes[j][s].address;
      undefine writes[j][s].data;
    end;
    grants[j].valid := false;
    undefine grants[j].half;
    undefine grants[j].address;
    undefine grants[j].readers;
    priority[j] := 0;
  end;
  for e: engine_t do
    engines[e].dispatch := false;
    undefine engines[e].dispatch_query;
    undefine engines[e].dispatch_length;
    engines[e].walking := false;
    undefine engines[e].query;
    undefine engines[e].length;
  end;
  for p: port_t do
    undefine ports[p];
    ports[p].reported := 0;
    ports[p].queued := 0;
    ports[p].outstanding := 0;
    ports[p].response.valid := false;
    ports[p].report.valid := false;
    ports[p].release.valid := false;
  end;
  finished := false;
end;

ruleset command: 0..3*LENGTH; lanes: 0..3; taken: 0..3 do
  rule "clock"
    !done()
    & (command = 0 | (started < QUERIES & queued < STARTS))
    & (lanes = 0 | beats < 2)
    & (forall j: stream_t do
         lane_of(lanes, j) -> sent[j].query < started
       end)
    & (lead + (lanes % 2) - (lanes / 2) <= OFFSET)
    & (lead + (lanes % 2) - (lanes / 2) >= -OFFSET)
    & (forall j: stream_t do
         lane_of(taken, j)
         -> exists e: engine_t do ports[port_of(e, j)].queued > 0 end
       end)
  ==>
  var old_sent: sent_t;
      old_buffer: buffer_t;
      old_beats: 0..2;
      old_queue: queue_t;
      old_queued: 0..STARTS;
      old_halves: halves_t;
      old_streams: streams_t;
      old_writes: writes_t;
      old_sram: sram_t;
      old_grants: grants_t;
      old_engines: engines_t;
      old_ports: ports_t;
      entry: 0..STARTS;
      slot: 0..SLOTS;
      h: half_t;
      p: port_t;
      last: boolean;
      lane: boolean;
      winner: engine_t;
      heads: mask_t;
      words: length_t;
  begin
    old_sent := sent;
    old_buffer := buffer;
    old_beats := beats;
    old_queue := queue;
    old_queued := queued;
    old_halves := halves;
    old_streams := streams;
    old_writes := writes;
    old_sram := sram;
    old_grants := grants;
    old_engines := engines;
    old_ports := ports;

    -- write pipeline and sram writes
    for j: stream_t do
      if old_writes[j][WRITE_STAGES].valid then
        h := old_writes[j][WRITE_STAGES].half;
        if old_halves[h].state != OPEN then
          error "write reaches a half that is not open";
        end;
        sram[h][old_writes[j][WRITE_STAGES].address] := old_writes[j][WRITE_STAGES].data;
      end;
      for s := WRITE_STAGES to 2 by -1 do
        writes[j][s] := old_writes[j][s - 1];
      end;
      writes[j][1].valid := false;
      undefine writes[j][1].half;
      undefine writes[j][1].address;
      undefine writes[j][1].data;
    end;

    -- full timers and page reports
    for q: port_t do
      ports[q].report.valid := false;
      undefine ports[q].report.half;
    end;
    for g: half_t do
      if old_halves[g].timer = 1 then
        halves[g].timer := 0;
        halves[g].state := FULL;
        for e: engine_t do
          if old_halves[g].pending[e] then
            p := port_of(e, old_halves[g].stream);
            ports[p].report.valid := true;
            ports[p].report.half := g;
          end;
        end;
      elsif old_halves[g].timer > 1 then
        halves[g].timer := old_halves[g].timer - 1;
      end;
    end;

    -- fill lanes of the head beat
    if old_beats > 0 then
      for j: stream_t do
        entry := filling(old_queue, old_queued, j);
        h := half_of(j, old_streams[j].current);
        if old_buffer[0][j].valid & entry < STARTS
           & (old_streams[j].count > 0 | old_halves[h].state = FREE) then
          if old_streams[j].count = 0 then
            halves[h].state := OPEN;
            halves[h].stream := j;
            halves[h].pending := old_queue[entry].mask;
            halves[h].query := old_queue[entry].query;
          elsif old_halves[h].state != OPEN then
            error "fill word into a half that is not open";
          end;

          writes[j][1].valid := true;
          writes[j][1].half := h;
          writes[j][1].address := old_streams[j].count;
          writes[j][1].data := old_buffer[0][j].data;

          last := old_streams[j].count + 1 = PAGE
                  | old_streams[j].position + 1 = old_queue[entry].length;
          if last then
            halves[h].timer := FULL_DELAY;
            streams[j].current := (old_streams[j].current + 1) % SLOTS;
            streams[j].count := 0;
          else
            streams[j].count := old_streams[j].count + 1;
          end;
          if old_streams[j].position + 1 = old_queue[entry].length then
            streams[j].position := 0;
            queue[entry].written[j] := true;
          else
            streams[j].position := old_streams[j].position + 1;
          end;

          buffer[0][j].valid := false;
          undefine buffer[0][j].data;
        end;
      end;
      if forall j: stream_t do !buffer[0][j].valid end then
        buffer[0] := old_buffer[1];
        undefine buffer[1];
        beats := old_beats - 1;
      end;
    end;

    -- releases
    for e: engine_t do
      for j: stream_t do
        p := port_of(e, j);
        if old_ports[p].release.valid then
          slot := SLOTS;
          for i := SLOTS - 1 to 0 by -1 do
            h := half_of(j, (old_streams[j].current + i) % SLOTS);
            if old_halves[h].state = FULL & old_halves[h].pending[e] then
              slot := i;
            end;
          end;
          if slot = SLOTS then
            error "release with no page waiting for the engine";
          end;
          h := half_of(j, (old_streams[j].current + slot) % SLOTS);
          if h != old_ports[p].release.half then
            error "release clears a page other than the one read";
          end;
          halves[h].pending[e] := false;
          if !readers(h) then
            halves[h].state := FREE;
            undefine halves[h].stream;
            undefine halves[h].query;
            undefine sram[h];
          end;
        end;
        ports[p].release.valid := false;
        undefine ports[p].release.half;
      end;
    end;

    -- read data arrival
    for q: port_t do
      if old_ports[q].response.valid then
        if old_ports[q].outstanding = 0 then
          error "read data with no read outstanding";
        end;
        if old_ports[q].response.data != old_ports[q].expect[0].data then
          error "read data is not the word asked for";
        end;
        if old_ports[q].expect[0].last then
          ports[q].release.valid := true;
          ports[q].release.half := old_ports[q].expect[0].half;
        end;
        for i := 0 to CREDITS - 2 do
          if i + 1 < old_ports[q].outstanding then
            ports[q].expect[i] := old_ports[q].expect[i + 1];
          else
            undefine ports[q].expect[i];
          end;
        end;
        undefine ports[q].expect[CREDITS - 1];
        ports[q].outstanding := old_ports[q].outstanding - 1;
      end;
      ports[q].response.valid := false;
      undefine ports[q].response.data;
    end;

    -- array reads
    for j: stream_t do
      if old_grants[j].valid then
        h := old_grants[j].half;
        if old_halves[h].state != FULL then
          error "read of a half that is not full";
        end;
        for k: stream_t do
          if old_writes[k][WRITE_STAGES].valid & old_writes[k][WRITE_STAGES].half = h then
            error "read meets a write of the same half";
          end;
        end;
        for e: engine_t do
          if old_grants[j].readers[e] then
            p := port_of(e, j);
            ports[p].response.valid := true;
            ports[p].response.data := old_sram[h][old_grants[j].address];
          end;
        end;
      end;
    end;

    -- bank arbitration
    for j: stream_t do
      for e: engine_t do
        heads[e] := old_ports[port_of(e, j)].queued > 0;
      end;
      grants[j].valid := false;
      undefine grants[j].half;
      undefine grants[j].address;
      undefine grants[j].readers;
      if !lane_of(taken, j) & (heads[0] | heads[1]) then
        if heads[0] & heads[1] then
          winner := priority[j];
        elsif heads[0] then
          winner := 0;
        else
          winner := 1;
        end;
        p := port_of(winner, j);
        grants[j].valid := true;
        grants[j].half := old_ports[p].queue[0].half;
        grants[j].address := old_ports[p].queue[0].address;
        for e: engine_t do
          grants[j].readers[e] := heads[e]
            & old_ports[port_of(e, j)].queue[0].half = grants[j].half
            & old_ports[port_of(e, j)].queue[0].address = grants[j].address;
        end;
        priority[j] := 1 - winner;
        for e: engine_t do
          if grants[j].readers[e] then
            p := port_of(e, j);
            for i := 0 to CREDITS - 2 do
              if i + 1 < old_ports[p].queued then
                ports[p].queue[i] := old_ports[p].queue[i + 1];
              else
                undefine ports[p].queue[i];
              end;
            end;
            undefine ports[p].queue[CREDITS - 1];
            ports[p].queued := old_ports[p].queued - 1;
          end;
        end;
      end;
    end;

    -- walkers
    for e: engine_t do
      if old_engines[e].walking then
        for j: stream_t do
          p := port_of(e, j);
          if j = KEYS then
            lane := old_ports[p].word < old_engines[e].length
                    & old_ports[p].word < old_ports[port_of(e, VALUES)].word + KEY_LEAD;
          else
            lane := old_ports[p].word < old_ports[port_of(e, KEYS)].word;
          end;
          if lane & old_ports[p].reported > 0 & old_ports[p].outstanding < CREDITS then
            last := (old_ports[p].word % PAGE) + 1 = PAGE
                    | old_ports[p].word + 1 = old_engines[e].length;
            ports[p].queue[ports[p].queued].half := old_ports[p].pages[0];
            ports[p].queue[ports[p].queued].address := old_ports[p].word % PAGE;
            ports[p].queued := ports[p].queued + 1;
            ports[p].expect[ports[p].outstanding].data
              := tag_of(old_engines[e].query, old_ports[p].word);
            ports[p].expect[ports[p].outstanding].last := last;
            ports[p].expect[ports[p].outstanding].half := old_ports[p].pages[0];
            ports[p].outstanding := ports[p].outstanding + 1;
            ports[p].word := old_ports[p].word + 1;
            if last then
              for i := 0 to SLOTS - 2 do
                if i + 1 < old_ports[p].reported then
                  ports[p].pages[i] := old_ports[p].pages[i + 1];
                else
                  undefine ports[p].pages[i];
                end;
              end;
              undefine ports[p].pages[SLOTS - 1];
              ports[p].reported := old_ports[p].reported - 1;
            end;
          end;
        end;
        if forall j: stream_t do
             ports[port_of(e, j)].word = old_engines[e].length
           end then
          engines[e].walking := false;
          undefine engines[e].query;
          undefine engines[e].length;
          for j: stream_t do
            undefine ports[port_of(e, j)].word;
          end;
        end;
      end;
    end;

    -- page reports reach the engines
    for q: port_t do
      if old_ports[q].report.valid then
        if ports[q].reported = SLOTS then
          error "page report with the page list full";
        end;
        ports[q].pages[ports[q].reported] := old_ports[q].report.half;
        ports[q].reported := ports[q].reported + 1;
      end;
    end;

    -- dispatch
    for e: engine_t do
      if old_engines[e].dispatch then
        engines[e].walking := true;
        engines[e].query := old_engines[e].dispatch_query;
        engines[e].length := old_engines[e].dispatch_length;
        for j: stream_t do
          ports[port_of(e, j)].word := 0;
        end;
        engines[e].dispatch := false;
        undefine engines[e].dispatch_query;
        undefine engines[e].dispatch_length;
      end;
    end;
    entry := STARTS;
    for i := STARTS - 1 to 0 by -1 do
      if i < old_queued then
        if !old_queue[i].dispatched then
          entry := i;
        end;
      end;
    end;
    if entry < STARTS then
      if forall e: engine_t do
           old_queue[entry].mask[e]
           -> (!old_engines[e].walking & !old_engines[e].dispatch)
         end then
        for e: engine_t do
          if old_queue[entry].mask[e] then
            engines[e].dispatch := true;
            engines[e].dispatch_query := old_queue[entry].query;
            engines[e].dispatch_length := old_queue[entry].length;
          end;
        end;
        queue[entry].dispatched := true;
      end;
    end;

    -- retire and accept starts
    while queued > 0 & queue[0].dispatched
          & (forall j: stream_t do queue[0].written[j] end) do
      shift_queue(queue, queued);
    end;
    if command > 0 then
      words := (command - 1) / 3 + 1;
      lengths[started] := words;
      queue[queued].query := started;
      queue[queued].length := words;
      for e: engine_t do
        queue[queued].mask[e] := in_mask((command - 1) % 3 + 1, e);
      end;
      queue[queued].dispatched := false;
      for j: stream_t do
        queue[queued].written[j] := false;
      end;
      queued := queued + 1;
      started := started + 1;
    end;

    -- sender beat
    if lanes > 0 then
      for j: stream_t do
        lane := lane_of(lanes, j);
        buffer[beats][j].valid := lane;
        if lane then
          buffer[beats][j].data := tag_of(old_sent[j].query, old_sent[j].word);
          if old_sent[j].word + 1 = lengths[old_sent[j].query] then
            sent[j].query := old_sent[j].query + 1;
            sent[j].word := 0;
            if sent[1 - j].query > old_sent[j].query then
              undefine lengths[old_sent[j].query];
            end;
          else
            sent[j].word := old_sent[j].word + 1;
          end;
        end;
      end;
      beats := beats + 1;
      lead := lead + (lanes % 2) - (lanes / 2);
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

invariant "a free half has no reader"
  forall h: half_t do
    halves[h].state = FREE -> !readers(h)
  end;

invariant "an open or full half has a reader"
  forall h: half_t do
    halves[h].state != FREE -> readers(h)
  end;

invariant "writes in flight go to open halves"
  forall j: stream_t do
    forall s: 1..WRITE_STAGES do
      writes[j][s].valid -> halves[writes[j][s].half].state = OPEN
    end
  end;

invariant "reported pages are full and wait for the engine"
  forall p: port_t do
    forall i: 0..SLOTS-1 do
      i < ports[p].reported
      -> (halves[ports[p].pages[i]].state = FULL
          & halves[ports[p].pages[i]].pending[p / STREAMS])
    end
  end;

invariant "reads in flight hold a full half"
  forall p: port_t do
    forall i: 0..CREDITS-1 do
      i < ports[p].outstanding
      -> (halves[ports[p].expect[i].half].state = FULL
          & halves[ports[p].expect[i].half].pending[p / STREAMS])
    end
  end;

-- deadlock

liveness "every query completes"
  done();

-- collisions that the run must reach

cover "the fill waits for a release"
  beats > 0
  & exists j: stream_t do
      buffer[0][j].valid & streams[j].count = 0
      & halves[half_of(j, streams[j].current)].state != FREE
    end;

cover "the head beat waits with one lane written"
  beats > 0 & buffer[0][KEYS].valid != buffer[0][VALUES].valid;

cover "two engines ask for different words of one bank"
  exists j: stream_t do
    ports[port_of(0, j)].queued > 0 & ports[port_of(1, j)].queued > 0
    & ports[port_of(0, j)].queue[0] != ports[port_of(1, j)].queue[0]
  end;

cover "a merged read"
  exists j: stream_t do
    grants[j].valid & grants[j].readers[0] & grants[j].readers[1]
  end;

cover "a read and a write of the two halves of one bank"
  exists j: stream_t do
    grants[j].valid & writes[j][WRITE_STAGES].valid
  end;

cover "a partial page is full"
  exists h: half_t do
    halves[h].state = FULL & isundefined(sram[h][PAGE - 1])
  end;

cover "both engines walk different queries"
  engines[0].walking & engines[1].walking
  & engines[0].query != engines[1].query;
