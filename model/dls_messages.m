-- Acamar-DLS message model

const
  BANKS: 2;
  DEPTH: 2;
  SLOTS: 2;
  LIMIT: 2;
  ROW: 2;
  CROSSBAR: 2;
  SPIKES: 2;
  TICKS: 3;
  CONFIGS: 1;
  FEEDBACKS: 1;
  BISTS: 1;
  FAULT: 0;

type
  bank_t: 0..BANKS-1;
  slot_t: 0..SLOTS-1;
  value_t: -LIMIT..LIMIT;
  synapse_t: 0..ROW-1;
  length_t: 0..ROW;
  credit_t: 0..DEPTH;
  queue_index_t: 0..DEPTH-1;
  crossbar_count_t: 0..CROSSBAR;
  crossbar_index_t: 0..CROSSBAR-1;
  time_t: 0..TICKS;
  expect_index_t: 0..TICKS-1;
  order_t: 0..SPIKES*ROW;

  synapse_r: record
    target: bank_t;
    weight: value_t;
    delay: slot_t;
  end;
  word_r: array [synapse_t] of synapse_r;

  key_r: record
    valid: boolean;
    length: length_t;
  end;

  packet_k: enum { SPIKE, WRITE_DELAY, WRITE_KEY, READ_DELAY, BIST_START };
  packet_r: record
    kind: packet_k;
    synapse: synapse_t;
    delay: slot_t;
    length: length_t;
    stamp: time_t;
  end;

  item_k: enum { EVENT, MARKER };
  item_r: record
    kind: item_k;
    bank: bank_t;
    slot: slot_t;
    weight: value_t;
    order: order_t;
  end;

  bank_k: enum { CLEARING, RUNNING, TESTING };
  bank_r: record
    state: bank_k;
    count: credit_t;
    entry: array [queue_index_t] of item_r;
    busy: boolean;
    operation: item_r;
    accumulator: array [slot_t] of value_t;
    draining: boolean;
    applied: order_t;
  end;

  drain_r: record
    slot: slot_t;
    value: array [bank_t] of value_t;
  end;

  feedback_k: enum { FEEDBACK_IDLE, FEEDBACK_ACCEPTED, FEEDBACK_READ };
  bist_k: enum { BIST_IDLE, BIST_WAIT, BIST_RUN };

var
  -- top level
  ready: boolean;
  input: record
    full: boolean;
    packet: packet_r;
  end;
  expansion: record
    busy: boolean;
    loaded: boolean;
    stamp: time_t;
    length: length_t;
    index: length_t;
    row: word_r;
  end;
  crossbar: record
    count: crossbar_count_t;
    entry: array [crossbar_index_t] of item_r;
  end;
  credit: array [bank_t] of credit_t;
  wire: array [bank_t] of credit_t;
  ordered: time_t;
  taken: time_t;
  emitted: array [bank_t] of order_t;
  memory: word_r;
  key: key_r;
  feedback: record
    state: feedback_k;
    synapse: synapse_t;
    later: boolean;
    delay: slot_t;
  end;
  bist: bist_k;
  bist_stamp: time_t;
  response: record
    full: boolean;
    delay: slot_t;
  end;

  -- partition
  bank: array [bank_t] of bank_r;
  draining: boolean;
  markers: slot_t;
  tested: boolean;

  -- reference
  reference_memory: word_r;
  reference_key: key_r;
  reference: array [slot_t] of array [bank_t] of value_t;
  expect: record
    count: time_t;
    entry: array [expect_index_t] of drain_r;
  end;

  -- traffic left
  spikes_left: 0..SPIKES;
  ticks_left: 0..TICKS;
  configs_left: 0..CONFIGS;
  feedbacks_left: 0..FEEDBACKS;
  bists_left: 0..BISTS;

-- Arithmetic

function saturate(a: value_t; w: value_t): value_t;
begin
  if a + w > LIMIT then
    return LIMIT;
  elsif a + w < -LIMIT then
    return -LIMIT;
  else
    return a + w;
  endif;
end;

function move_delay(d: slot_t; later: boolean): slot_t;
begin
  if later then
    if d = SLOTS-1 then
      return d;
    else
      return d + 1;
    endif;
  else
    if d = 0 then
      return d;
    else
      return d - 1;
    endif;
  endif;
end;

function march_pattern(): word_r;
var
  w: word_r;
begin
  for i: synapse_t do
    w[i].target := 0;
    w[i].weight := 0;
    w[i].delay := 0;
  endfor;
  return w;
end;

-- Queues

