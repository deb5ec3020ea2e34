-- Crochet-ORU slice pipeline

const
  STREAM_COUNT: 2;
  SLOT_COUNT: 4;
  SEQUENCE_SIZE: 16;
  HISTORY: 8;
  LATENESS: 2;
  HANDLE_COUNT: 3;
  MAX_STEP: 3;

type
  stream_t: 0..STREAM_COUNT-1;
  choice_t: 0..STREAM_COUNT;
  slot_t: 0..SLOT_COUNT-1;
  sequence_t: 0..SEQUENCE_SIZE-1;
  age_t: 0..LATENESS-1;
  step_t: 1..MAX_STEP;
  handle_t: scalarset(HANDLE_COUNT);
  place_t: enum {POOL, FLIGHT, RING, HEAD};
  sync_t: enum {FRESH, RESYNC, IN_SYNC};
  phase_t: enum {INPUT, CLOCK};

  -- Sequence numbers are kept relative to each talker's newest frame, which
  -- is always number 0, and ring addresses turn with them.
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
    sync: sync_t;
    expected: sequence_t;
    bitmap: array [slot_t] of boolean;
    stray: boolean;
    head: entry_t;
  end;

  write_t: record
    valid: boolean;
    stream: stream_t;
    slot: slot_t;
    handle: handle_t;
  end;

  read_t: record
    valid: boolean;
    stream: stream_t;
    forward: boolean;
    word: handle_t;
  end;

  grant_t: record
    valid: boolean;
    stream: stream_t;
  end;

  talker_t: record
    run_length: 0..LATENESS;
    released: array [age_t] of boolean;
  end;

var
  phase: phase_t;
  handles: array [handle_t] of handle_info_t;
  talkers: array [stream_t] of talker_t;

  -- slice input register
  ingress: entry_t;

  -- stream tables
  streams: array [stream_t] of stream_state_t;

  -- ring bank: write register on port A, two read stages on port B
  ring: array [stream_t] of array [slot_t] of handle_t;
  write: write_t;
  read_first: read_t;
  macro_out: handle_t;
  read_second: read_t;
  capture: handle_t;

  -- matcher
  request: array [stream_t] of boolean;
  grant: grant_t;

-- Sequence arithmetic

function distance(later: sequence_t; earlier: sequence_t): sequence_t;
begin
  return (later + SEQUENCE_SIZE - earlier) % SEQUENCE_SIZE;
end;

function slot_of(sequence: sequence_t): slot_t;
begin
  return sequence % SLOT_COUNT;
end;

function age_of(sequence: sequence_t): sequence_t;
begin
  return distance(0, sequence);
end;

function bitmap_empty(stream: stream_t): boolean;
begin
  return forall slot: slot_t do !streams[stream].bitmap[slot] end;
end;

function turned(slot: slot_t; step: sequence_t): slot_t;
begin
  return (slot + SEQUENCE_SIZE - step) % SLOT_COUNT;
end;

-- Handle bookkeeping

procedure forget_handle(handle: handle_t; place: place_t);
begin
  handles[handle].place := place;
  undefine handles[handle].stream;
  undefine handles[handle].sequence;
  undefine handles[handle].current;
end;

procedure take_handle(stream: stream_t; handle: handle_t; age: sequence_t);
begin
  handles[handle].place := FLIGHT;
  handles[handle].stream := stream;
  handles[handle].sequence := distance(0, age);
  handles[handle].current := true;
  ingress.valid := true;
  ingress.handle := handle;
end;

-- Talker advance

-- Renumber a stream by step so that its new frame becomes number 0, and
-- turn its bitmap, ring words and write address with the slots.
procedure shift_stream(stream: stream_t; step: sequence_t);
var
  bitmap: array [slot_t] of boolean;
  words: array [slot_t] of handle_t;
  released: array [age_t] of boolean;
begin
  alias state: streams[stream] do
    bitmap := state.bitmap;
    words := ring[stream];
    for slot: slot_t do
      state.bitmap[turned(slot, step)] := bitmap[slot];
      if isundefined(words[slot]) then
        undefine ring[stream][turned(slot, step)];
      else
        ring[stream][turned(slot, step)] := words[slot];
      end;
    end;
    if !isundefined(state.expected) then
      state.expected := distance(state.expected, step);
    end;
  end;

  if write.valid & write.stream = stream then
    write.slot := turned(write.slot, step);
  end;

  alias talker: talkers[stream] do
    released := talker.released;
    for age: age_t do
      talker.released[age] := (age >= step) ? released[age - step] : false;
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

-- Talkers

