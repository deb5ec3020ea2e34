-- Crochet-ORU ordering protocol

const
  STREAM_COUNT: 1;
  SLOT_COUNT: 4;
  SEQUENCE_SIZE: 16;
  HISTORY: 8;
  LATENESS: 4;
  HANDLE_COUNT: 4;
  FREE_DEPTH: 2;

type
  stream_t: 0..STREAM_COUNT-1;
  slot_t: 0..SLOT_COUNT-1;
  sequence_t: 0..SEQUENCE_SIZE-1;
  age_t: 0..LATENESS-1;
  handle_t: scalarset(HANDLE_COUNT);
  place_t: enum {POOL, FLIGHT, RING, HEAD, OTHER, QUEUE, FREE};
  sync_t: enum {FRESH, RESYNC, IN_SYNC};

  -- Sequence numbers are kept relative to the talker's newest frame, which
  -- is always number 0, so a run of any length fits in a finite state.
  handle_info_t: record
    place: place_t;
    stream: stream_t;
    sequence: sequence_t;
    current: boolean;
  end;

  entry_t: record
    valid: boolean;
    handle: handle_t;
  end;

  stream_state_t: record
    enabled: boolean;
    flushing: boolean;
    sync: sync_t;
    expected: sequence_t;
    bitmap: array [slot_t] of boolean;
    stray: boolean;
    head: entry_t;
    ring: array [slot_t] of entry_t;
  end;

  talker_t: record
    run_length: 0..LATENESS;
    released: array [age_t] of boolean;
    last_released: sequence_t;
  end;

var
  handles: array [handle_t] of handle_info_t;
  streams: array [stream_t] of stream_state_t;
  talkers: array [stream_t] of talker_t;
  flight: entry_t;
  free_fifo: array [0..FREE_DEPTH-1] of handle_t;
  free_count: 0..FREE_DEPTH;

-- Sequence arithmetic

function distance(later: sequence_t; earlier: sequence_t): sequence_t;
begin
  return (later + SEQUENCE_SIZE - earlier) % SEQUENCE_SIZE;
end;

function slot_of(sequence: sequence_t): slot_t;
begin
  return sequence % SLOT_COUNT;
end;

function bitmap_empty(stream: stream_t): boolean;
begin
  return forall slot: slot_t do !streams[stream].bitmap[slot] end;
end;

function age_of(sequence: sequence_t): sequence_t;
begin
  return distance(0, sequence);
end;

-- Handle bookkeeping

procedure forget_handle(handle: handle_t; place: place_t);
begin
  handles[handle].place := place;
  undefine handles[handle].stream;
  undefine handles[handle].sequence;
  undefine handles[handle].current;
end;

procedure push_free(handle: handle_t);
begin
  assert free_count < FREE_DEPTH "free FIFO overflow";
  free_fifo[free_count] := handle;
  free_count := free_count + 1;
  forget_handle(handle, FREE);
end;

-- Talker advance

-- Renumber a stream by step so that its new frame becomes number 0, and
-- rotate its ring and bitmap with the slots.
procedure shift_stream(stream: stream_t; step: sequence_t);
var
  bitmap: array [slot_t] of boolean;
  ring: array [slot_t] of entry_t;
  released: array [age_t] of boolean;
begin
  alias state: streams[stream] do
    bitmap := state.bitmap;
    ring := state.ring;
    for slot: slot_t do
      state.bitmap[(slot + SEQUENCE_SIZE - step) % SLOT_COUNT] := bitmap[slot];
      state.ring[(slot + SEQUENCE_SIZE - step) % SLOT_COUNT] := ring[slot];
    end;
    if !isundefined(state.expected) then
      state.expected := distance(state.expected, step);
    end;
  end;

  alias talker: talkers[stream] do
    released := talker.released;
    for age: age_t do
      talker.released[age] := (age >= step) ? released[age - step] : false;
    end;
    if !isundefined(talker.last_released) then
      talker.last_released := distance(talker.last_released, step);
    end;
  end;

  for handle: handle_t do
    if !isundefined(handles[handle].stream) & handles[handle].stream = stream then
      if handles[handle].current & age_of(handles[handle].sequence) + step >= LATENESS then
        handles[handle].current := false;
      end;
      handles[handle].sequence := distance(handles[handle].sequence, step);
    end;
  end;
end;

-- Acceptance

procedure check_single_copy(handle: handle_t);
var
  stream: stream_t;
