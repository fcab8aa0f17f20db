-- Acamar-DLS bank pipeline model

const
  DEPTH: 3;
  SLOTS: 2;
  WORDS: 2;
  LIMIT: 1;
  EVENTS: 3;
  MARKERS: 2;
  BISTS: 1;
  MARCH: 2;
  FAULT: 0;

type
  slot_t: 0..SLOTS-1;
  word_t: 0..WORDS-1;
  half_t: 0..1;
  value_t: -LIMIT..LIMIT;
  weight_t: -1..1;
  sign_t: 0..1;
  address_t: 0..SLOTS*WORDS-1;
  data_t: array [half_t] of value_t;
  order_t: 0..EVENTS;
  credit_t: 0..DEPTH;
  queue_index_t: 0..DEPTH-1;
  lane_t: 0..1;
  lane_count_t: 0..2;
  march_t: 0..MARCH;
  marker_count_t: 0..MARKERS;
  marker_index_t: 0..MARKERS-1;

  operation_k: enum { NO_OPERATION, ADD_EVENT, DRAIN_WORD, CLEAR_WORD };
  operation_r: record
    kind: operation_k;
    address: address_t;
    half: half_t;
    weight: weight_t;
    order: order_t;
    last: boolean;
  end;

  stage_r: record
    operation: operation_r;
    data: data_t;
    collided: boolean;
  end;

  forward_r: record
    valid: boolean;
    address: address_t;
    data: data_t;
  end;

  item_k: enum { ITEM_EVENT, ITEM_MARKER };
  item_r: record
    kind: item_k;
    address: address_t;
    half: half_t;
    weight: weight_t;
    order: order_t;
  end;

  bank_k: enum { RESETTING, RUNNING, MARCHING, TESTCLEAR };

  drain_r: record
    slot: slot_t;
    value: array [word_t] of data_t;
  end;

var
  -- bank
  state: bank_k;
  memory: array [address_t] of data_t;
  read_stage: stage_r;
  sum_stage: stage_r;
  forward1: forward_r;
  forward2: forward_r;
  queue: record
    count: credit_t;
    entry: array [queue_index_t] of item_r;
  end;
  clear_next: address_t;
  granted: boolean;
  draining: boolean;
  drain_next: 0..WORDS;
  markers: slot_t;
  march_left: march_t;
  owed: credit_t;
  pulse: boolean;
  applied: order_t;

  -- partition input register
  input: record
    count: lane_count_t;
    lane: array [lane_t] of item_r;
  end;

  -- top
  credit: credit_t;
  bist_request: boolean;
  top_markers: slot_t;
  sent: order_t;

  -- reference
  reference: array [address_t] of data_t;
  expect: record
    count: marker_count_t;
    entry: array [marker_index_t] of drain_r;
  end;

  -- traffic left
  events_left: 0..EVENTS;
  markers_left: 0..MARKERS;
  bists_left: 0..BISTS;

-- Helpers

function saturate(a: value_t; w: weight_t): value_t;
begin
  if a + w > LIMIT then
    return LIMIT;
  elsif a + w < -LIMIT then
    return -LIMIT;
  else
    return a + w;
  endif;
end;

function zero(): data_t;
var
  d: data_t;
begin
  for h: half_t do
    d[h] := 0;
  endfor;
  return d;
end;

function address_of(s: slot_t; w: word_t): address_t;
begin
  return s * WORDS + w;
end;

function idle_operation(): operation_r;
var
  o: operation_r;
begin
  o.kind := NO_OPERATION;
  undefine o.address;
  undefine o.half;
  undefine o.weight;
  undefine o.order;
  undefine o.last;
  return o;
end;

function idle_stage(): stage_r;
var
  st: stage_r;
begin
  st.operation := idle_operation();
  undefine st.data;
  st.collided := false;
  return st;
end;

function invalid_forward(): forward_r;
var
  f: forward_r;
begin
  f.valid := false;
  undefine f.address;
  undefine f.data;
  return f;
end;

-- Forwarding mux

function forwarded(st: stage_r): data_t;
begin
  if FAULT = 3 then
    if forward2.valid & forward2.address = st.operation.address then
      return forward2.data;
    endif;
  endif;
  if forward1.valid & forward1.address = st.operation.address then
    return forward1.data;
  endif;
  if FAULT != 2 & FAULT != 3 then
    if forward2.valid & forward2.address = st.operation.address then
      return forward2.data;
    endif;
  endif;
  assert !st.collided "forwarding mux selects data read on the edge of a write to the same word";
  return st.data;
end;

