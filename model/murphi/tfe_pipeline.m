-- Sumbing-TFE partition tick and drain pipelines, one rule per clock edge

-- Instruments 0 and 1 are the two halves of one LVS word (same bank and row),
-- so they also share a SUB word and a PEND word. Clients 0 and 1 share ORD
-- macro 0. A list is a ring of two ORD words of two entries here, against 64
-- words of four entries in the design.
--
-- FAULT selects a deliberately broken pipeline, 0 is the design:
--   1  the pick ignores the ticks at P0 and P1 (no bank-free check)
--   2  a pop clears its pending bit at Q2 instead of Q1
--   3  an unsubscribe samples the pending bit with its SUB read, is refused
--      if it is set, and otherwise the host stops counting the instrument
const
  CLIENTS: 2;
  INSTRUMENTS: 2;
  ENTRIES: 2;
  WORDS: 2;
  SLOTS: 4;
  HEAD_WAIT: 4;
  FAULT: 0;

type
  client_t: scalarset(CLIENTS);
  instrument_t: scalarset(INSTRUMENTS);
  slot_t: 0..SLOTS - 1;
  word_t: 0..WORDS - 1;
  entry_t: 0..ENTRIES - 1;
  count_t: 0..INSTRUMENTS;
  uses_t: 0..4;
  wait_t: 0..HEAD_WAIT + 1;

  client_bits_t: array [client_t] of boolean;
  flags_t: array [client_t] of array [instrument_t] of boolean;

  -- tick pipeline registers
  tick_t: record
    valid: boolean;
    instrument: instrument_t;
  end;

  lookup_t: record
    valid: boolean;
    instrument: instrument_t;
    subscribed: client_bits_t;
    pending: client_bits_t;
  end;

  append_t: record
    valid: boolean;
    instrument: instrument_t;
    newly: client_bits_t;
  end;

  -- drain pipeline registers
  pop_t: record
    valid: boolean;
    client: client_t;
    instrument: instrument_t;
  end;

  output_t: record
    valid: boolean;
    client: client_t;
    instrument: instrument_t;
  end;

  -- order lists
  tail_state_t: enum { FREE, FILLING, FULL };
  ord_word_t: array [entry_t] of instrument_t;

  tail_word_t: record
    state: tail_state_t;
    entry: ord_word_t;
  end;

  head_buffer_t: record
    valid: boolean;
    word: word_t;
    entry: ord_word_t;
  end;

  list_t: record
    head: slot_t;
    count: count_t;
    tail: array [word_t] of tail_word_t;
    buffer: head_buffer_t;
    ord: array [word_t] of ord_word_t;
  end;

  prefetch_t: record
    valid: boolean;
    client: client_t;
    word: word_t;
  end;

  -- configuration
  config_state_t: enum { IDLE, REQUEST, WRITE, DONE };
  operation_t: enum { SUBSCRIBE, UNSUBSCRIBE, QUERY };

  config_t: record
    state: config_state_t;
    operation: operation_t;
    client: client_t;
    instrument: instrument_t;
    word: flags_t;
    subscribed: boolean;
    pending: boolean;
  end;

  order_t: record
    count: count_t;
    entry: array [0..INSTRUMENTS - 1] of instrument_t;
  end;

  state_t: record
    p0: tick_t;
    p1: tick_t;
    p2: lookup_t;
    p3: append_t;
    q0: pop_t;
    q1: output_t;
    sub: flags_t;
    pend: flags_t;
    list: array [client_t] of list_t;
    prefetch: prefetch_t;
    config: config_t;

    -- checker and host bookkeeping
    owed: flags_t;
    counted: flags_t;
    order: array [client_t] of order_t;
    wait: array [client_t] of wait_t;
  end;

var
  s: state_t;

-- list helpers, on the current state
function slot_live(c: client_t; k: slot_t): boolean;
begin
  return (k + SLOTS - s.list[c].head) % SLOTS < s.list[c].count;
end;

function head_in_buffer(c: client_t): boolean;
begin
  return s.list[c].buffer.valid & s.list[c].buffer.word = s.list[c].head / ENTRIES;
