Model checking of the tick and pop protocol
===========================================

A partition keeps three pieces of protocol state per client and instrument: the SUB bit, the PEND bit and the
instrument's place in the client's order list, next to the LVS slot that holds the newest payload. Ticks write them
in the tick pipeline (P0 to P4), pops in the drain pipeline (Q0 to Q2), and subscription requests from the host in
between. We check this protocol with two Murphi models in ``model/murphi``, both at the smallest size at which
requests collide: two clients and two instruments that are the two halves of one LVS word (instruments 0 and 4, say,
which share LVS bank 0, row 0, one SUB word and one PEND word). ``make model`` runs them with rumur through
``model/murphi/run.sh``. It needs the Debian package ``rumur`` and a C compiler, and it fails on a missing tool, an
error in a model or a run longer than five minutes.

Message model
-------------

``tfe_messages.m`` treats the bank as one agent that handles a tick, a pop or a subscription request atomically. It
holds, per client and instrument, the SUB and PEND bits, the list contents and the last value (one bit of payload
that every tick flips). The messages are:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Message
     - From, to
     - Effect
   * - tick
     - feed, bank
     - Writes the LVS slot. For each subscribed client whose PEND bit is clear, sets the bit and sends an append.
   * - append
     - bank, list
     - Adds the instrument at the tail of the client's list (FIFO per client).
   * - pop
     - list, bank
     - Takes the head entry when the client is ready and has a credit, or when the client is being flushed.
   * - update
     - bank, client
     - Carries the LVS value read when the pop reached the bank. A flush pop sends none.
   * - subscribe, unsubscribe, query, flush
     - host, partition
     - One request at a time. Unsubscribe always clears SUB. Query returns SUB and PEND of one moment.

A message that its receiver does not expect stops the run: a pop for an instrument whose PEND bit is clear, an
append of an instrument that the list already holds, or an append to a full list. The host follows the cap rule with
a cap of one instrument per client (256 in the design). An instrument counts against the cap from its subscribe
until a query returns both bits clear.

Pipeline model
--------------

``tfe_pipeline.m`` has one rule per clock edge and moves every register of both pipelines at once. The inputs of an
edge are free choices: a tick on either instrument (at most every other edge), a pick of either client (a client that
is not ready is a pick that is not made), and which list ORD macro 0 serves first when both have a full tail word. The
tables are the SUB word, the PEND word, the LVS bank as a single-port resource, and for each client a list with its
head and count, two tail words, a head buffer and the ORD words behind them. The configuration unit does a
read-modify-write of the SUB word for subscribe and unsubscribe and reads SUB and PEND at one edge for a query.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - What the model does
   * - P0, P1
     - The tick is registered twice. The pick sees both registers.
   * - P2
     - SUB, PEND and LVS are read. The configuration unit may only use an edge without a P2 read.
   * - P3
     - newly = subscribed AND NOT pending is registered, LVS is written and the newly bits of PEND are set.
   * - P4
     - Each client in newly appends to its current tail word. A word that fills waits for its ORD write.
   * - Q0
     - The picked client's head entry leaves its head buffer, or its tail word if that is not written yet. The pick
       requires the head entry at hand and no tick at P0 or P1.
   * - Q1
     - LVS is read and the PEND bit is cleared.
   * - Q2
     - The update is output.

Every edge is checked for more than one access to the LVS bank and for more than one write to the PEND word.
ORD macro 0 writes a full tail word if there is one and otherwise prefetches a written word into a head buffer, with
the data landing one edge later.

What is checked
---------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Property
     - Message model
     - Pipeline model
   * - pending bit set exactly while listed
     - PEND set iff the instrument is in the list, in an append or in a pop, once
     - PEND set iff the instrument is in the list, between P3 and P4, or at Q0, once
   * - no duplicate or lost entry
     - same check, plus pop and append checks at the receiver
     - same check, plus tail word overrun and sequence checks
   * - latest payload (data)
     - a client notified by a tick has its PEND bit set until a pop reads LVS after that tick
     - same, at the P3 and Q1 edges
   * - first-pending order
     - pops clear PEND bits in the order they were set
     - same
   * - cap and unsubscribe
     - PEND and SUB stay within the host's counted set, at most one per client
     - PEND and SUB stay within the host's counted set
   * - ports
     -
     - one LVS access and one PEND write per edge
   * - deadlock
     - every list and channel can still drain (rumur liveness) and no state is stuck
     - no state is stuck, and a non-empty list waits at most four edges for its head entry

