-- SIZES
const
  PARTS: 2;
  MAX_COUNT: 2;
  LOG_DEPTH: 4;
  RETIRE_WIDTH: 4;
  INQ_DEPTH: 1;        -- partition input queue, also the dispatch credits
  DONE_FIFO_DEPTH: 2;  -- top completion FIFO per partition
  RES_FIFO_DEPTH: 1;   -- top result FIFO per partition
  PART_DONE_DEPTH: 1;  -- partition completion FIFO
  PART_RES_DEPTH: 1;   -- partition result queue
  IN_FLIGHT: LOG_DEPTH + 1;

-- TYPES
-- A tuple is named by its distance from the oldest tuple whose results have not all left. Every tag
-- moves down when that tuple finishes, so the same traffic in flight is one state whatever its history.
type
  part_t: scalarset(PARTS);
  tag_t: 0..IN_FLIGHT-1;
  tag_count_t: 0..IN_FLIGHT;
  count_t: 0..MAX_COUNT;
  index_t: 0..MAX_COUNT-1;
  done_t: record
    tag: tag_t;
    count: count_t;
  end;

  result_t: record
    tag: tag_t;
    index: index_t;
  end;

  tag_fifo_t: record
    entry: array [0..INQ_DEPTH-1] of tag_t;
    count: 0..INQ_DEPTH;
  end;

  done_fifo_t: record
    entry: array [0..DONE_FIFO_DEPTH-1] of done_t;
    count: 0..DONE_FIFO_DEPTH;
  end;

  result_fifo_t: record
    entry: array [0..RES_FIFO_DEPTH-1] of result_t;
    count: 0..RES_FIFO_DEPTH;
  end;

var
  -- TOP
  next_tag: tag_count_t;
  dispatch_credit: array [part_t] of 0..INQ_DEPTH;
  done_fifo: array [part_t] of done_fifo_t;
  result_fifo: array [part_t] of result_fifo_t;
  done_credit_owed: array [part_t] of 0..DONE_FIFO_DEPTH;
  result_credit_owed: array [part_t] of 0..RES_FIFO_DEPTH;
  forwarding: boolean;
  forward_left: count_t;

  -- PARTITIONS
  input_queue: array [part_t] of tag_fifo_t;
  dispatch_credit_owed: array [part_t] of 0..INQ_DEPTH;
  probe: array [part_t] of tag_t;
  select: array [part_t] of result_t;
  part_done: array [part_t] of done_fifo_t;
  part_result: array [part_t] of result_fifo_t;
  done_credit: array [part_t] of 0..DONE_FIFO_DEPTH;
  result_credit: array [part_t] of 0..RES_FIFO_DEPTH;

  -- SCOREBOARD
  part_of: array [tag_t] of part_t;
  count_of: array [tag_t] of count_t;
  done_seen: array [tag_t] of boolean;

-- FIFO HELPERS
procedure push_tag(var fifo: tag_fifo_t; tag: tag_t);
begin
  fifo.entry[fifo.count] := tag;
  fifo.count := fifo.count + 1;
end;

procedure pop_tag(var fifo: tag_fifo_t);
begin
  for i := 0 to INQ_DEPTH - 1 do
    if i + 1 < fifo.count then
      fifo.entry[i] := fifo.entry[i + 1];
    end;
  end;
  fifo.count := fifo.count - 1;
  undefine fifo.entry[fifo.count];
end;

procedure push_done(var fifo: done_fifo_t; done: done_t);
begin
  fifo.entry[fifo.count] := done;
  fifo.count := fifo.count + 1;
end;

procedure pop_done(var fifo: done_fifo_t);
begin
  for i := 0 to DONE_FIFO_DEPTH - 1 do
    if i + 1 < fifo.count then
      fifo.entry[i] := fifo.entry[i + 1];
    end;
  end;
  fifo.count := fifo.count - 1;
  undefine fifo.entry[fifo.count];
end;

procedure push_result(var fifo: result_fifo_t; result: result_t);
begin
  fifo.entry[fifo.count] := result;
  fifo.count := fifo.count + 1;
end;

procedure pop_result(var fifo: result_fifo_t);
begin
  for i := 0 to RES_FIFO_DEPTH - 1 do
    if i + 1 < fifo.count then
      fifo.entry[i] := fifo.entry[i + 1];
    end;
  end;
  fifo.count := fifo.count - 1;
  undefine fifo.entry[fifo.count];
end;

