-- SIZES
const
  LANES: 1;
  BUCKETS: 1;
  SLOTS: 2 * LANES;
  INQ_DEPTH: 1;
  MATCH_ENTRIES: 3;
  EXPECT_DEPTH: 8;

-- TYPES
-- Every tuple carries the same key into the same bucket, where requests collide. The key, band and time
-- compares are left to the datapath, so a valid slot of the bucket always matches.
type
  stream_t: scalarset(2);
  bucket_t: scalarset(BUCKETS);
  slot_t: 0..SLOTS-1;
  lane_t: 0..LANES-1;
  row_t: 0..1;
  count_t: 0..SLOTS;
  kind_t: enum { TUPLE, TICK };
  entry_state_t: enum { RESERVED, HOLD };

  message_t: record
    kind: kind_t;
    stream: stream_t;
    bucket: bucket_t;
    expect: array [slot_t] of boolean;          -- reference match per slot of the opposite window
    expect_version: array [slot_t] of boolean;
    insert_slot: slot_t;
    version: boolean;                           -- payload written by the insert
  end;

  read_t: record
    stream: stream_t;                           -- window read, opposite to the probing tuple
    bucket: bucket_t;
    row: row_t;
    probe_slot: slot_t;                         -- the probing tuple, named by its own insert
    probe_version: boolean;
    expect: array [lane_t] of boolean;
    expect_version: array [lane_t] of boolean;
    expect_count: count_t;
    valid: array [lane_t] of boolean;           -- sampled with the read
    data: array [lane_t] of boolean;
  end;

  write_t: record
    stream: stream_t;
    bucket: bucket_t;
    slot: slot_t;
    version: boolean;
  end;

  match_entry_t: record
    state: entry_state_t;
    stream: stream_t;
    bucket: bucket_t;
    row: row_t;
    probe_slot: slot_t;
    probe_version: boolean;
    match: array [lane_t] of boolean;
    data: array [lane_t] of boolean;
  end;

  -- A result names both tuples of the pair by window, bucket, slot and the version written there.
  result_t: record
    stream: stream_t;                           -- probing stream
    bucket: bucket_t;
    probe_slot: slot_t;
    probe_version: boolean;
    slot: slot_t;
    version: boolean;
  end;

var
  -- WINDOW TABLES
  sram: array [stream_t] of array [bucket_t] of array [slot_t] of boolean;
  valid: array [stream_t] of array [bucket_t] of array [slot_t] of boolean;
  age: array [stream_t] of array [bucket_t] of array [slot_t] of boolean;
  pointer: array [stream_t] of array [bucket_t] of slot_t;

  -- PIPELINE
  input_queue: array [0..INQ_DEPTH-1] of message_t;
  input_count: 0..INQ_DEPTH;
  current: message_t;                           -- tuple between its two row reads
  lane_read: read_t;                            -- lane command registers
  lane_write: write_t;
  compare_stage: read_t;                        -- SRAM output and row registers
  first_row_count: count_t;
  match_buffer: array [0..MATCH_ENTRIES-1] of match_entry_t;
  match_count: 0..MATCH_ENTRIES;

  -- REFERENCE
  ref_alive: array [stream_t] of array [bucket_t] of array [slot_t] of boolean;
  ref_ticks: array [stream_t] of array [bucket_t] of array [slot_t] of 0..1;
  ref_version: array [stream_t] of array [bucket_t] of array [slot_t] of boolean;
  ref_pointer: array [stream_t] of array [bucket_t] of slot_t;
  expected: array [0..EXPECT_DEPTH-1] of result_t;
  expected_count: 0..EXPECT_DEPTH;

-- HELPERS
function other(s: stream_t): stream_t;
var o: stream_t;
begin
  for t: stream_t do
    if t != s then
      o := t;
    end;
  end;
  return o;
end;

function pipeline_empty(): boolean;
begin
  return input_count = 0
    & isundefined(current.kind)
    & isundefined(lane_read.row)
    & isundefined(lane_write.slot)
    & isundefined(compare_stage.row)
    & match_count = 0;