-- A copy of a frame can arrive any number of times and in any order until
-- its talker has sent LATENESS later frames. A new frame may follow a gap.
ruleset stream: stream_t do
  ruleset handle: handle_t do

    ruleset age: age_t do
      rule "deliver copy"
        phase = INPUT
        & handles[handle].place = POOL
        & age < talkers[stream].run_length
      ==>
      begin
        take_handle(stream, handle, age);
        phase := CLOCK;
      end;
    end;

    ruleset step: step_t do
      rule "deliver new frame"
        phase = INPUT
        & handles[handle].place = POOL
      ==>
      begin
        shift_stream(stream, step);
        alias talker: talkers[stream] do
          talker.run_length := (talker.run_length + step > LATENESS) ? LATENESS : talker.run_length + step;
        end;
        take_handle(stream, handle, 0);
        phase := CLOCK;
      end;
    end;

  end;
end;

rule "deliver nothing"
  phase = INPUT
==>
begin
  phase := CLOCK;
end;

-- Copy checks at acceptance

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

-- Release checks at the queue manager

procedure check_release(stream: stream_t; handle: handle_t);
var
  sequence: sequence_t;
begin
  sequence := handles[handle].sequence;
  assert handles[handle].place = HEAD "release of a handle the head does not own";
  assert handles[handle].stream = stream "release of another stream's frame";
  assert sequence = streams[stream].expected "head does not hold frame E";
  if handles[handle].current then
    assert !talkers[stream].released[age_of(sequence)] "frame released twice";
    talkers[stream].released[age_of(sequence)] := true;
  end;
end;

-- Refill and timer conditions on the registered state

function read_pending(stream: stream_t): boolean;
begin
  return (read_first.valid & read_first.stream = stream)
         | (read_second.valid & read_second.stream = stream);
end;

function refill_wanted(stream: stream_t): boolean;
begin
  return streams[stream].sync = IN_SYNC
         & !streams[stream].head.valid
         & streams[stream].bitmap[slot_of(streams[stream].expected)]
         & !read_pending(stream);
end;

function timer_running(stream: stream_t): boolean;
begin
  return streams[stream].sync = IN_SYNC
         & !streams[stream].bitmap[slot_of(streams[stream].expected)]
         & (!bitmap_empty(stream) | streams[stream].stray);
end;

-- One clock cycle. The matcher's grant, the loss timer's timeout and the
-- choice between two waiting refills are free inputs.