end;

function head_in_tail(c: client_t): boolean;
begin
  return s.list[c].tail[s.list[c].head / ENTRIES].state != FREE;
end;

function head_ready(c: client_t): boolean;
begin
  return s.list[c].count > 0 & (head_in_buffer(c) | head_in_tail(c));
end;

function head_entry(c: client_t): instrument_t;
var w: word_t;
var e: entry_t;
begin
  w := s.list[c].head / ENTRIES;
  e := s.list[c].head % ENTRIES;
  if head_in_buffer(c) then
    return s.list[c].buffer.entry[e];
  end;
  return s.list[c].tail[w].entry[e];
end;

function list_entry(c: client_t; k: slot_t): instrument_t;
var w: word_t;
var e: entry_t;
begin
  w := k / ENTRIES;
  e := k % ENTRIES;
  if s.list[c].buffer.valid & s.list[c].buffer.word = w then
    return s.list[c].buffer.entry[e];
  end;
  if s.list[c].tail[w].state != FREE then
    return s.list[c].tail[w].entry[e];
  end;
  return s.list[c].ord[w][e];
end;

function copies(c: client_t; i: instrument_t): 0..4;
var n: 0..4;
begin
  n := 0;
  for k: slot_t do
    if slot_live(c, k) then
      if list_entry(c, k) = i then
        n := n + 1;
      end;
    end;
  end;
  if s.p3.valid then
    if s.p3.instrument = i & s.p3.newly[c] then
      n := n + 1;
    end;
  end;
  if s.q0.valid then
    if s.q0.client = c & s.q0.instrument = i then
      n := n + 1;
    end;
  end;
  if FAULT = 2 & s.q1.valid then
    if s.q1.client = c & s.q1.instrument = i then
      n := n + 1;
    end;
  end;
  return n;
end;

startstate
begin
  undefine s;
  s.p0.valid := false;
  s.p1.valid := false;
  s.p2.valid := false;
  s.p3.valid := false;
  s.q0.valid := false;
  s.q1.valid := false;
  s.prefetch.valid := false;
  s.config.state := IDLE;
  for c: client_t do
    for i: instrument_t do
      s.sub[c][i] := false;
      s.pend[c][i] := false;
      s.owed[c][i] := false;
      s.counted[c][i] := false;
    end;
    s.list[c].head := 0;
    s.list[c].count := 0;
    s.list[c].buffer.valid := false;
    for w: word_t do
      s.list[c].tail[w].state := FREE;
    end;
    s.order[c].count := 0;
    s.wait[c] := 0;
  end;
end;