procedure crossbar_push(it: item_r);
begin
  if crossbar.count = CROSSBAR then
    error "crossbar buffer overflow";
  endif;
  crossbar.entry[crossbar.count] := it;
  crossbar.count := crossbar.count + 1;
end;

procedure crossbar_pop();
begin
  for i: crossbar_index_t do
    if i < CROSSBAR-1 then
      crossbar.entry[i] := crossbar.entry[i+1];
    endif;
  endfor;
  undefine crossbar.entry[CROSSBAR-1];
  crossbar.count := crossbar.count - 1;
end;

procedure queue_push(b: bank_t; it: item_r);
begin
  if bank[b].count = DEPTH then
    error "bank queue overflow";
  endif;
  bank[b].entry[bank[b].count] := it;
  bank[b].count := bank[b].count + 1;
end;

procedure queue_pop(b: bank_t);
begin
  for i: queue_index_t do
    if i < DEPTH-1 then
      bank[b].entry[i] := bank[b].entry[i+1];
    endif;
  endfor;
  undefine bank[b].entry[DEPTH-1];
  bank[b].count := bank[b].count - 1;
end;

procedure expect_push(s: slot_t);
begin
  expect.entry[expect.count].slot := s;
  for b: bank_t do
    expect.entry[expect.count].value[b] := reference[s][b];
  endfor;
  expect.count := expect.count + 1;
end;

procedure expect_pop();
begin
  for i: expect_index_t do
    if i < TICKS-1 then
      expect.entry[i] := expect.entry[i+1];
    endif;
  endfor;
  undefine expect.entry[TICKS-1];
  expect.count := expect.count - 1;
end;

procedure return_credit(b: bank_t);
begin
  wire[b] := wire[b] + 1;
end;

-- Bank messages

procedure bank_receive_event(b: bank_t; it: item_r);
var
  queued_events: boolean;
begin
  switch bank[b].state
  case CLEARING:
    error "event reaches a bank that is still clearing";
  case TESTING:
    error "event reaches a bank under BIST";
  case RUNNING:
    -- Fault 8 lets an event overtake a queued marker
    queued_events := false;
    for i: queue_index_t do
      if i < bank[b].count then
        if bank[b].entry[i].kind = EVENT then
          queued_events := true;
        endif;
      endif;
    endfor;
    if !bank[b].busy & (bank[b].count = 0 | (FAULT = 8 & !queued_events)) then
      bank[b].busy := true;
      bank[b].operation := it;
      if FAULT != 1 then
        return_credit(b);
      endif;
    else
      queue_push(b, it);
    endif;
  endswitch;
end;

procedure bank_receive_marker(b: bank_t; it: item_r);
begin
  switch bank[b].state
  case CLEARING:
    error "marker reaches a bank that is still clearing";
  case TESTING:
    error "marker reaches a bank under BIST";
  case RUNNING:
    queue_push(b, it);
    if FAULT = 6 then
      return_credit(b);
    endif;
  endswitch;
end;

procedure partition_receive_bist();
begin
  if draining then
    error "BIST start reaches a partition that is draining";
  endif;
  for b: bank_t do
    if bank[b].state != RUNNING | bank[b].count != 0 | bank[b].busy then
      error "BIST start reaches a bank with work in flight";
    endif;
    bank[b].state := TESTING;
    undefine bank[b].accumulator;
  endfor;
end;

procedure core_receive_drain(d: drain_r);
begin
  if expect.count = 0 then
    error "drain without a tick";
  endif;
  assert expect.entry[0].slot = d.slot "drain of another slot than the tick's";
  for b: bank_t do
    assert expect.entry[0].value[b] = d.value[b] "drained value differs from the reference";
  endfor;
  expect_pop();
end;

-- Reset