begin
  stream := handles[handle].stream;
  if handles[handle].current then
    if talkers[stream].released[age_of(handles[handle].sequence)] then
      error "copy of a released frame accepted";
    end;
    for other: handle_t do
      if other != handle
         & (handles[other].place = RING | handles[other].place = HEAD)
         & handles[other].stream = stream
         & handles[other].current
         & handles[other].sequence = handles[handle].sequence then
        error "two copies of one frame held";
      end;
    end;
  end;
end;

procedure accept_in_order(stream: stream_t; handle: handle_t);
var
  sequence: sequence_t;
begin
  alias state: streams[stream] do
    assert bitmap_empty(stream) & !state.head.valid "resync with frames held";
    sequence := handles[handle].sequence;
    check_single_copy(handle);
    state.sync := IN_SYNC;
    state.expected := sequence;
    state.bitmap[slot_of(sequence)] := true;
    state.stray := false;
    state.head.valid := true;
    state.head.handle := handle;
    handles[handle].place := HEAD;
    undefine talkers[stream].last_released;
  end;
end;

procedure accept_in_window(stream: stream_t; handle: handle_t);
var
  sequence: sequence_t;
  slot: slot_t;
begin
  alias state: streams[stream] do
    sequence := handles[handle].sequence;
    slot := slot_of(sequence);
    check_single_copy(handle);
    state.bitmap[slot] := true;
    state.stray := false;
    if sequence = state.expected then
      assert !state.head.valid "direct head load over a valid head";
      state.head.valid := true;
      state.head.handle := handle;
      handles[handle].place := HEAD;
    else
      assert !state.ring[slot].valid "ring write over a held word";
      state.ring[slot].valid := true;
      state.ring[slot].handle := handle;
      handles[handle].place := RING;
    end;
  end;
end;

-- Talkers and the network

-- A copy of a frame can arrive any number of times and in any order until
-- its talker has sent LATENESS later frames. A new frame may follow a gap,
-- and the frames in the gap arrive later or never. A restart continues
-- from any number, and copies of the old run no longer arrive.
ruleset stream: stream_t do
  ruleset handle: handle_t do

    ruleset age: age_t do
      rule "deliver copy"
        !flight.valid
        & handles[handle].place = POOL
        & age < talkers[stream].run_length
      ==>
      begin
        handles[handle].place := FLIGHT;
        handles[handle].stream := stream;
        handles[handle].sequence := distance(0, age);
        handles[handle].current := true;
        flight.valid := true;
        flight.handle := handle;
      end;
    end;

    ruleset step: sequence_t do
      rule "deliver new frame"
        !flight.valid
        & handles[handle].place = POOL
        & step > 0
      ==>
      begin
        shift_stream(stream, step);
        alias talker: talkers[stream] do
          talker.run_length := (talker.run_length + step > LATENESS) ? LATENESS : talker.run_length + step;
        end;
        handles[handle].place := FLIGHT;
        handles[handle].stream := stream;
        handles[handle].sequence := 0;
        handles[handle].current := true;
        flight.valid := true;
        flight.handle := handle;
      end;

      rule "restart talker"
        !flight.valid
        & handles[handle].place = POOL
        & talkers[stream].run_length > 0
      ==>
      begin
        shift_stream(stream, step);
        for other: handle_t do
          if !isundefined(handles[other].stream) & handles[other].stream = stream then
            handles[other].current := false;
          end;
        end;
        alias talker: talkers[stream] do
          talker.run_length := 1;
          for age: age_t do
            talker.released[age] := false;
          end;
        end;
        handles[handle].place := FLIGHT;
        handles[handle].stream := stream;
        handles[handle].sequence := 0;
        handles[handle].current := true;
        flight.valid := true;
        flight.handle := handle;
      end;
    end;

  end;
end;

-- Other streams share the ingress, the handles and both ports. Their
-- descriptors are refused or held and released in any order.
ruleset handle: handle_t do
  rule "deliver other descriptor"
    !flight.valid & handles[handle].place = POOL
  ==>
  begin
    handles[handle].place := FLIGHT;
    flight.valid := true;
    flight.handle := handle;
  end;

  rule "release other descriptor"
    handles[handle].place = OTHER
  ==>
  begin
    handles[handle].place := QUEUE;
  end;
end;

rule "hold other descriptor"
  flight.valid & isundefined(handles[flight.handle].stream)
==>
begin
  handles[flight.handle].place := OTHER;
  flight.valid := false;
  undefine flight.handle;
end;

-- Classification

rule "classify descriptor"
  flight.valid & free_count < FREE_DEPTH
==>
var
  handle: handle_t;
  stream: stream_t;
  sequence: sequence_t;
  offset: sequence_t;