Results
-------

Both models run with four threads. The fault variants are the same files with the constant ``FAULT`` set by
``run.sh``, which expects each to stop on the named check.

.. list-table::
   :header-rows: 1
   :widths: 24 12 40 12 12

   * - Model
     - FAULT
     - Outcome
     - States
     - Time
   * - tfe_messages
     - 0
     - no error
     - 4,871,789
     - 102 s
   * - tfe_messages
     - 1
     - pending bit invariant, trace of 4 rules
     -
     - < 1 s
   * - tfe_messages
     - 2
     - counted set invariant, trace of 7 rules
     -
     - < 1 s
   * - tfe_pipeline
     - 0
     - no error
     - 5,444,808
     - 158 s
   * - tfe_pipeline
     - 1
     - LVS bank accessed twice, trace of 11 edges
     -
     - < 1 s
   * - tfe_pipeline
     - 2
     - notified client without update, trace of 14 edges
     -
     - < 1 s
   * - tfe_pipeline
     - 3
     - counted set invariant, trace of 5 edges
     -
     - < 1 s

Most of the message model's time is the liveness proof (about half). A whole ``make model`` takes about six
minutes. The search is parallel, so a failing trace can come out a few rules longer or shorter from one run to the
next. The lengths above count the clock edges (pipeline) or rules (messages) of one run.

The variants are:

1. Messages, FAULT 1: a tick appends for every subscribed client, pending or not. Two ticks on a subscribed
   instrument put it in flight twice.
2. Messages, FAULT 2: the host stops counting an instrument when its unsubscribe completes. Subscribe, tick,
   unsubscribe, and the host then holds a pending instrument outside its count.
3. Pipeline, FAULT 1: the pick ignores the ticks at P0 and P1. A pop's Q1 meets a tick's P2 on the shared LVS bank.
4. Pipeline, FAULT 2: the pop clears PEND at Q2 instead of Q1. A tick whose P2 is the pop's Q2 reads the bit still
   set, does not append, and writes its payload after the pop has read LVS. The client never gets that payload.
5. Pipeline, FAULT 3: an earlier unsubscribe rule. The unsubscribe samples PEND with its SUB read
   and is refused if the bit is set. A tick reads SUB at edge k, and the unsubscribe reads SUB and PEND at k+1,
   which is the tick's P3, so the register file returns the old clear bit. The unsubscribe writes SUB at k+2 and
   succeeds, and the host stops counting an instrument that is pending.

What the models leave out
-------------------------

Both models leave out reset, initialization, BIST, the directory and the top. The message model gives each client its
own credits (two) instead of the partition's shared output buffer, and its lists never reach the refusal of a full
list because the host keeps the cap.

The pipeline model was cut down to finish within five minutes:

* ORD words hold two entries and a list is a ring of two words, against four entries and 64 words. With four entries
  the search passed 4.8 million states at 290 s without finishing.
* Payload values and the merge of the two LVS halves are left out. LVS is a port, and the newest payload is checked
  through the PEND bit of every notified client (see the table above). Because ticks are two edges apart, the read at
  P2 of one tick always follows the write at P3 of the one before.
* Flush, the output buffer and its credits are left out. Q2 always delivers.
* Only one bank and two clients of ORD macro 0 are modelled. Four clients on one macro (finding 1 of the design
  review) are covered by the testbench run for that finding.
* The liveness proof was too slow at this size (about 1,300 of 3.5 million constraints per second), so progress is
  checked as a bound on the head wait. A bank that takes ticks at the full rate can still hold its pops back for as
  long as the burst lasts, which the specification accepts.
* The round-robin pick is replaced by any choice, which includes it.

Decisions
---------

Writing the models forced these choices, which the RTL must follow:

* The pending bit invariant at cycle level includes the entry between P3 and P4 (newly registered, not yet appended)
  and the popped entry at Q0 (PEND is cleared at Q1). An RTL assertion should use this form.
* A pop clears PEND at Q1, at the same edge as its LVS read. FAULT 2 shows one edge later is wrong.
* The bank check by the ticks at P0 and P1 is exact for a pop whose Q1 follows its pick by two edges. Nothing may
  stall a pop between the pick and Q1.
* The head entry comes from the head buffer if it holds the head's word, otherwise from the tail word if that word is
  not yet written. Only written words are prefetched. The head buffer is invalidated when the head leaves its word.
  ORD writes go ahead of prefetch reads.