function drain_data(st: stage_r): data_t;
begin
  if FAULT = 4 then
    assert !st.collided "drain takes data read on the edge of a write to the same word";
    return st.data;
  endif;
  return forwarded(st);
end;

-- Queue

procedure queue_push(it: item_r);
begin
  if queue.count = DEPTH then
    error "bank queue overflow";
  endif;
  queue.entry[queue.count] := it;
  queue.count := queue.count + 1;
end;

procedure queue_remove(position: queue_index_t);
begin
  for i: queue_index_t do
    if i >= position & i < DEPTH-1 then
      queue.entry[i] := queue.entry[i+1];
    endif;
  endfor;
  undefine queue.entry[DEPTH-1];
  queue.count := queue.count - 1;
end;

procedure queue_pop();
begin
  queue_remove(0);
end;

procedure expect_pop();
begin
  for i: marker_index_t do
    if i < MARKERS-1 then
      expect.entry[i] := expect.entry[i+1];
    endif;
  endfor;
  undefine expect.entry[MARKERS-1];
  expect.count := expect.count - 1;
end;

-- One clock edge

procedure clock(arriving: lane_count_t; first: item_r; second: item_r; marker: boolean; start_bist: boolean);
var
  data: data_t;
  write_valid: boolean;
  write_address: address_t;
  write_data: data_t;
  issue: operation_r;
  next_read: stage_r;
  bypassed: boolean;
  credits: credit_t;
  direct: boolean;
  it: item_r;
  s: slot_t;