begin
  handle := flight.handle;
  if isundefined(handles[handle].stream) then
    flight.valid := false;
    undefine flight.handle;
    push_free(handle);
    return;
  end;
  stream := handles[handle].stream;
  sequence := handles[handle].sequence;
  flight.valid := false;
  undefine flight.handle;

  alias state: streams[stream] do
    if !state.enabled then
      push_free(handle);
    elsif state.sync = FRESH then
      accept_in_order(stream, handle);
    else
      -- A stream in resync still refuses a late duplicate, so that a copy of
      -- a released frame is never taken as the new E.
      offset := distance(sequence, state.expected);
      if offset >= SEQUENCE_SIZE - HISTORY then
        push_free(handle);
      elsif state.sync = RESYNC then
        accept_in_order(stream, handle);
      elsif offset < SLOT_COUNT then
        if state.bitmap[slot_of(sequence)] then
          push_free(handle);
        else
          accept_in_window(stream, handle);
        end;
      else
        state.stray := true;
        push_free(handle);
      end;
    end;
  end;
end;

-- Block

ruleset stream: stream_t do

  rule "release head"
    streams[stream].enabled & streams[stream].head.valid
  ==>
  var
    handle: handle_t;
    sequence: sequence_t;
  begin
    alias state: streams[stream] do
      handle := state.head.handle;
      sequence := handles[handle].sequence;

      -- check the release at the queue manager
      assert handles[handle].place = HEAD "release of a handle the head does not own";
      assert sequence = state.expected "head does not hold the expected frame";
      if handles[handle].current then
        assert !talkers[stream].released[age_of(sequence)] "frame released twice";
        talkers[stream].released[age_of(sequence)] := true;
      end;
      if !isundefined(talkers[stream].last_released) then
        assert distance(sequence, talkers[stream].last_released) >= 1
               & distance(sequence, talkers[stream].last_released) <= SLOT_COUNT
               "release out of sequence order";
      end;
      talkers[stream].last_released := sequence;

      -- advance the stream
      forget_handle(handle, QUEUE);
      state.head.valid := false;
      undefine state.head.handle;
      state.bitmap[slot_of(state.expected)] := false;
      state.expected := (state.expected + 1) % SEQUENCE_SIZE;
    end;
  end;

  rule "refill head"
    streams[stream].sync = IN_SYNC
    & !streams[stream].head.valid
    & streams[stream].bitmap[slot_of(streams[stream].expected)]
  ==>
  var
    slot: slot_t;
    handle: handle_t;
  begin
    alias state: streams[stream] do
      slot := slot_of(state.expected);
      assert state.ring[slot].valid "refill from an empty ring word";
      handle := state.ring[slot].handle;
      assert handles[handle].sequence = state.expected "ring word holds the wrong frame";
      state.ring[slot].valid := false;
      undefine state.ring[slot].handle;
      state.head.valid := true;
      state.head.handle := handle;
      handles[handle].place := HEAD;
    end;
  end;

  rule "time out"
    streams[stream].enabled
    & streams[stream].sync = IN_SYNC
    & !streams[stream].bitmap[slot_of(streams[stream].expected)]
    & (!bitmap_empty(stream) | streams[stream].stray)
  ==>
  var
    step: sequence_t;
  begin
    alias state: streams[stream] do
      if bitmap_empty(stream) then
        state.sync := RESYNC;
      else
        -- skip to the oldest held frame
        step := 1;
        while !state.bitmap[slot_of((state.expected + step) % SEQUENCE_SIZE)] do
          step := step + 1;
        end;
        state.expected := (state.expected + step) % SEQUENCE_SIZE;
      end;
      state.stray := false;
    end;
  end;

  rule "disable and flush"
    streams[stream].enabled
  ==>
  begin
    streams[stream].enabled := false;
    streams[stream].flushing := true;
  end;

  rule "flush one handle"
    streams[stream].flushing & free_count < FREE_DEPTH
    & (streams[stream].head.valid
       | exists slot: slot_t do streams[stream].ring[slot].valid end)
  ==>
  var
    done: boolean;
  begin
    alias state: streams[stream] do
      if state.head.valid then
        push_free(state.head.handle);
        state.head.valid := false;
        undefine state.head.handle;
        state.bitmap[slot_of(state.expected)] := false;
      else
        done := false;
        for slot: slot_t do
          if !done & state.ring[slot].valid then
            push_free(state.ring[slot].handle);
            state.ring[slot].valid := false;
            undefine state.ring[slot].handle;
            state.bitmap[slot] := false;
            done := true;
          end;
        end;
      end;
    end;
  end;

  -- Keep E at the end of a flush, so that the history still applies.
  rule "finish flush"
    streams[stream].flushing
    & !streams[stream].head.valid
    & forall slot: slot_t do !streams[stream].ring[slot].valid end
  ==>
  begin
    alias state: streams[stream] do
      if state.sync = IN_SYNC then
        state.sync := RESYNC;
      end;
      state.stray := false;
      state.flushing := false;
    end;
  end;

  rule "enable stream"
    !streams[stream].enabled & !streams[stream].flushing
  ==>
  begin
    streams[stream].enabled := true;
  end;