-- TAG RENUMBERING
procedure finish_oldest(finished: tag_count_t);
begin
  if finished > 0 then
    for p: part_t do
      for i := 0 to INQ_DEPTH - 1 do
        if i < input_queue[p].count then
          input_queue[p].entry[i] := input_queue[p].entry[i] - finished;
        end;
      end;
      if !isundefined(probe[p]) then
        probe[p] := probe[p] - finished;
      end;
      if !isundefined(select[p].tag) then
        select[p].tag := select[p].tag - finished;
      end;
      for i := 0 to DONE_FIFO_DEPTH - 1 do
        if i < part_done[p].count then
          part_done[p].entry[i].tag := part_done[p].entry[i].tag - finished;
        end;
        if i < done_fifo[p].count then
          done_fifo[p].entry[i].tag := done_fifo[p].entry[i].tag - finished;
        end;
      end;
      for i := 0 to RES_FIFO_DEPTH - 1 do
        if i < part_result[p].count then
          part_result[p].entry[i].tag := part_result[p].entry[i].tag - finished;
        end;
        if i < result_fifo[p].count then
          result_fifo[p].entry[i].tag := result_fifo[p].entry[i].tag - finished;
        end;
      end;
    end;

    for t := 0 to IN_FLIGHT - 1 do
      if t + finished < next_tag then
        part_of[t] := part_of[t + finished];
        done_seen[t] := done_seen[t + finished];
        if isundefined(count_of[t + finished]) then
          undefine count_of[t];
        else
          count_of[t] := count_of[t + finished];
        end;
      else
        undefine part_of[t];
        undefine count_of[t];
        undefine done_seen[t];
      end;
    end;
    next_tag := next_tag - finished;
  end;
end;

-- DISPATCH
ruleset p: part_t do
  rule "dispatch tuple"
    next_tag - (forwarding ? 1 : 0) < LOG_DEPTH
    & dispatch_credit[p] > 0
  ==>
  begin
    part_of[next_tag] := p;
    done_seen[next_tag] := false;

    assert input_queue[p].count < INQ_DEPTH "input queue overflow";
    push_tag(input_queue[p], next_tag);
    dispatch_credit[p] := dispatch_credit[p] - 1;
    next_tag := next_tag + 1;
  end;
end;

ruleset p: part_t do
  rule "dispatch credit returns"
    dispatch_credit_owed[p] > 0
  ==>
  begin
    assert dispatch_credit[p] < INQ_DEPTH "dispatch credit above queue depth";
    dispatch_credit[p] := dispatch_credit[p] + 1;
    dispatch_credit_owed[p] := dispatch_credit_owed[p] - 1;
  end;
end;

-- PARTITION
-- A probe starts only when the partition completion FIFO has room for its record. Without this stall the
-- record of a zero-count tuple overflows that FIFO while the top holds back done credits.
ruleset p: part_t do
  rule "take from input queue"
    input_queue[p].count > 0
    & isundefined(probe[p])
    & part_done[p].count < PART_DONE_DEPTH
  ==>
  begin
    probe[p] := input_queue[p].entry[0];
    pop_tag(input_queue[p]);
    dispatch_credit_owed[p] := dispatch_credit_owed[p] + 1;
  end;
end;

ruleset p: part_t; c: count_t do
  rule "compare"
    !isundefined(probe[p])
    & (c = 0 | isundefined(select[p].tag))
  ==>
  var done: done_t;
  begin
    assert part_done[p].count < PART_DONE_DEPTH "partition completion FIFO overflow";
    count_of[probe[p]] := c;
    done.tag := probe[p];
    done.count := c;
    push_done(part_done[p], done);
    if c > 0 then
      select[p].tag := probe[p];
      select[p].index := 0;
    end;
    undefine probe[p];
  end;
end;

ruleset p: part_t do
  rule "select result"
    !isundefined(select[p].tag)
    & part_result[p].count < PART_RES_DEPTH
  ==>
  begin
    push_result(part_result[p], select[p]);
    if select[p].index + 1 = count_of[select[p].tag] then
      undefine select[p];
    else
      select[p].index := select[p].index + 1;
    end;
  end;

  rule "send done"
    part_done[p].count > 0
    & done_credit[p] > 0
  ==>
  var done: done_t;
  begin
    done := part_done[p].entry[0];
    pop_done(part_done[p]);
    done_credit[p] := done_credit[p] - 1;

    assert done_fifo[p].count < DONE_FIFO_DEPTH "completion FIFO overflow";
    assert done.tag < next_tag & part_of[done.tag] = p "completion record with no order-log entry";
    assert !done_seen[done.tag] "second completion record";
    for t := 0 to IN_FLIGHT - 1 do
      if t < done.tag then
        assert part_of[t] != p | done_seen[t] "completion record out of order";
      end;
    end;
    assert done.count = count_of[done.tag] "completion record with a wrong count";
    done_seen[done.tag] := true;
    push_done(done_fifo[p], done);
  end;

  -- A result waits until the completion record of its tuple has left. Both wait on separate credits, so
  -- without this gate a result passes its record whenever the top holds back done credits.
  rule "send result"
    part_result[p].count > 0
    & result_credit[p] > 0
    & (part_done[p].count = 0 | part_done[p].entry[0].tag > part_result[p].entry[0].tag)
  ==>
  var result: result_t;
  begin
    result := part_result[p].entry[0];
    pop_result(part_result[p]);
    result_credit[p] := result_credit[p] - 1;

    assert result_fifo[p].count < RES_FIFO_DEPTH "result FIFO overflow";
    assert done_seen[result.tag] "result ahead of its completion record";
    push_result(result_fifo[p], result);
  end;