* Subscribe, unsubscribe and query use any edge without a tick's P2 read, because only P2 uses the SUB port and the
  PEND read port. A query at a tick's P3 edge returns the bit before that tick, which is safe: after an unsubscribe
  no later P3 can set the bit, since its P2 read the cleared SUB. Excluding the P3 edges as well would also be safe,
  but a bank that takes ticks at the full rate would then leave no edge, and a query would wait for the whole burst.
* The host counts an instrument from its subscribe until a query returns SUB and PEND both clear.
* Image and update ticks act alike, so the models have one kind of tick.

Findings
--------

1. The head wait after a tail word is written under the head. When a tail word that holds the head is written to ORD,
   the head entry is at hand again only after a prefetch, so the pick waits. With two clients filling their words on
   the same tick the wait is four edges (two writes, then two prefetch reads and the head buffer load). With four
   clients on one macro it grows to about eight edges. The protocol stays correct, but the drain loses those edges.
   Loading the written word into the head buffer when it holds the head would remove the wait.
2. Refusal of a full list must be decided at P3. The pending bit is set at P3, so a refusal at P4 would leave the
   bit set with no entry, and the client would never get that instrument again. The P3 stage must compare the list's
   count, plus its entry at P4, with 256 and leave the PEND bit clear, which the RTL does. The models do not reach a
   full list, since the host keeps the cap.
3. Excluding P3 edges for the query is not needed (see Decisions), and it lets a query starve behind a hot bank.
   The RTL's configuration unit reads at any edge without a tick's P2 read, as the model does, and the testbench's
   ``query_hot_bank`` run queries a bank under full-rate ticks.

Directed tests
--------------

Each counterexample becomes a test for the testbench. Instruments 0 and 4 below share LVS bank 0, row 0, and the
P0 edge of a tick is five edges after its feed beat is accepted.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - From
     - Test
   * - Pipeline FAULT 1
     - Client 0 is subscribed to instrument 0 with an update pending and ``client_ready`` high. Ticks on instrument 4
       arrive every second cycle so that one is always at P0 or P1 when client 0 could be picked, then stop. Client 0
       must receive instrument 0 once, after the ticks stop, with the newest payload, and an assertion must see one
       LVS access per edge throughout.
   * - Pipeline FAULT 2
     - Client 0 is subscribed to instrument 4 with an update pending. A tick on instrument 4 is timed so that its P2
       is one edge after the pop's Q1 (and also at the Q1 edge and one edge before). Client 0 must receive two updates
       when the tick comes after the pop, the second with the new payload, and one update with the new payload when
       it comes before.
   * - Pipeline FAULT 3
     - Client 0 is subscribed to instrument 4, and a tick on instrument 4 is sent with client 0 not ready. An
       unsubscribe of (0, 4) is sent so that its SUB read lands on each edge around the tick's P2 and P3 in turn.
       A query right after the unsubscribe must return pending 1 whenever the tick saw the subscription, and pending
       0 only after the update has left or when the tick did not see it.
   * - Messages FAULT 1
     - Client 0 is subscribed to instrument 0 and not ready. Three ticks arrive on instrument 0, then client 0 becomes
       ready. Client 0 must receive exactly one update, with the third payload.
   * - Messages FAULT 2
     - Client 0 holds 256 subscriptions with all of them pending and is not ready. It unsubscribes one, and the host
       model subscribes a new instrument only after a query shows the old one clear. With ticks on every instrument
       throughout, the overflow counter must stay 0 and every update must arrive.
   * - Finding 1
     - Clients 0 to 3 subscribe to the same instruments, with their heads inside the tail words that one tick fills.
       The gap between consecutive updates of a client is measured, and must stay within the figure the
       specification gives.
   * - Finding 2
     - With the cap broken (257 subscriptions of client 0, not ready), 257 ticks on distinct instruments give one
       refused append and an overflow count of 1. After a full drain, another tick on the refused instrument must
       produce its update.
   * - Finding 3
     - Client 3 of partition 2 is subscribed to two of four instruments in bank 0 and not ready. The feed offers
       beats on the four back to back, so the bank takes a tick every second cycle. About 100 cycles into the burst,
       the host queries that client on one of its instruments, a client of another partition on a bank-0 instrument
       that it holds but that is never ticked, and a client with no subscription on a ticked one. Each ``SUB_ACCESS``
       must complete within six wait states while the burst still runs, with ``SUB_RESULT`` at 1 and 1, 1 and 0,
       and 0 and 0.