end;

-- Buffer manager and queue manager

rule "return free handle"
  free_count > 0
==>
begin
  assert handles[free_fifo[0]].place = FREE "free port returns an unexpected handle";
  forget_handle(free_fifo[0], POOL);
  for index: 0..FREE_DEPTH-2 do
    if index + 1 < free_count then
      free_fifo[index] := free_fifo[index + 1];
    end;
  end;
  free_count := free_count - 1;
  undefine free_fifo[free_count];
end;

ruleset handle: handle_t do
  rule "transmit frame"
    handles[handle].place = QUEUE
  ==>
  begin
    forget_handle(handle, POOL);
  end;
end;

startstate
begin
  for handle: handle_t do
    handles[handle].place := POOL;
    undefine handles[handle].stream;
    undefine handles[handle].sequence;
    undefine handles[handle].current;
  end;

  for stream: stream_t do
    alias state: streams[stream] do
      state.enabled := true;
      state.flushing := false;
      state.sync := FRESH;
      undefine state.expected;
      state.stray := false;
      state.head.valid := false;
      undefine state.head.handle;
      for slot: slot_t do
        state.bitmap[slot] := false;
        state.ring[slot].valid := false;
        undefine state.ring[slot].handle;
      end;
    end;

    alias talker: talkers[stream] do
      talker.run_length := 0;
      for age: age_t do
        talker.released[age] := false;
      end;
      undefine talker.last_released;
    end;
  end;

  flight.valid := false;
  undefine flight.handle;
  for index: 0..FREE_DEPTH-1 do
    undefine free_fifo[index];
  end;
  free_count := 0;
end;

-- Ownership

function holders(handle: handle_t): 0..16;
var
  count: 0..16;
begin
  count := 0;
  if flight.valid & flight.handle = handle then
    count := count + 1;
  end;
  for stream: stream_t do
    if streams[stream].head.valid & streams[stream].head.handle = handle then
      count := count + 1;
    end;
    for slot: slot_t do
      if streams[stream].ring[slot].valid & streams[stream].ring[slot].handle = handle then
        count := count + 1;
      end;
    end;
  end;
  for index: 0..FREE_DEPTH-1 do
    if index < free_count & free_fifo[index] = handle then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "every handle has exactly one owner"
  forall handle: handle_t do
    (handles[handle].place = POOL
     | handles[handle].place = OTHER
     | handles[handle].place = QUEUE)
      ? holders(handle) = 0
      : holders(handle) = 1
  end;

invariant "bitmap matches ring and head"
  forall stream: stream_t do
    forall slot: slot_t do
      streams[stream].bitmap[slot]
        = (streams[stream].ring[slot].valid
           | (streams[stream].head.valid
              & slot = slot_of(streams[stream].expected)))
    end
  end;

invariant "ring words hold their window frame"
  forall stream: stream_t do
    forall slot: slot_t do
      streams[stream].ring[slot].valid
        -> (handles[streams[stream].ring[slot].handle].place = RING
            & handles[streams[stream].ring[slot].handle].stream = stream
            & slot_of(handles[streams[stream].ring[slot].handle].sequence) = slot
            & distance(handles[streams[stream].ring[slot].handle].sequence,
                       streams[stream].expected) < SLOT_COUNT)
    end
  end;

invariant "head holds frame E"
  forall stream: stream_t do
    streams[stream].head.valid
      -> (handles[streams[stream].head.handle].place = HEAD
          & handles[streams[stream].head.handle].stream = stream
          & handles[streams[stream].head.handle].sequence = streams[stream].expected
          & !streams[stream].ring[slot_of(streams[stream].expected)].valid)
  end;

invariant "unsynchronised stream holds nothing"
  forall stream: stream_t do
    streams[stream].sync != IN_SYNC
      -> (bitmap_empty(stream) & !streams[stream].head.valid)
  end;

liveness "all handles return"
  forall handle: handle_t do
    handles[handle].place = POOL
  end;