end;

function holds_tuple(): boolean;
begin
  for i := 0 to INQ_DEPTH - 1 do
    if i < input_count & input_queue[i].kind = TUPLE then
      return true;
    end;
  end;
  return !isundefined(current.kind)
    | !isundefined(lane_read.row)
    | !isundefined(lane_write.slot)
    | !isundefined(compare_stage.row)
    | match_count > 0;
end;

procedure drop_slot(s: stream_t; b: bucket_t; j: slot_t);
begin
  valid[s][b][j] := false;
  undefine sram[s][b][j];
end;

-- REFERENCE MODEL
-- The reference applies each message whole, in dispatch order, as it enters the partition: the probe
-- sees every earlier insert, then the insert lands at the bucket's oldest slot.
procedure reference_tuple(var message: message_t);
var o: stream_t;
    j: slot_t;
begin
  o := other(message.stream);
  j := ref_pointer[message.stream][message.bucket];
  message.insert_slot := j;
  if ref_alive[message.stream][message.bucket][j] then
    message.version := !ref_version[message.stream][message.bucket][j];
  else
    message.version := false;
  end;

  for k: slot_t do
    message.expect[k] := ref_alive[o][message.bucket][k];
    undefine message.expect_version[k];
    if ref_alive[o][message.bucket][k] then
      message.expect_version[k] := ref_version[o][message.bucket][k];
      assert expected_count < EXPECT_DEPTH "expected-result list too short";
      expected[expected_count].stream := message.stream;
      expected[expected_count].bucket := message.bucket;
      expected[expected_count].probe_slot := j;
      expected[expected_count].probe_version := message.version;
      expected[expected_count].slot := k;
      expected[expected_count].version := ref_version[o][message.bucket][k];
      expected_count := expected_count + 1;
    end;
  end;

  ref_alive[message.stream][message.bucket][j] := true;
  ref_ticks[message.stream][message.bucket][j] := 0;
  ref_version[message.stream][message.bucket][j] := message.version;
  ref_pointer[message.stream][message.bucket] := (j + 1) % SLOTS;
end;

procedure reference_tick();
begin
  for s: stream_t do
    for b: bucket_t do
      for j: slot_t do
        if ref_alive[s][b][j] then
          if ref_ticks[s][b][j] = 1 then
            ref_alive[s][b][j] := false;
            undefine ref_ticks[s][b][j];
            undefine ref_version[s][b][j];
          else
            ref_ticks[s][b][j] := 1;
          end;
        end;
      end;
    end;
  end;
end;

-- ROW READ
-- The valid bits travel with the read, so a tick or insert issued behind it cannot change what the
-- compare sees.
procedure issue_read(message: message_t; row: row_t);
var read: read_t;
    slot: slot_t;
begin
  undefine read;
  read.stream := other(message.stream);
  read.bucket := message.bucket;
  read.row := row;
  read.probe_slot := message.insert_slot;
  read.probe_version := message.version;
  read.expect_count := 0;
  for j: slot_t do
    if message.expect[j] then
      read.expect_count := read.expect_count + 1;
    end;
  end;
  for k: lane_t do
    slot := row * LANES + k;
    read.expect[k] := message.expect[slot];
    if message.expect[slot] then
      read.expect_version[k] := message.expect_version[slot];
    end;
    read.valid[k] := valid[read.stream][read.bucket][slot];
  end;
  lane_read := read;

  undefine match_buffer[match_count];
  match_buffer[match_count].state := RESERVED;
  match_buffer[match_count].stream := message.stream;
  match_buffer[match_count].bucket := message.bucket;
  match_buffer[match_count].row := row;
  match_buffer[match_count].probe_slot := message.insert_slot;
  match_buffer[match_count].probe_version := message.version;
  match_count := match_count + 1;
end;

