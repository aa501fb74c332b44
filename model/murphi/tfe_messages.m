-- Sumbing-TFE tick and pop protocol, message level

-- FAULT selects a deliberately broken protocol, 0 is the design:
--   1  a tick appends for every subscribed client, pending or not
--   2  the host stops counting an instrument when its unsubscribe completes
const
  CLIENTS: 2;
  INSTRUMENTS: 2;
  CAP: 1;
  CREDITS: 2;
  FAULT: 0;

type
  client_t: scalarset(CLIENTS);
  instrument_t: scalarset(INSTRUMENTS);
  position_t: 0..INSTRUMENTS - 1;
  count_t: 0..INSTRUMENTS;
  credit_t: 0..CREDITS;
  payload_t: 0..1;
  operation_t: enum { SUBSCRIBE, UNSUBSCRIBE, QUERY, FLUSH };

  instrument_queue_t: record
    count: count_t;
    entry: array [position_t] of instrument_t;
  end;

  pop_t: record
    instrument: instrument_t;
    discard: boolean;
  end;

  pop_queue_t: record
    count: count_t;
    entry: array [position_t] of pop_t;
  end;

  update_t: record
    instrument: instrument_t;
    payload: payload_t;
  end;

  update_queue_t: record
    count: credit_t;
    entry: array [0..CREDITS - 1] of update_t;
  end;

  request_t: record
    valid: boolean;
    operation: operation_t;
    client: client_t;
    instrument: instrument_t;
  end;

  response_t: record
    valid: boolean;
    operation: operation_t;
    client: client_t;
    instrument: instrument_t;
    subscribed: boolean;
    pending: boolean;
  end;

  flag_t: array [client_t] of array [instrument_t] of boolean;

var
  -- partition tables
  subscribed: flag_t;
  pending: flag_t;
  last_value: array [instrument_t] of payload_t;
  list: array [client_t] of instrument_queue_t;
  flushing: array [client_t] of boolean;

  -- channels
  appends: array [client_t] of instrument_queue_t;
  pops: array [client_t] of pop_queue_t;
  updates: array [client_t] of update_queue_t;
  request: request_t;
  response: response_t;

  -- host bookkeeping and checker
  counted: flag_t;
  owed: flag_t;
  pending_order: array [client_t] of instrument_queue_t;

-- queue helpers
procedure push(var q: instrument_queue_t; i: instrument_t);
begin
  assert q.count < INSTRUMENTS "queue overflow";
  q.entry[q.count] := i;
  q.count := q.count + 1;
end;