-- One clock edge. A tick on feed_index enters P0 if feed is set, the client
-- pick_client is popped if pick is set and it is eligible, and ORD macro 0
-- serves writer first when both lists have a full tail word. The
-- configuration unit takes the first free edge.
procedure edge(feed: boolean; feed_index: instrument_t; pick: boolean; pick_client: client_t;
               choose: boolean; writer: client_t);
  var n: state_t;
  var i: instrument_t;
  var c: client_t;
  var w: word_t;
  var e: entry_t;
  var t: slot_t;
  var lvs_uses: uses_t;
  var pend_writes: uses_t;
  var sub_free: boolean;
  var ord_busy: boolean;
  var swap: tail_word_t;
  var word: ord_word_t;
  begin
    n := s;
    lvs_uses := 0;
    pend_writes := 0;

    -- Q2 output
    n.q1.valid := false;
    if s.q1.valid then
      c := s.q1.client;
      i := s.q1.instrument;
      undefine n.q1;
      n.q1.valid := false;
      if FAULT = 2 then
        pend_writes := pend_writes + 1;
        n.pend[c][i] := false;
      end;
    end;

    -- Q1 LVS read and pending clear
    if s.q0.valid then
      c := s.q0.client;
      i := s.q0.instrument;
      lvs_uses := lvs_uses + 1;
      assert s.pend[c][i] "pop of an instrument that is not pending";
      assert s.order[c].count > 0 & s.order[c].entry[0] = i "pop out of first-pending order";
      if s.order[c].count = 2 then
        n.order[c].entry[0] := s.order[c].entry[1];
      else
        undefine n.order[c].entry[0];
      end;
      undefine n.order[c].entry[1];
      n.order[c].count := s.order[c].count - 1;
      if FAULT != 2 then
        pend_writes := pend_writes + 1;
        n.pend[c][i] := false;
      end;
      n.owed[c][i] := false;
      n.q1.valid := true;
      n.q1.client := c;
      n.q1.instrument := i;
    end;

    -- pick and Q0
    undefine n.q0;
    n.q0.valid := false;
    if pick then
      c := pick_client;
      if head_ready(c) & (FAULT = 1 | (!s.p0.valid & !s.p1.valid)) then
        e := s.list[c].head % ENTRIES;
        n.q0.valid := true;
        n.q0.client := c;
        n.q0.instrument := head_entry(c);
        n.list[c].head := (s.list[c].head + 1) % SLOTS;
        n.list[c].count := s.list[c].count - 1;
        if e = ENTRIES - 1 & head_in_buffer(c) then
          undefine n.list[c].buffer;
          n.list[c].buffer.valid := false;
        end;
      end;
    end;

    -- P4 append into the tail words
    if s.p3.valid then
      i := s.p3.instrument;
      for a: client_t do
        if s.p3.newly[a] then
          t := (s.list[a].head + s.list[a].count) % SLOTS;
          w := t / ENTRIES;
          e := t % ENTRIES;
          assert s.list[a].count < INSTRUMENTS "append to a full list";
          if e = 0 then
            assert s.list[a].tail[w].state = FREE "tail word overrun";
          else
            assert s.list[a].tail[w].state = FILLING "tail word out of sequence";
          end;
          n.list[a].tail[w].entry[e] := i;
          n.list[a].tail[w].state := (e = ENTRIES - 1) ? FULL : FILLING;
          n.list[a].count := n.list[a].count + 1;
        end;
      end;
    end;

    -- ORD macro 0: prefetch data lands in the head buffer
    if s.prefetch.valid then
      c := s.prefetch.client;
      w := s.prefetch.word;
      n.list[c].buffer.valid := true;
      n.list[c].buffer.word := w;
      n.list[c].buffer.entry := s.list[c].ord[w];
    end;
    undefine n.prefetch;
    n.prefetch.valid := false;

    -- ORD macro 0: a full tail word is written ahead of any prefetch read
    ord_busy := false;
    for b: word_t do
      if choose & !ord_busy & s.list[writer].tail[b].state = FULL then
        ord_busy := true;
        n.list[writer].ord[b] := s.list[writer].tail[b].entry;
        undefine n.list[writer].tail[b];
        n.list[writer].tail[b].state := FREE;
      end;
    end;
    for a: client_t do
      for b: word_t do
        if !ord_busy & s.list[a].tail[b].state = FULL then
          ord_busy := true;
          n.list[a].ord[b] := s.list[a].tail[b].entry;
          undefine n.list[a].tail[b];
          n.list[a].tail[b].state := FREE;
        end;
      end;
    end;
    for a: client_t do
      if !ord_busy & s.list[a].count > 0 & !head_ready(a)
         & !(s.prefetch.valid & s.prefetch.client = a) then
        ord_busy := true;
        n.prefetch.valid := true;
        n.prefetch.client := a;
        n.prefetch.word := s.list[a].head / ENTRIES;
      end;
    end;

    -- P3 LVS write and pending set
    undefine n.p3;
    n.p3.valid := false;
    if s.p2.valid then
      i := s.p2.instrument;
      lvs_uses := lvs_uses + 1;
      pend_writes := pend_writes + 1;
      n.p3.valid := true;
      n.p3.instrument := i;
      for a: client_t do
        n.p3.newly[a] := s.p2.subscribed[a] & !s.p2.pending[a];
        if s.p2.subscribed[a] then
          n.owed[a][i] := true;
        end;
        if n.p3.newly[a] then
          n.pend[a][i] := true;
          assert n.order[a].count < INSTRUMENTS "more pending bits than instruments";
          n.order[a].entry[n.order[a].count] := i;
          n.order[a].count := n.order[a].count + 1;
        end;
      end;
    end;

    -- P2 reads SUB, PEND and LVS
    undefine n.p2;
    n.p2.valid := false;
    if s.p1.valid then
      i := s.p1.instrument;
      lvs_uses := lvs_uses + 1;
      n.p2.valid := true;
      n.p2.instrument := i;
      for a: client_t do
        n.p2.subscribed[a] := s.sub[a][i];
        n.p2.pending[a] := s.pend[a][i];
      end;
    end;

    -- P1 and P0
    n.p1 := s.p0;
    undefine n.p0;
    n.p0.valid := false;
    if feed then
      n.p0.valid := true;
      n.p0.instrument := feed_index;
    end;

    -- configuration on an edge where no tick reads SUB and PEND
    sub_free := !s.p1.valid;
    if sub_free & (s.config.state = REQUEST | s.config.state = WRITE) then
      c := s.config.client;
      i := s.config.instrument;
      switch s.config.state
      case REQUEST:
        if s.config.operation = QUERY then
          n.config.subscribed := s.sub[c][i];
          n.config.pending := s.pend[c][i];
          n.config.state := DONE;
        else
          n.config.word := s.sub;
          if FAULT = 3 & s.config.operation = UNSUBSCRIBE then
            n.config.pending := s.pend[c][i];
          end;
          n.config.state := WRITE;
        end;
      case WRITE:
        if FAULT != 3 | !s.p2.valid then
          if FAULT = 3 & s.config.operation = UNSUBSCRIBE & s.config.pending then
            n.config.subscribed := s.sub[c][i];
          else
            n.sub := s.config.word;
            n.sub[c][i] := (s.config.operation = SUBSCRIBE);
            n.config.subscribed := (s.config.operation = SUBSCRIBE);
          end;
          undefine n.config.word;
          n.config.state := DONE;
        end;
      else
      end;
    end;

    -- one access per port and edge
    assert lvs_uses <= 1 "LVS bank accessed twice at one edge";
    assert pend_writes <= 1 "PEND write port used twice at one edge";

    -- forget list entries that are no longer live
    for a: client_t do
      for k: slot_t do
        if (k + SLOTS - n.list[a].head) % SLOTS >= n.list[a].count then
          w := k / ENTRIES;
          e := k % ENTRIES;
          undefine n.list[a].ord[w][e];
          if n.list[a].tail[w].state != FREE then
            undefine n.list[a].tail[w].entry[e];
          end;
          if n.list[a].buffer.valid then
            if n.list[a].buffer.word = w then
              undefine n.list[a].buffer.entry[e];
            end;
          end;
        end;
      end;
    end;

    -- edges that a non-empty list has waited for its head entry
    for a: client_t do
      if s.list[a].count > 0 & !head_ready(a) & s.wait[a] <= HEAD_WAIT then
        n.wait[a] := s.wait[a] + 1;
      else
        n.wait[a] := 0;
      end;
    end;

    -- ORD rows are interchangeable, so each list is turned to keep its head in word 0
    for a: client_t do
      if n.list[a].head >= ENTRIES then
        n.list[a].head := n.list[a].head - ENTRIES;
        swap := n.list[a].tail[0];
        n.list[a].tail[0] := n.list[a].tail[1];
        n.list[a].tail[1] := swap;
        word := n.list[a].ord[0];
        n.list[a].ord[0] := n.list[a].ord[1];
        n.list[a].ord[1] := word;
        if n.list[a].buffer.valid then
          n.list[a].buffer.word := WORDS - 1 - n.list[a].buffer.word;
        end;
        if n.prefetch.valid then
          if n.prefetch.client = a then
            n.prefetch.word := WORDS - 1 - n.prefetch.word;
          end;
        end;
      end;
    end;

    s := n;