procedure remove_entry(target: 0..MATCH_ENTRIES-1);
begin
  for i := 0 to MATCH_ENTRIES - 1 do
    if i >= target & i + 1 < match_count then
      match_buffer[i] := match_buffer[i + 1];
    end;
  end;
  match_count := match_count - 1;
  undefine match_buffer[match_count];
end;

-- ONE CLOCK CYCLE
-- Stages are updated from the output back to the input so that each reads the registers of the cycle
-- before. Reads and the match-buffer reservation use the free entry count at the start of the cycle.
procedure clock(has_input: boolean; input: message_t; ready: boolean);
var free_entries: 0..MATCH_ENTRIES;
    found: boolean;
    matches: count_t;
    head: message_t;
    result: result_t;
    slot: slot_t;
    target: 0..MATCH_ENTRIES;
begin
  free_entries := MATCH_ENTRIES - match_count;

  -- MATCH SELECT
  if ready & match_count > 0 & match_buffer[0].state = HOLD then
    found := false;
    for k: lane_t do
      if !found & match_buffer[0].match[k] then
        found := true;
        result.stream := match_buffer[0].stream;
        result.bucket := match_buffer[0].bucket;
        result.probe_slot := match_buffer[0].probe_slot;
        result.probe_version := match_buffer[0].probe_version;
        result.slot := match_buffer[0].row * LANES + k;
        result.version := match_buffer[0].data[k];
        match_buffer[0].match[k] := false;
      end;
    end;
    assert found "match-buffer entry held without a match";

    assert expected_count > 0 "result that no tuple expects";
    assert result = expected[0] "result lost, repeated, reordered or paired with the wrong tuple";
    for i := 0 to EXPECT_DEPTH - 1 do
      if i + 1 < expected_count then
        expected[i] := expected[i + 1];
      end;
    end;
    expected_count := expected_count - 1;
    undefine expected[expected_count];

    if forall k: lane_t do !match_buffer[0].match[k] end then
      remove_entry(0);
    end;
  end;

  -- COMPARE
  if !isundefined(compare_stage.row) then
    target := MATCH_ENTRIES;
    for i := MATCH_ENTRIES - 1 to 0 by -1 do
      if i < match_count & match_buffer[i].state = RESERVED then
        target := i;
      end;
    end;
    assert target < MATCH_ENTRIES "row compared without a reserved entry";

    matches := 0;
    for k: lane_t do
      assert compare_stage.valid[k] = compare_stage.expect[k] "probe result differs from the window";
      if compare_stage.valid[k] then
        assert compare_stage.data[k] = compare_stage.expect_version[k] "probe read an overwritten slot";
        matches := matches + 1;
        match_buffer[target].data[k] := compare_stage.data[k];
      end;
      match_buffer[target].match[k] := compare_stage.valid[k];
    end;

    if matches > 0 then
      match_buffer[target].state := HOLD;
    else
      remove_entry(target);
    end;

    if compare_stage.row = 0 then
      first_row_count := matches;
    else
      assert first_row_count + matches = compare_stage.expect_count "completion record with a wrong count";
      undefine first_row_count;
    end;
    undefine compare_stage;
  end;

  -- SRAM ACCESS
  if !isundefined(lane_write.slot) then
    assert isundefined(lane_read.row) | lane_read.stream != lane_write.stream
      "read and write on one single-port SRAM in one cycle";
    sram[lane_write.stream][lane_write.bucket][lane_write.slot] := lane_write.version;
    undefine lane_write;
  end;

  if !isundefined(lane_read.row) then
    compare_stage := lane_read;
    for k: lane_t do
      slot := lane_read.row * LANES + k;
      if lane_read.valid[k] then
        compare_stage.data[k] := sram[lane_read.stream][lane_read.bucket][slot];
      end;
    end;
    undefine lane_read;
  end;

  -- WINDOW CONTROL
  -- The second row read and the insert leave together, so a stall on the read holds the insert too.
  if !isundefined(current.kind) then
    if free_entries > 0 then
      issue_read(current, 1);
      slot := pointer[current.stream][current.bucket];
      assert slot = current.insert_slot "replacement pointer differs from the oldest slot";
      lane_write.stream := current.stream;
      lane_write.bucket := current.bucket;
      lane_write.slot := slot;
      lane_write.version := current.version;
      valid[current.stream][current.bucket][slot] := true;
      age[current.stream][current.bucket][slot] := false;
      pointer[current.stream][current.bucket] := (slot + 1) % SLOTS;
      undefine current;
    end;
  elsif input_count > 0 then
    head := input_queue[0];
    if head.kind = TICK then
      for s: stream_t do
        for b: bucket_t do
          for j: slot_t do
            if age[s][b][j] & valid[s][b][j] then
              drop_slot(s, b, j);
            end;
            age[s][b][j] := true;
          end;
        end;
      end;
    elsif free_entries > 0 then
      issue_read(head, 0);
      current := head;
    end;

    if head.kind = TICK | !isundefined(current.kind) then
      for i := 0 to INQ_DEPTH - 1 do
        if i + 1 < input_count then
          input_queue[i] := input_queue[i + 1];
        end;
      end;
      input_count := input_count - 1;
      undefine input_queue[input_count];
    end;
  end;

  -- INPUT REGISTER
  if has_input then
    assert input_count < INQ_DEPTH "input queue overflow";
    input_queue[input_count] := input;
    input_count := input_count + 1;
  end;