begin
  credits := 0;
  direct := false;
  write_valid := false;
  undefine write_address;
  undefine write_data;

  -- Start BIST requested on the last edge
  if bist_request then
    if read_stage.operation.kind != NO_OPERATION | sum_stage.operation.kind != NO_OPERATION
       | queue.count != 0 | input.count != 0 | draining | state != RUNNING then
      error "BIST start reaches a bank with work in flight";
    endif;
    state := MARCHING;
    march_left := MARCH;
    if FAULT != 9 then
      forward1 := invalid_forward();
      forward2 := invalid_forward();
    endif;
  endif;

  -- Write port B (E10)
  if sum_stage.operation.kind != NO_OPERATION then
    assert state != MARCHING "functional write to a bank under BIST";
    switch sum_stage.operation.kind
    case ADD_EVENT:
      data := forwarded(sum_stage);
      assert sum_stage.operation.order = applied "events reach the accumulator out of order";
      applied := applied + 1;
      write_data := data;
      write_data[sum_stage.operation.half] :=
        saturate(data[sum_stage.operation.half], sum_stage.operation.weight);
    case DRAIN_WORD:
      data := drain_data(sum_stage);
      if expect.count = 0 then
        error "drain without a marker";
      endif;
      s := sum_stage.operation.address / WORDS;
      assert expect.entry[0].slot = s "drain of another slot than the marker's";
      assert expect.entry[0].value[sum_stage.operation.address % WORDS] = data "drained word differs from the reference";
      write_data := zero();
      if sum_stage.operation.last then
        expect_pop();
        assert queue.entry[0].kind = ITEM_MARKER "drain ends without its marker at the queue head";
        queue_pop();
        draining := false;
        undefine drain_next;
        credits := credits + 1;
      endif;
    case CLEAR_WORD:
      write_data := zero();
      if sum_stage.operation.last then
        if state = RESETTING then
          credits := credits + DEPTH;
        endif;
        state := RUNNING;
      endif;
    endswitch;
    write_valid := true;
    write_address := sum_stage.operation.address;
  endif;

  -- Pick the operation for read port A (E8)
  issue := idle_operation();
  bypassed := false;
  if state = MARCHING then
    if march_left = 0 then
      undefine memory;
      state := TESTCLEAR;
      clear_next := 0;
    else
      march_left := march_left - 1;
    endif;
  elsif (state = RESETTING | state = TESTCLEAR) then
    if !isundefined(clear_next) then
      issue.kind := CLEAR_WORD;
      issue.address := clear_next;
      issue.last := clear_next = SLOTS*WORDS-1;
      if issue.last then
        undefine clear_next;
      else
        clear_next := clear_next + 1;
      endif;
    endif;
  elsif draining & drain_next < WORDS then
    issue.kind := DRAIN_WORD;
    issue.address := address_of(markers, drain_next);
    issue.last := drain_next = WORDS-1;
    drain_next := drain_next + 1;
    if issue.last then
      markers := (markers + 1) % SLOTS;
    endif;
  elsif FAULT = 11 & queue.count > 0 & input.count > 0 & input.lane[0].kind = ITEM_EVENT then
    bypassed := true;
  elsif queue.count > 0 & queue.entry[0].kind = ITEM_EVENT then
    issue.kind := ADD_EVENT;
    issue.address := queue.entry[0].address;
    issue.half := queue.entry[0].half;
    issue.weight := queue.entry[0].weight;
    issue.order := queue.entry[0].order;
    issue.last := false;
    queue_pop();
    credits := credits + 1;
    direct := true;
  elsif queue.count > 0 & queue.entry[0].kind = ITEM_MARKER & !draining & granted then
    granted := false;
    draining := true;
    issue.kind := DRAIN_WORD;
    issue.address := address_of(markers, 0);
    issue.last := WORDS = 1;
    drain_next := 1;
  elsif FAULT = 5 & queue.count > 1 & queue.entry[0].kind = ITEM_MARKER & !draining
        & queue.entry[1].kind = ITEM_EVENT then
    issue.kind := ADD_EVENT;
    issue.address := queue.entry[1].address;
    issue.half := queue.entry[1].half;
    issue.weight := queue.entry[1].weight;
    issue.order := queue.entry[1].order;
    issue.last := false;
    queue_remove(1);
    credits := credits + 1;
    direct := true;
  elsif queue.count = 0 & input.count > 0 & input.lane[0].kind = ITEM_EVENT then
    bypassed := true;
  endif;
  if bypassed then
    issue.kind := ADD_EVENT;
    issue.address := input.lane[0].address;
    issue.half := input.lane[0].half;
    issue.weight := input.lane[0].weight;
    issue.order := input.lane[0].order;
    issue.last := false;
    if FAULT != 1 then
      credits := credits + 1;
      direct := true;
    endif;
  endif;

  -- Read port A
  next_read := idle_stage();
  next_read.operation := issue;
  if issue.kind = ADD_EVENT | issue.kind = DRAIN_WORD then
    next_read.collided := write_valid & write_address = issue.address;
    if !next_read.collided then
      next_read.data := memory[issue.address];
    endif;
  endif;

  -- Write port B and forwarding registers
  if write_valid then
    memory[write_address] := write_data;
    forward2 := forward1;
    forward1.valid := true;
    forward1.address := write_address;
    forward1.data := write_data;
  endif;

  -- Write the input register into the queue
  for l: lane_t do
    if l < input.count & !(l = 0 & bypassed) then
      if FAULT = 10 & input.count = 2 & !bypassed then
        it := input.lane[1 - l];
      else
        it := input.lane[l];
      endif;
      if state != RUNNING then
        error "event or marker reaches a bank that clears or is under BIST";
      endif;
      queue_push(it);
    endif;
  endfor;

  -- Return credits, one pulse a cycle
  if pulse then
    credit := credit + 1;
  endif;
  if FAULT = 6 & direct then
    if owed > 0 then
      error "two credit pulses in one cycle";
    endif;
    pulse := true;
    owed := owed + credits - 1;
  elsif owed > 0 then
    pulse := true;
    owed := owed - 1 + credits;
  else
    pulse := false;
    owed := credits;
  endif;

  -- Advance the pipeline
  sum_stage := read_stage;
  read_stage := next_read;

  -- Top sends the next cycle's input
  bist_request := start_bist;
  input.count := 0;
  undefine input.lane;
  if marker then
    input.count := 1;
    input.lane[0].kind := ITEM_MARKER;
    undefine input.lane[0].address;
    undefine input.lane[0].half;
    undefine input.lane[0].weight;
    undefine input.lane[0].order;
    credit := credit - 1;
    markers_left := markers_left - 1;
    expect.entry[expect.count].slot := top_markers;
    for w: word_t do
      expect.entry[expect.count].value[w] := reference[address_of(top_markers, w)];
      reference[address_of(top_markers, w)] := zero();
    endfor;
    expect.count := expect.count + 1;
    top_markers := (top_markers + 1) % SLOTS;
  endif;
  if arriving > 0 then
    input.count := arriving;
    input.lane[0] := first;
    input.lane[0].order := sent;
    sent := sent + 1;
    reference[first.address][first.half] := saturate(reference[first.address][first.half], first.weight);
    if arriving = 2 then
      input.lane[1] := second;
      input.lane[1].order := sent;
      sent := sent + 1;
      reference[second.address][second.half] := saturate(reference[second.address][second.half], second.weight);
    endif;
    credit := credit - arriving;
    events_left := events_left - arriving;
  endif;
  if start_bist then
    bists_left := bists_left - 1;
    for a: address_t do
      reference[a] := zero();
    endfor;
  endif;
end;

-- Reset