end;

function full_tail(c: client_t): boolean;
begin
  return exists w: word_t do s.list[c].tail[w].state = FULL end;
end;

function both_full(): boolean;
begin
  return forall c: client_t do full_tail(c) end;
end;

-- clock edges, with a choice of ORD writer only when both lists have a full tail word
rule "edge"
  !both_full()
==>
var i: instrument_t; c: client_t; c0: client_t;
begin
  undefine i;
  undefine c;
  undefine c0;
  edge(false, i, false, c, false, c0);
end;

ruleset i: instrument_t do
  rule "edge, tick"
    !both_full() & !s.p0.valid
  ==>
  var c: client_t; c0: client_t;
  begin
    undefine c;
    undefine c0;
    edge(true, i, false, c, false, c0);
  end;
end;

ruleset c: client_t do
  rule "edge, pick"
    !both_full()
  ==>
  var i: instrument_t; c0: client_t;
  begin
    undefine i;
    undefine c0;
    edge(false, i, true, c, false, c0);
  end;
end;

ruleset i: instrument_t; c: client_t do
  rule "edge, tick and pick"
    !both_full() & !s.p0.valid
  ==>
  var c0: client_t;
  begin
    undefine c0;
    edge(true, i, true, c, false, c0);
  end;
end;

ruleset writer: client_t do
  rule "edge, writer first"
    both_full()
  ==>
  var i: instrument_t; c: client_t;
  begin
    undefine i;
    undefine c;
    edge(false, i, false, c, true, writer);
  end;

  ruleset i: instrument_t do
    rule "edge, tick, writer first"
      both_full() & !s.p0.valid
    ==>
    var c: client_t;
    begin
      undefine c;
      edge(true, i, false, c, true, writer);
    end;
  end;

  ruleset c: client_t do
    rule "edge, pick, writer first"
      both_full()
    ==>
    var i: instrument_t;
    begin
      undefine i;
      edge(false, i, true, c, true, writer);
    end;
  end;

  ruleset i: instrument_t; c: client_t do
    rule "edge, tick and pick, writer first"
      both_full() & !s.p0.valid
    ==>
    begin
      edge(true, i, true, c, true, writer);
    end;
  end;