ruleset d0: slot_t; d1: slot_t; t1: bank_t do
  startstate "reset"
  begin
    ready := false;
    input.full := false;
    undefine input.packet;
    expansion.busy := false;
    expansion.loaded := false;
    undefine expansion.stamp;
    undefine expansion.length;
    undefine expansion.index;
    undefine expansion.row;
    crossbar.count := 0;
    undefine crossbar.entry;
    for b: bank_t do
      if FAULT = 7 then
        credit[b] := DEPTH;
      else
        credit[b] := 0;
      endif;
      wire[b] := 0;
      emitted[b] := 0;
    endfor;
    ordered := 0;
    taken := 0;

    -- Load the configuration written after the clear
    memory[0].target := 0;
    memory[0].weight := 2;
    memory[0].delay := d0;
    memory[1].target := t1;
    memory[1].weight := -1;
    memory[1].delay := d1;
    key.valid := true;
    key.length := ROW;
    reference_memory := memory;
    reference_key := key;

    feedback.state := FEEDBACK_IDLE;
    undefine feedback.synapse;
    undefine feedback.later;
    undefine feedback.delay;
    bist := BIST_IDLE;
    undefine bist_stamp;
    response.full := false;
    undefine response.delay;

    for b: bank_t do
      bank[b].state := CLEARING;
      bank[b].count := 0;
      undefine bank[b].entry;
      bank[b].busy := false;
      undefine bank[b].operation;
      undefine bank[b].accumulator;
      bank[b].draining := false;
      bank[b].applied := 0;
    endfor;
    draining := false;
    markers := 0;
    tested := false;

    for s: slot_t do
      for b: bank_t do
        reference[s][b] := 0;
      endfor;
    endfor;
    expect.count := 0;
    undefine expect.entry;

    spikes_left := SPIKES;
    ticks_left := TICKS;
    configs_left := CONFIGS;
    feedbacks_left := FEEDBACKS;
    bists_left := BISTS;
  end;
endruleset;

rule "key table clear ends"
  !ready
==>
begin
  ready := true;
end;

ruleset b: bank_t do
  rule "bank clear ends"
    bank[b].state = CLEARING
  ==>
  begin
    for s: slot_t do
      bank[b].accumulator[s] := 0;
    endfor;
    bank[b].state := RUNNING;
    wire[b] := DEPTH;
  end;
endruleset;

-- Router link

rule "router sends a spike"
  ready & !input.full & spikes_left > 0
==>
begin
  input.full := true;
  input.packet.kind := SPIKE;
  undefine input.packet.synapse;
  undefine input.packet.delay;
  undefine input.packet.length;
  input.packet.stamp := ordered;
  spikes_left := spikes_left - 1;
end;

ruleset d: slot_t do
  rule "router sends a delay write"
    ready & !input.full & configs_left > 0
  ==>
  begin
    input.full := true;
    input.packet.kind := WRITE_DELAY;
    input.packet.synapse := 0;
    input.packet.delay := d;
    undefine input.packet.length;
    input.packet.stamp := ordered;
    configs_left := configs_left - 1;
  end;
endruleset;

rule "router sends a key table write"
    ready & !input.full & configs_left > 0
  ==>
  begin
    input.full := true;
    input.packet.kind := WRITE_KEY;
    undefine input.packet.synapse;
    undefine input.packet.delay;
    input.packet.length := 1;
    input.packet.stamp := ordered;
    configs_left := configs_left - 1;
  end;

rule "router sends a delay read"
    ready & !input.full & configs_left > 0
  ==>
  begin
    input.full := true;
    input.packet.kind := READ_DELAY;
    input.packet.synapse := 0;
    undefine input.packet.delay;
    undefine input.packet.length;
    input.packet.stamp := ordered;
    configs_left := configs_left - 1;
  end;

rule "router sends a BIST start"
  ready & !input.full & bists_left > 0
==>
begin
  input.full := true;
  input.packet.kind := BIST_START;
  undefine input.packet.synapse;
  undefine input.packet.delay;
  undefine input.packet.length;
  input.packet.stamp := ordered;
  bists_left := bists_left - 1;
end;

rule "router takes a read response"
  response.full
==>
begin
  response.full := false;
  undefine response.delay;
end;

-- Neuron core

rule "neuron core ticks"
  ticks_left > 0
==>
begin
  if ready then
    ordered := ordered + 1;
  endif;
  ticks_left := ticks_left - 1;
end;

ruleset later: boolean do
  rule "neuron core sends feedback"
    ready & feedback.state = FEEDBACK_IDLE & bist = BIST_IDLE & feedbacks_left > 0
  ==>
  begin
    feedback.state := FEEDBACK_ACCEPTED;
    feedback.synapse := 0;
    feedback.later := later;
    feedbacks_left := feedbacks_left - 1;
  end;
endruleset;

-- Feedback update

rule "feedback reads its word"
  feedback.state = FEEDBACK_ACCEPTED
==>
begin
  feedback.delay := memory[feedback.synapse].delay;
  feedback.state := FEEDBACK_READ;
end;

rule "feedback writes its word"
  feedback.state = FEEDBACK_READ
==>
begin
  memory[feedback.synapse].delay := move_delay(feedback.delay, feedback.later);
  reference_memory[feedback.synapse].delay :=
    move_delay(reference_memory[feedback.synapse].delay, feedback.later);
  feedback.state := FEEDBACK_IDLE;
  undefine feedback.synapse;
  undefine feedback.later;
  undefine feedback.delay;