ruleset next_grant: choice_t do
  ruleset timeout: choice_t do
    ruleset refill_pick: stream_t do

      rule "clock"
        phase = CLOCK
        & (next_grant = STREAM_COUNT | request[next_grant])
        & (timeout = STREAM_COUNT | timer_running(timeout))
        & (refill_pick = 0 | (refill_wanted(0) & refill_wanted(1)))
      ==>
      var
        next: array [stream_t] of stream_state_t;
        next_ring: array [stream_t] of array [slot_t] of handle_t;
        next_write: write_t;
        next_read: read_t;
        next_macro_out: handle_t;
        read_issued: boolean;
        conflict: boolean;
        read_stream: stream_t;
        read_slot: slot_t;
        granted: stream_t;
        handle: handle_t;
        stream: stream_t;
        sequence: sequence_t;
        offset: sequence_t;
        step: sequence_t;
        word: handle_t;
        loaded: array [stream_t] of boolean;
        accepted: array [stream_t] of boolean;
      begin
        next := streams;
        next_ring := ring;
        undefine next_write;
        next_write.valid := false;
        undefine next_read;
        next_read.valid := false;
        undefine next_macro_out;
        read_issued := false;
        for index: stream_t do
          loaded[index] := false;
          accepted[index] := false;
        end;

        -- act on the grant register
        if grant.valid then
          granted := grant.stream;
          alias state: streams[granted] do
            assert state.head.valid "grant for an empty head";
            handle := state.head.handle;
            check_release(granted, handle);
            forget_handle(handle, POOL);
            next[granted].head.valid := false;
            undefine next[granted].head.handle;
            next[granted].bitmap[slot_of(state.expected)] := false;
            next[granted].expected := (state.expected + 1) % SEQUENCE_SIZE;

            -- read the successor when its slot is held now
            if state.bitmap[slot_of((state.expected + 1) % SEQUENCE_SIZE)] then
              read_issued := true;
              read_stream := granted;
              read_slot := slot_of((state.expected + 1) % SEQUENCE_SIZE);
            end;
          end;
        end;

        -- classify the descriptor on the live stream state
        if ingress.valid then
          handle := ingress.handle;
          stream := handles[handle].stream;
          sequence := handles[handle].sequence;
          alias state: streams[stream] do
            if state.sync = FRESH then
              offset := 0;
            else
              offset := distance(sequence, state.expected);
            end;

            -- A stream in resync still refuses a late duplicate, so that a
            -- copy of a released frame is never taken as the new E.
            if state.sync = FRESH
               | (state.sync = RESYNC & offset < SEQUENCE_SIZE - HISTORY) then
              assert bitmap_empty(stream) & !state.head.valid & !read_pending(stream)
                     "resync with frames held";
              check_single_copy(handle);
              accepted[stream] := true;
              next[stream].sync := IN_SYNC;
              next[stream].expected := sequence;
              next[stream].bitmap[slot_of(sequence)] := true;
              next[stream].stray := false;
              next[stream].head.valid := true;
              next[stream].head.handle := handle;
              loaded[stream] := true;
              handles[handle].place := HEAD;
            elsif offset >= SEQUENCE_SIZE - HISTORY then
              forget_handle(handle, POOL);
            elsif offset < SLOT_COUNT & !state.bitmap[slot_of(sequence)] then
              check_single_copy(handle);
              accepted[stream] := true;
              next[stream].bitmap[slot_of(sequence)] := true;
              next[stream].stray := false;
              if offset = 0 then
                -- load the head directly
                assert !state.head.valid "direct head load over a valid head";
                next[stream].head.valid := true;
                next[stream].head.handle := handle;
                loaded[stream] := true;
                handles[handle].place := HEAD;
              else
                -- write the ring one cycle later
                next_write.valid := true;
                next_write.stream := stream;
                next_write.slot := slot_of(sequence);
                next_write.handle := handle;
                handles[handle].place := RING;
              end;
            elsif offset < SLOT_COUNT then
              forget_handle(handle, POOL);
            else
              next[stream].stray := true;
              forget_handle(handle, POOL);
            end;
          end;
        end;

        -- Hold a timeout back while the stream accepts a descriptor, because
        -- the skip and the acceptance would both move E in one cycle.
        if timeout != STREAM_COUNT & !accepted[timeout] then
          alias state: streams[timeout] do
            if bitmap_empty(timeout) then
              next[timeout].sync := RESYNC;
            else
              step := 1;
              while !state.bitmap[slot_of((state.expected + step) % SEQUENCE_SIZE)] do
                step := step + 1;
              end;
              next[timeout].expected := (state.expected + step) % SEQUENCE_SIZE;
            end;
            next[timeout].stray := false;
          end;
        end;

        -- issue a refill read when port B is free
        if !read_issued then
          for index: stream_t do
            if !read_issued & refill_wanted(index)
               & (index = refill_pick | !refill_wanted(refill_pick)) then
              read_issued := true;
              read_stream := index;
              read_slot := slot_of(streams[index].expected);
            end;
          end;
        end;

        -- sample the read address
        if read_issued then
          next_read.valid := true;
          next_read.stream := read_stream;
          conflict := write.valid & write.stream = read_stream & write.slot = read_slot;
          if !conflict & !isundefined(ring[read_stream][read_slot]) then
            next_macro_out := ring[read_stream][read_slot];
          end;

          -- A read and a write of one word at the same edge leave the macro
          -- output undefined, so the word is forwarded from the write register.
          next_read.forward := conflict;
          if conflict then
            next_read.word := write.handle;
          end;
        end;

        -- write port A
        if write.valid then
          next_ring[write.stream][write.slot] := write.handle;
        end;

        -- load the head from the capture register or the forwarded word
        if read_second.valid then
          stream := read_second.stream;
          alias state: streams[stream] do
            if read_second.forward then
              word := read_second.word;
            else
              if isundefined(capture) then
                error "head loads a word that the ring does not hold";
              end;
              word := capture;
            end;
            assert !state.head.valid & !loaded[stream] "head loaded twice";
            assert handles[word].place = RING & handles[word].stream = stream
                   & handles[word].sequence = state.expected
                   "ring word fails the valid and epoch check";
            next[stream].head.valid := true;
            next[stream].head.handle := word;
            handles[word].place := HEAD;
            undefine next_ring[stream][slot_of(state.expected)];
          end;
        end;

        -- register requests, masking a stream granted now or in the last cycle
        for index: stream_t do
          request[index] := streams[index].head.valid
                            & next_grant != index
                            & !(grant.valid & grant.stream = index);
        end;
        if next_grant = STREAM_COUNT then
          undefine grant;
          grant.valid := false;
        else
          grant.valid := true;
          grant.stream := next_grant;
        end;

        -- check that E only moves forward between resynchronizations
        for index: stream_t do
          if streams[index].sync = IN_SYNC & next[index].sync = IN_SYNC then
            assert distance(next[index].expected, streams[index].expected) < SLOT_COUNT
                   "expected number moves backwards";
          end;
        end;

        -- clock the registers
        streams := next;
        ring := next_ring;
        if read_first.valid & !isundefined(macro_out) then
          capture := macro_out;
        else
          undefine capture;
        end;
        if isundefined(next_macro_out) then
          undefine macro_out;
        else
          macro_out := next_macro_out;
        end;
        read_second := read_first;
        read_first := next_read;
        write := next_write;
        undefine ingress;
        ingress.valid := false;
        phase := INPUT;
      end;

    end;
  end;