end;

-- INPUTS
-- A message is sent only while the input queue has room, which is what the dispatch credits ensure.
ruleset ready: boolean do
  rule "cycle without input"
    true
  ==>
  var none: message_t;
  begin
    undefine none;
    clock(false, none, ready);
  end;

  rule "cycle with a tick"
    input_count < INQ_DEPTH
  ==>
  var message: message_t;
  begin
    undefine message;
    message.kind := TICK;
    reference_tick();
    clock(true, message, ready);
  end;
end;

ruleset ready: boolean; s: stream_t; b: bucket_t do
  rule "cycle with a tuple"
    input_count < INQ_DEPTH
  ==>
  var message: message_t;
  begin
    undefine message;
    message.kind := TUPLE;
    message.stream := s;
    message.bucket := b;
    reference_tuple(message);
    clock(true, message, ready);
  end;
end;

-- The top sends the clear only while the partition holds no tuple. A tick may still wait in the input
-- queue, since ticks have no order-log entry, and then it lands after the clear.
rule "clear"
  !holds_tuple()
==>
begin
  for s: stream_t do
    for b: bucket_t do
      for j: slot_t do
        drop_slot(s, b, j);
        ref_alive[s][b][j] := false;
        undefine ref_ticks[s][b][j];
        undefine ref_version[s][b][j];
      end;
    end;
  end;
end;

-- RESET
startstate "reset"
begin
  undefine sram;
  undefine input_queue;
  undefine current;
  undefine lane_read;
  undefine lane_write;
  undefine compare_stage;
  undefine first_row_count;
  undefine match_buffer;
  undefine ref_ticks;
  undefine ref_version;
  undefine expected;
  input_count := 0;
  match_count := 0;
  expected_count := 0;
  for s: stream_t do
    for b: bucket_t do
      pointer[s][b] := 0;
      ref_pointer[s][b] := 0;
      for j: slot_t do
        valid[s][b][j] := false;
        age[s][b][j] := false;
        ref_alive[s][b][j] := false;
      end;
    end;
  end;
end;

-- WINDOW AGREES WITH THE REFERENCE
invariant "idle window matches the reference"
  pipeline_empty() ->
    forall s: stream_t do forall b: bucket_t do
      pointer[s][b] = ref_pointer[s][b]
      & forall j: slot_t do
          valid[s][b][j] = ref_alive[s][b][j]
          & (valid[s][b][j] -> (sram[s][b][j] = ref_version[s][b][j]
                                & age[s][b][j] = (ref_ticks[s][b][j] = 1)))
        end
    end end;

-- PROGRESS
liveness "the partition drains"
  pipeline_empty();