end;

-- Link order

rule "top takes the next packet"
  input.full
  & (bist = BIST_IDLE | input.packet.kind = BIST_START)
  & (input.packet.kind = SPIKE -> !expansion.busy)
  & (input.packet.kind = WRITE_DELAY -> (FAULT = 4 | feedback.state != FEEDBACK_READ))
  & (input.packet.kind = WRITE_DELAY -> (FAULT = 10 | !expansion.busy | expansion.loaded))
  & (input.packet.kind = READ_DELAY -> !response.full)
==>
begin
  switch input.packet.kind
  case SPIKE:
    if key.valid & key.length > 0 then
      expansion.busy := true;
      expansion.loaded := false;
      expansion.stamp := input.packet.stamp;
      expansion.length := key.length;
      expansion.index := 0;
    endif;
  case WRITE_DELAY:
    assert feedback.state != FEEDBACK_READ "configuration write between the read and the write of a feedback";
    assert !(expansion.busy & !expansion.loaded) "configuration write ahead of an earlier row read";
    memory[input.packet.synapse].delay := input.packet.delay;
    reference_memory[input.packet.synapse].delay := input.packet.delay;
  case WRITE_KEY:
    key.length := input.packet.length;
    reference_key.length := input.packet.length;
  case READ_DELAY:
    assert memory[input.packet.synapse].delay = reference_memory[input.packet.synapse].delay "read returns other data than the link order gives";
    response.full := true;
    response.delay := memory[input.packet.synapse].delay;
  case BIST_START:
    if bist = BIST_IDLE then
      bist := BIST_WAIT;
      bist_stamp := input.packet.stamp;
    endif;
  endswitch;
  input.full := false;
  undefine input.packet;
end;

-- Expansion

rule "expansion reads the row"
  expansion.busy & !expansion.loaded
==>
begin
  expansion.row := memory;
  expansion.loaded := true;
end;

rule "expansion sends a synapse to the crossbar"
  expansion.busy & expansion.loaded & crossbar.count < CROSSBAR
  & taken >= expansion.stamp
==>
var
  it: item_r;
  s: slot_t;
  n: bank_t;
begin
  assert taken = expansion.stamp "event uses another timestep than its spike's";
  s := (taken + expansion.row[expansion.index].delay) % SLOTS;
  n := expansion.row[expansion.index].target;
  it.kind := EVENT;
  it.bank := n;
  it.slot := s;
  it.weight := expansion.row[expansion.index].weight;
  it.order := emitted[n];
  emitted[n] := emitted[n] + 1;
  crossbar_push(it);
  reference[s][n] := saturate(reference[s][n], it.weight);
  expansion.index := expansion.index + 1;
  if expansion.index = expansion.length then
    expansion.busy := false;
    expansion.loaded := false;
    undefine expansion.stamp;
    undefine expansion.length;
    undefine expansion.index;
    undefine expansion.row;
  endif;
end;

-- Ticks

rule "tick takes effect"
  taken < ordered
  & (bist = BIST_IDLE | taken < bist_stamp)
  & (FAULT = 3 | !(expansion.busy & expansion.stamp = taken))
  & (FAULT = 9 | !(input.full & input.packet.kind = SPIKE & input.packet.stamp = taken))
  & (FAULT = 11 | !(input.full & input.packet.kind = BIST_START & input.packet.stamp = taken))
  & !draining
  & crossbar.count < CROSSBAR
==>
var
  it: item_r;
  s: slot_t;
begin
  s := taken % SLOTS;
  it.kind := MARKER;
  undefine it.bank;
  it.slot := s;
  undefine it.weight;
  undefine it.order;
  crossbar_push(it);
  expect_push(s);
  for b: bank_t do
    reference[s][b] := 0;
  endfor;
  taken := taken + 1;
end;

-- Crossbar

rule "crossbar sends an event"
  crossbar.count > 0
  & crossbar.entry[0].kind = EVENT
  & credit[crossbar.entry[0].bank] > 0
==>
var
  it: item_r;
begin
  it := crossbar.entry[0];
  crossbar_pop();
  credit[it.bank] := credit[it.bank] - 1;
  bank_receive_event(it.bank, it);
end;

rule "crossbar sends a marker"
  crossbar.count > 0
  & crossbar.entry[0].kind = MARKER
  & (FAULT = 2 | forall b: bank_t do credit[b] > 0 endforall)
==>
var
  it: item_r;