end;

startstate
begin
  phase := INPUT;
  for handle: handle_t do
    forget_handle(handle, POOL);
  end;

  for stream: stream_t do
    alias talker: talkers[stream] do
      talker.run_length := 0;
      for age: age_t do
        talker.released[age] := false;
      end;
    end;

    alias state: streams[stream] do
      state.sync := FRESH;
      undefine state.expected;
      for slot: slot_t do
        state.bitmap[slot] := false;
      end;
      state.stray := false;
      undefine state.head;
      state.head.valid := false;
    end;

    undefine ring[stream];
    request[stream] := false;
  end;

  undefine ingress;
  ingress.valid := false;
  undefine write;
  write.valid := false;
  undefine read_first;
  read_first.valid := false;
  undefine macro_out;
  undefine read_second;
  read_second.valid := false;
  undefine capture;
  undefine grant;
  grant.valid := false;
end;

-- Ownership

-- The ring word of a held slot that the head does not cover, taken from the
-- write register while its write is still pending.
function ring_word(stream: stream_t; slot: slot_t): handle_t;
begin
  if write.valid & write.stream = stream & write.slot = slot then
    return write.handle;
  end;
  return ring[stream][slot];
end;

function ring_word_defined(stream: stream_t; slot: slot_t): boolean;
begin
  if write.valid & write.stream = stream & write.slot = slot then
    return true;
  end;
  return !isundefined(ring[stream][slot]);
end;

function ring_covers(stream: stream_t; slot: slot_t): boolean;
begin
  return streams[stream].bitmap[slot]
         & !(streams[stream].head.valid & slot = slot_of(streams[stream].expected));
end;

function holders(handle: handle_t): 0..16;
var
  count: 0..16;
begin
  count := 0;
  if ingress.valid & ingress.handle = handle then
    count := count + 1;
  end;
  for stream: stream_t do
    if streams[stream].head.valid & streams[stream].head.handle = handle then
      count := count + 1;
    end;
    for slot: slot_t do
      if ring_covers(stream, slot) & ring_word_defined(stream, slot) then
        if ring_word(stream, slot) = handle then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

invariant "every handle has exactly one owner"
  forall handle: handle_t do
    handles[handle].place = POOL ? holders(handle) = 0 : holders(handle) = 1
  end;

invariant "bitmap matches the ring"
  forall stream: stream_t do
    forall slot: slot_t do
      ring_covers(stream, slot)
        -> (ring_word_defined(stream, slot)
            & handles[ring_word(stream, slot)].place = RING
            & handles[ring_word(stream, slot)].stream = stream
            & slot_of(handles[ring_word(stream, slot)].sequence) = slot
            & distance(handles[ring_word(stream, slot)].sequence,
                       streams[stream].expected) < SLOT_COUNT)
    end
  end;

invariant "ring holds no word outside the bitmap"
  forall stream: stream_t do
    forall slot: slot_t do
      !isundefined(ring[stream][slot])
        -> (ring_covers(stream, slot)
            & !(write.valid & write.stream = stream & write.slot = slot))
    end
  end;

invariant "head holds frame E"
  forall stream: stream_t do
    streams[stream].head.valid
      -> (handles[streams[stream].head.handle].place = HEAD
          & handles[streams[stream].head.handle].stream = stream
          & handles[streams[stream].head.handle].sequence = streams[stream].expected)
  end;

invariant "a stream has one read in flight"
  !(read_first.valid & read_second.valid & read_first.stream = read_second.stream);

invariant "unsynchronised stream holds nothing"
  forall stream: stream_t do
    streams[stream].sync != IN_SYNC
      -> (bitmap_empty(stream) & !streams[stream].head.valid)
  end;

liveness "all handles return"
  forall handle: handle_t do
    handles[handle].place = POOL
  end;