startstate "reset"
begin
  state := RESETTING;
  undefine memory;
  read_stage := idle_stage();
  sum_stage := idle_stage();
  forward1 := invalid_forward();
  forward2 := invalid_forward();
  queue.count := 0;
  undefine queue.entry;
  clear_next := 0;
  granted := false;
  draining := false;
  undefine drain_next;
  markers := 0;
  march_left := 0;
  if FAULT = 8 then
    owed := DEPTH;
  else
    owed := 0;
  endif;
  pulse := false;
  applied := 0;
  input.count := 0;
  undefine input.lane;
  credit := 0;
  bist_request := false;
  top_markers := 0;
  sent := 0;
  for a: address_t do
    reference[a] := zero();
  endfor;
  expect.count := 0;
  undefine expect.entry;
  events_left := EVENTS;
  markers_left := MARKERS;
  bists_left := BISTS;
end;

-- Traffic

-- The top sees only its credits and the BIST handshake, not the reset clear
function top_may_send(): boolean;
begin
  return !bist_request & state != MARCHING & state != TESTCLEAR;
end;

function item(a: address_t; h: half_t; w: sign_t): item_r;
var
  it: item_r;
begin
  it.kind := ITEM_EVENT;
  it.address := a;
  it.half := h;
  it.weight := 2 * w - 1;
  undefine it.order;
  return it;
end;

function no_item(): item_r;
var
  it: item_r;
begin
  undefine it;
  return it;
end;

-- The other banks of the partition reach their markers at any time
rule "partition starts the drain"
  !granted & !draining & queue.count > 0 & queue.entry[0].kind = ITEM_MARKER
==>
begin
  granted := true;
end;

rule "idle cycle"
  true
==>
begin
  clock(0, no_item(), no_item(), false, false);
end;

rule "top sends a marker"
  markers_left > 0 & credit > 0 & top_may_send()
==>
begin
  clock(0, no_item(), no_item(), true, false);
end;

rule "top starts BIST"
  bists_left > 0 & (FAULT = 7 | (credit = DEPTH & top_may_send()))
==>
begin
  clock(0, no_item(), no_item(), false, true);
end;

ruleset a: address_t; h: half_t; w: sign_t do
  rule "top sends one event"
    events_left > 0 & credit > 0 & top_may_send()
  ==>
  begin
    clock(1, item(a, h, w), no_item(), false, false);
  end;
endruleset;

ruleset a0: address_t; h0: half_t; w0: sign_t; a1: address_t; h1: half_t; w1: sign_t do
  rule "top sends two events"
    events_left > 1 & credit > 1 & top_may_send()
  ==>
  begin
    clock(2, item(a0, h0, w0), item(a1, h1, w1), false, false);
  end;
endruleset;

-- Checks

function in_flight(): lane_count_t;
var
  n: lane_count_t;
begin
  n := 0;
  if read_stage.operation.kind = ADD_EVENT then
    n := n + 1;
  endif;
  if sum_stage.operation.kind = ADD_EVENT then
    n := n + 1;
  endif;
  return n;
end;

function empty(): boolean;
begin
  return read_stage.operation.kind = NO_OPERATION
    & sum_stage.operation.kind = NO_OPERATION
    & queue.count = 0
    & input.count = 0
    & !draining;
end;

function quiet(): boolean;
begin
  return state = RUNNING & empty() & !bist_request;
end;

invariant "credits are conserved"
  (state = RESETTING -> credit + owed + (pulse ? 1 : 0) + queue.count + input.count = 0)
  & (state != RESETTING -> credit + owed + (pulse ? 1 : 0) + queue.count + input.count = DEPTH);

invariant "no credit of an event in the pipeline has reached the top"
  in_flight() <= owed + (pulse ? 1 : 0);

invariant "every credit home means the pipeline is empty"
  (state = RUNNING & credit = DEPTH) -> (empty() & owed = 0 & !pulse);

function holds(f: forward_r): boolean;
begin
  for h: half_t do
    if isundefined(memory[f.address][h]) then
      return false;
    endif;
    if memory[f.address][h] != f.data[h] then
      return false;
    endif;
  endfor;
  return true;
end;

invariant "forwarding registers hold the word in the macro"
  (forward1.valid -> holds(forward1))
  & ((forward2.valid & !(forward1.valid & forward1.address = forward2.address)) -> holds(forward2));

invariant "accumulators follow the reference when the bank is quiet"
  quiet() -> forall a: address_t do memory[a] = reference[a] endforall;

liveness "every event and marker completes"
  quiet() & credit = DEPTH & expect.count = 0;