end;

-- host requests, one outstanding per partition
ruleset c: client_t; i: instrument_t; op: operation_t do
  rule "host request"
    s.config.state = IDLE
  ==>
  begin
    if op = SUBSCRIBE then
      s.counted[c][i] := true;
    end;
    s.config.state := REQUEST;
    s.config.operation := op;
    s.config.client := c;
    s.config.instrument := i;
  end;
end;

rule "host takes the result"
  s.config.state = DONE
==>
var c: client_t;
var i: instrument_t;
begin
  c := s.config.client;
  i := s.config.instrument;
  if s.config.operation = QUERY & !s.config.subscribed & !s.config.pending then
    s.counted[c][i] := false;
  end;
  if FAULT = 3 & s.config.operation = UNSUBSCRIBE & !s.config.pending then
    s.counted[c][i] := false;
  end;
  undefine s.config;
  s.config.state := IDLE;
end;

-- checks
invariant "pending bit set exactly while the instrument is in the list or between P3 and P4 or at Q0"
  forall c: client_t do forall i: instrument_t do
    copies(c, i) = (s.pend[c][i] ? 1 : 0)
  end end;

invariant "pending order matches the list"
  forall c: client_t do
    s.order[c].count = s.list[c].count
      + ((s.p3.valid & s.p3.newly[c]) ? 1 : 0)
      + ((s.q0.valid & s.q0.client = c) ? 1 : 0)
  end;

invariant "a notified client has an update coming"
  forall c: client_t do forall i: instrument_t do
    s.owed[c][i] -> s.pend[c][i]
  end end;

invariant "pending bits stay within the host's counted set"
  forall c: client_t do forall i: instrument_t do
    (s.pend[c][i] | s.sub[c][i]) -> s.counted[c][i]
  end end;

invariant "a list waits a bounded time for its head entry"
  forall c: client_t do
    s.wait[c] <= HEAD_WAIT
  end;