procedure shift(var q: instrument_queue_t);
begin
  for k: position_t do
    if k + 1 < q.count then
      q.entry[k] := q.entry[k + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

function holds(q: instrument_queue_t; i: instrument_t): boolean;
begin
  for k: position_t do
    if k < q.count & q.entry[k] = i then
      return true;
    end;
  end;
  return false;
end;

function copies(c: client_t; i: instrument_t): 0..3 * INSTRUMENTS;
var n: 0..3 * INSTRUMENTS;
begin
  n := 0;
  for k: position_t do
    if k < list[c].count & list[c].entry[k] = i then
      n := n + 1;
    end;
    if k < appends[c].count & appends[c].entry[k] = i then
      n := n + 1;
    end;
    if k < pops[c].count & pops[c].entry[k].instrument = i then
      n := n + 1;
    end;
  end;
  return n;
end;

function pending_count(c: client_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: instrument_t do
    if pending[c][i] then n := n + 1; end;
  end;
  return n;
end;

function counted_count(c: client_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: instrument_t do
    if counted[c][i] then n := n + 1; end;
  end;
  return n;
end;

function host_idle(): boolean;
begin
  if request.valid | response.valid then
    return false;
  end;
  for c: client_t do
    if flushing[c] then return false; end;
  end;
  return true;
end;

startstate
  for c: client_t do
    for i: instrument_t do
      subscribed[c][i] := false;
      pending[c][i] := false;
      counted[c][i] := false;
      owed[c][i] := false;
    end;
    list[c].count := 0;
    appends[c].count := 0;
    pops[c].count := 0;
    updates[c].count := 0;
    pending_order[c].count := 0;
    flushing[c] := false;
  end;
  for i: instrument_t do
    last_value[i] := 0;
  end;
  request.valid := false;
  response.valid := false;
end;

-- tick at the instrument's bank
ruleset i: instrument_t do
  rule "tick"
    true
  ==>
  begin
    last_value[i] := 1 - last_value[i];
    for c: client_t do
      if subscribed[c][i] then
        owed[c][i] := true;
        if !pending[c][i] | FAULT = 1 then
          assert pending[c][i] | pending_count(c) < CAP "list full, append refused";
          pending[c][i] := true;
          push(appends[c], i);
          push(pending_order[c], i);
        end;
      end;
    end;
  end;
end;

-- append reaches the client's list
ruleset c: client_t do
  rule "append"
    appends[c].count > 0
  ==>
  var i: instrument_t;
  begin
    i := appends[c].entry[0];
    shift(appends[c]);
    assert !holds(list[c], i) "duplicate entry in a list";
    assert list[c].count < CAP "append to a full list";
    push(list[c], i);
  end;
end;

-- drain scheduler pops the head, or the flush does without output
ruleset c: client_t do
  rule "pop"
    list[c].count > 0
    & pops[c].count < INSTRUMENTS
    & (flushing[c] | updates[c].count + pops[c].count < CREDITS)
  ==>
  begin
    pops[c].entry[pops[c].count].instrument := list[c].entry[0];
    pops[c].entry[pops[c].count].discard := flushing[c];
    pops[c].count := pops[c].count + 1;
    shift(list[c]);
  end;
end;

-- pop reaches the bank
ruleset c: client_t do
  rule "pop at bank"
    pops[c].count > 0
  ==>
  var p: pop_t;
  begin
    p := pops[c].entry[0];
    for k: position_t do
      if k + 1 < pops[c].count then
        pops[c].entry[k] := pops[c].entry[k + 1];
      end;
    end;
    pops[c].count := pops[c].count - 1;
    undefine pops[c].entry[pops[c].count];

    assert pending[c][p.instrument] "pop of an instrument that is not pending";
    assert pending_order[c].count > 0 & pending_order[c].entry[0] = p.instrument "pop out of first-pending order";
    shift(pending_order[c]);
    pending[c][p.instrument] := false;
    owed[c][p.instrument] := false;
    if !p.discard then
      assert updates[c].count < CREDITS "update without a credit";
      updates[c].entry[updates[c].count].instrument := p.instrument;
      updates[c].entry[updates[c].count].payload := last_value[p.instrument];
      updates[c].count := updates[c].count + 1;
    end;
  end;
end;

-- client takes the update
ruleset c: client_t do
  rule "update"
    updates[c].count > 0
  ==>
  begin
    for k: 0..CREDITS - 1 do
      if k + 1 < updates[c].count then
        updates[c].entry[k] := updates[c].entry[k + 1];
      end;
    end;
    updates[c].count := updates[c].count - 1;
    undefine updates[c].entry[updates[c].count];
  end;
end;

-- host requests, one outstanding
ruleset c: client_t; i: instrument_t; op: operation_t do
  rule "host request"
    host_idle()
    & (op != SUBSCRIBE | counted[c][i] | counted_count(c) < CAP)
  ==>
  begin
    if op = SUBSCRIBE then
      counted[c][i] := true;
    end;
    request.valid := true;
    request.operation := op;
    request.client := c;
    request.instrument := i;
  end;
end;

rule "partition serves request"
  request.valid
==>
var c: client_t;
var i: instrument_t;
begin
  c := request.client;
  i := request.instrument;
  switch request.operation
  case SUBSCRIBE:
    subscribed[c][i] := true;
  case UNSUBSCRIBE:
    subscribed[c][i] := false;
  case FLUSH:
    flushing[c] := true;
  else
  end;
  if request.operation != FLUSH then
    response.valid := true;
    response.operation := request.operation;
    response.client := c;
    response.instrument := i;
    response.subscribed := subscribed[c][i];
    response.pending := pending[c][i];
  end;
  undefine request;
  request.valid := false;
end;

ruleset c: client_t do
  rule "flush done"
    flushing[c] & list[c].count = 0
  ==>
  begin
    flushing[c] := false;
    response.valid := true;
    response.operation := FLUSH;
    response.client := c;
    undefine response.instrument;
    response.subscribed := false;
    response.pending := false;
  end;
end;

rule "host takes response"
  response.valid
==>
begin
  if response.operation = QUERY & !response.subscribed & !response.pending then
    counted[response.client][response.instrument] := false;
  end;
  if response.operation = UNSUBSCRIBE & FAULT = 2 then
    counted[response.client][response.instrument] := false;
  end;
  undefine response;
  response.valid := false;
end;

-- checks
invariant "pending bit set exactly while the instrument is listed or in flight"
  forall c: client_t do forall i: instrument_t do
    copies(c, i) = (pending[c][i] ? 1 : 0)
  end end;

invariant "pending bits stay within the host's counted set"
  forall c: client_t do forall i: instrument_t do
    (pending[c][i] | subscribed[c][i]) -> counted[c][i]
  end end;

invariant "host cap bounds every list"
  forall c: client_t do
    pending_count(c) <= CAP & counted_count(c) <= CAP
  end;

invariant "a notified client has an update coming"
  forall c: client_t do forall i: instrument_t do
    owed[c][i] -> pending[c][i]
  end end;

liveness "every list and channel can drain"
  forall c: client_t do
    list[c].count = 0 & appends[c].count = 0 & pops[c].count = 0 & updates[c].count = 0
  end;