end;

-- TOP CREDITS
ruleset p: part_t do
  rule "done credit returns"
    done_credit_owed[p] > 0
  ==>
  begin
    assert done_credit[p] < DONE_FIFO_DEPTH "done credit above FIFO depth";
    done_credit[p] := done_credit[p] + 1;
    done_credit_owed[p] := done_credit_owed[p] - 1;
  end;

  rule "result credit returns"
    result_credit_owed[p] > 0
  ==>
  begin
    assert result_credit[p] < RES_FIFO_DEPTH "result credit above FIFO depth";
    result_credit[p] := result_credit[p] + 1;
    result_credit_owed[p] := result_credit_owed[p] - 1;
  end;
end;

-- EGRESS MERGE
-- A retire may take several records of one partition in a cycle, so the completion FIFO is read at the
-- depth of each partition's earlier entries in the batch, not only at its head. The freed entries are
-- owed back as credits, one pulse a cycle.
rule "retire"
  !forwarding
  & next_tag > 0
  & done_fifo[part_of[0]].count > 0
==>
var taken: array [part_t] of 0..RETIRE_WIDTH;
    examined: 0..RETIRE_WIDTH;
    zero_count: 0..RETIRE_WIDTH;
    stop: boolean;
    q: part_t;
    done: done_t;
begin
  for r: part_t do
    taken[r] := 0;
  end;
  examined := 0;
  zero_count := 0;
  stop := false;

  while !stop & examined < RETIRE_WIDTH & examined < next_tag do
    q := part_of[examined];
    if taken[q] < done_fifo[q].count then
      done := done_fifo[q].entry[taken[q]];
      assert done.tag = examined "completion record does not match the order log";
      taken[q] := taken[q] + 1;
      if done.count > 0 then
        forwarding := true;
        forward_left := done.count;
        stop := true;
      else
        zero_count := zero_count + 1;
      end;
    else
      stop := true;
    end;
    examined := examined + 1;
  end;

  for r: part_t do
    done_credit_owed[r] := done_credit_owed[r] + taken[r];
    while taken[r] > 0 do
      pop_done(done_fifo[r]);
      taken[r] := taken[r] - 1;
    end;
  end;
  finish_oldest(zero_count);
end;

ruleset p: part_t do
  rule "forward result"
    forwarding
    & part_of[0] = p
    & result_fifo[p].count > 0
  ==>
  var result: result_t;
  begin
    result := result_fifo[p].entry[0];
    assert result.tag = 0 "result of another tuple or out of sequence order";
    assert result.index = count_of[0] - forward_left "result lost, repeated or reordered";
    pop_result(result_fifo[p]);
    result_credit_owed[p] := result_credit_owed[p] + 1;

    forward_left := forward_left - 1;
    if forward_left = 0 then
      forwarding := false;
      finish_oldest(1);
    end;
  end;
end;

-- RESET
startstate "reset"
begin
  undefine input_queue;
  undefine done_fifo;
  undefine result_fifo;
  undefine part_done;
  undefine part_result;
  undefine probe;
  undefine select;
  undefine part_of;
  undefine count_of;
  undefine done_seen;

  next_tag := 0;
  forwarding := false;
  forward_left := 0;
  for p: part_t do
    input_queue[p].count := 0;
    done_fifo[p].count := 0;
    result_fifo[p].count := 0;
    part_done[p].count := 0;
    part_result[p].count := 0;
    dispatch_credit[p] := INQ_DEPTH;
    done_credit[p] := DONE_FIFO_DEPTH;
    result_credit[p] := RES_FIFO_DEPTH;
    dispatch_credit_owed[p] := 0;
    done_credit_owed[p] := 0;
    result_credit_owed[p] := 0;
  end;
end;

-- OWNERSHIP
invariant "dispatch credits match free input-queue entries"
  forall p: part_t do
    dispatch_credit[p] + input_queue[p].count + dispatch_credit_owed[p] = INQ_DEPTH
  end;

invariant "done credits match free completion-FIFO entries"
  forall p: part_t do
    done_credit[p] + done_fifo[p].count + done_credit_owed[p] = DONE_FIFO_DEPTH
  end;

invariant "result credits match free result-FIFO entries"
  forall p: part_t do
    result_credit[p] + result_fifo[p].count + result_credit_owed[p] = RES_FIFO_DEPTH
  end;

invariant "forwarding only the oldest tuple"
  forwarding -> (next_tag > 0 & forward_left > 0 & done_seen[0]);

-- PROGRESS
liveness "every tuple retires and every result leaves"
  next_tag = 0;