begin
  it := crossbar.entry[0];
  crossbar_pop();
  for b: bank_t do
    if FAULT != 2 then
      credit[b] := credit[b] - 1;
    endif;
    bank_receive_marker(b, it);
  endfor;
end;

-- A credit of an event still in the read-modify-write reaches the top only after its write.
-- The pipeline model checks this latency.
ruleset b: bank_t do
  rule "credit reaches the crossbar"
    wire[b] > (bank[b].busy ? 1 : 0)
  ==>
  begin
    wire[b] := wire[b] - 1;
    if credit[b] = DEPTH then
      error "credit beyond the queue depth";
    endif;
    credit[b] := credit[b] + 1;
  end;
endruleset;

-- Banks

ruleset b: bank_t do
  rule "bank issues its queue head"
    bank[b].state = RUNNING & bank[b].count > 0 & bank[b].entry[0].kind = EVENT & !bank[b].busy
  ==>
  begin
    bank[b].busy := true;
    bank[b].operation := bank[b].entry[0];
    queue_pop(b);
    return_credit(b);
  end;

  rule "bank writes a sum"
    bank[b].busy
  ==>
  var
    s: slot_t;
  begin
    assert bank[b].state = RUNNING "functional write to a bank under BIST";
    assert bank[b].operation.order = bank[b].applied "events reach the bank out of order";
    s := bank[b].operation.slot;
    bank[b].accumulator[s] := saturate(bank[b].accumulator[s], bank[b].operation.weight);
    bank[b].applied := bank[b].applied + 1;
    bank[b].busy := false;
    undefine bank[b].operation;
  end;

  rule "bank ends its drain"
    bank[b].draining
  ==>
  begin
    queue_pop(b);
    bank[b].draining := false;
    if FAULT != 6 then
      return_credit(b);
    endif;
    if forall c: bank_t do !bank[c].draining endforall then
      draining := false;
    endif;
  end;
endruleset;

rule "partition drains a slot"
  !draining
  & forall b: bank_t do
      bank[b].state = RUNNING & bank[b].count > 0 & bank[b].entry[0].kind = MARKER & !bank[b].busy
    endforall
==>
var
  d: drain_r;
begin
  d.slot := markers;
  for b: bank_t do
    assert bank[b].entry[0].slot = markers "marker count differs from the top's timestep";
    d.value[b] := bank[b].accumulator[markers];
    bank[b].accumulator[markers] := 0;
    bank[b].draining := true;
  endfor;
  core_receive_drain(d);
  markers := (markers + 1) % SLOTS;
  draining := true;
end;

-- BIST

rule "BIST starts the march"
  bist = BIST_WAIT
  & taken = bist_stamp
  & !expansion.busy
  & crossbar.count = 0
  & (FAULT = 5 | forall b: bank_t do credit[b] = DEPTH & wire[b] = 0 endforall)
  & feedback.state = FEEDBACK_IDLE
  & !draining
==>
begin
  partition_receive_bist();
  memory := march_pattern();
  reference_memory := march_pattern();
  bist := BIST_RUN;
end;

rule "partition ends its BIST"
  exists b: bank_t do bank[b].state = TESTING endexists
==>
begin
  for b: bank_t do
    for s: slot_t do
      bank[b].accumulator[s] := 0;
    endfor;
    bank[b].state := RUNNING;
  endfor;
  tested := true;
end;

rule "BIST ends"
  bist = BIST_RUN & tested
==>
begin
  key.valid := false;
  key.length := 0;
  reference_key := key;
  for s: slot_t do
    for b: bank_t do
      reference[s][b] := 0;
    endfor;
  endfor;
  tested := false;
  bist := BIST_IDLE;
  undefine bist_stamp;
end;

-- Checks

function quiescent(): boolean;
begin
  return ready
    & !input.full
    & !expansion.busy
    & crossbar.count = 0
    & taken = ordered
    & !draining
    & expect.count = 0
    & feedback.state = FEEDBACK_IDLE
    & bist = BIST_IDLE
    & !response.full
    & forall b: bank_t do
        bank[b].state = RUNNING & bank[b].count = 0 & !bank[b].busy
        & credit[b] = DEPTH & wire[b] = 0
      endforall;
end;

rule "block rests"
  quiescent()
==>
begin
end;

invariant "synapse memory and key table follow the reference"
  memory = reference_memory & key = reference_key;

invariant "credits are conserved"
  forall b: bank_t do
    bank[b].state = CLEARING | credit[b] + wire[b] + bank[b].count = DEPTH
  endforall;

liveness "every spike and tick completes"
  quiescent();
