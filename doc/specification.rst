Sumbing-TFE specification
=========================

Sumbing-TFE is a market-data tick fan-out and conflation engine. It takes decoded feed messages, finds each
instrument's dense index in a hashed directory, and broadcasts the tick down a spine to eight partitions. Every
partition keeps the newest payload of each instrument and, for each of its clients, a list of instruments with an
update pending. A drain scheduler walks those lists and sends each ready client the latest payload of each pending
instrument. A client that falls behind therefore sees fewer updates, never stale ones. The appliance ASIC carries two
engines, one per egress group.

The engine is built in ASAP7 for 943 ps (1.06 GHz) at SS, 0.63 V and 100 C, with hold also checked at
FF. Ports, registers and the exact behaviour at them are given in the interface description.

Sizes
-----

The feed delivers at most one message every two cycles, which is 530 M messages/s. The directory maps 16-bit locate
codes to 2,048 instruments. Each partition serves ``CLIENTS`` clients (16 planned, 12 to 20 accepted), so one engine
serves 128 clients at 16, and each partition emits up to one update per cycle.

Every partition holds four memories. The last-value store (LVS) keeps two 64-bit payloads per 128-bit word. SUB keeps
the subscribed bits, PEND the pending bits, and ORD the per-client order lists with four 16-bit entries per word.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 60

   * - Memory
     - Macro
     - Count
     - Slicing by instrument index and client
   * - LVS
     - fakeram_256x128
     - 4
     - Bank index[1:0], row index[10:3], half index[2]
   * - SUB
     - fakeram_256x128
     - 1
     - Row index[10:3], 16-bit client lane index[2:0]
   * - PEND
     - fakeregfile_128x64
     - 4
     - Bank index[1:0], row index[10:4], 16-bit client lane index[3:2], written with a bit mask
   * - ORD
     - fakeram_256x64
     - 4
     - Macro client[3:2], row {client[1:0], slot[5:0]}, four 16-bit entries per word

LVS and PEND are banked by the same index bits, so one bank check covers both. A client's list is a ring of 64 words,
or 256 entries, which matches the host's cap of 256 subscriptions per client. The 128 bits of a SUB word hold eight
instruments of 16 clients, and the 64 bits of a PEND word hold four instruments of 16 clients.

Sixteen clients fill the lanes exactly. Above 16 the RTL adds a second SUB macro and a second set of four PEND macros
for clients 16 to 31, and one ORD macro for each further group of four clients. The counts follow from ``CLIENTS`` in
package ``tfe_pkg``, which both levels import.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 18 18

   * - CLIENTS
     - LVS
     - SUB
     - PEND
     - ORD
     - MACROS (partition)
     - Engine macros
   * - 12
     - 4
     - 1
     - 4
     - 3
     - 12
     - 98
   * - 16
     - 4
     - 1
     - 4
     - 4
     - 13
     - 106
   * - 20
     - 4
     - 2
     - 8
     - 5
     - 19
     - 154

The engine count adds the two 2048 x 39 directory macros to eight partitions, so 8 x 13 + 2 = 106 at 16 clients.

Top pipeline
------------

Edge 0 is the rising edge that takes a feed beat. A tick moves one station per edge, with no stall, from the feed
register at the spine's south end to the slot write in the partition.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Edge
     - Station
     - Work up to this edge
   * - 0
     - Feed register
     - Beat taken, type, locate code and payload registered
   * - 1
     - Directory read
     - Both hashes computed, both ways read, stash compared
   * - 2
     - Directory data
     - Way words registered
   * - 3
     - Broadcast register
     - SEC-DED correction, locate compare, select, drop decision
   * - 4
     - Pair tap station
     - Tick carried up the spine to one station per pair
   * - 5
     - P0
     - Partition input register
   * - 6
     - P1
     - Lookup station beside the macros
   * - 7
     - P2
     - SUB, PEND and LVS bank read
   * - 8
     - P3
     - LVS slot write and masked PEND write

The directory is read once per beat, at most every other cycle. Host directory accesses and the initialization sweep
use the cycles in between, so configuration never stalls the feed.

Partition pipelines
-------------------

The tick pipeline is fixed in length and never stalls.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Tick
   * - P0
     - The tick is registered at the spine edge.
   * - P1
     - The tick is registered again at the lookup station. Its bank (index[1:0]) is now known to the drain scheduler.
   * - P2
     - The SUB word, the PEND word of the tick's bank and the LVS word of its bank are read.
   * - P3
     - The tick computes newly = subscribed AND NOT pending AND NOT full for its client lanes, merges the payload
       into its half of the LVS word, and writes the LVS word and the newly bits of PEND (masked). Newly is
       registered. A client whose list is full is refused here, so its pending bit is never set.
   * - P4
     - Each client in newly appends the index to its list. The refusals of the tick are added to the partition's
       overflow counter one edge later.

The LVS read data feeds the write data of the same macro, whose pins lie on one edge, so the read-modify-write stays
local. Because ticks come at least two cycles apart, the next tick's read at P2 always follows the previous tick's
write at P3.

Appends collect in two tail words of four entries per client, because the ORD macros have no write mask. A word is
written when it fills. We need two tail words because the four clients of one ORD macro can fill their words on the
same tick, and the single port then needs four edges to write them. During those edges at most two more ticks arrive,
and they land in the second tail word. ORD writes go ahead of head prefetch reads, and a pop can take an entry from a
tail word that is not yet written.

The port load follows from the rates. At the full feed rate a macro sees four ticks per eight edges, so each of its
four clients fills at most one word, which is four writes. The drain pops at most eight entries per eight edges, which
is two prefetch reads of four entries. Six of eight port cycles are used in the worst case.

The drain pipeline issues at most one pop per cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Pop
   * - Q0
     - The scheduler picks, round robin, a client whose ``client_ready`` bit is high (through its input register),
       whose list is not empty, whose head entry's bank is free at Q1, and for which an output credit is free. The
       head entry is taken from that client's prefetched head buffer.
   * - Q1
     - The pop reads the LVS word of its bank and clears the client's pending bit with a masked PEND write.
   * - Q2
     - The payload half is selected and the update word is registered toward the outer edge, where it enters the
       output buffer. The buffer's head drives ``egress_valid`` and ``egress_data`` from flops.

``egress_ready`` and ``client_ready`` arrive 424 ps into the cycle and are registered before they steer the pick, so
pops are issued against credits for free output buffer entries. A credit is taken at Q0 and comes back after its
update is transferred and the registered ``egress_ready`` has been seen. To sustain one update per cycle the buffer
needs one entry per cycle of that loop from pick to output and back, which is at least four, and it has four. The
number of updates that can still leave for a client after its ``client_ready`` bit falls is given in the interface
description.

The update word is {sequence[15:0], client[4:0], index[10:0], payload[63:0]}. The sequence counts the client's updates
and restarts at 0 after reset and BIST.

Ordering at a bank
------------------

A tick holds its LVS and PEND bank at P2 and P3, and no pop may use that bank at either edge. The ticks at P0 and P1
give the scheduler two edges of notice. Every tick and pop on one instrument is therefore ordered at its bank, and
the order decides the outcome:

* A pop before the tick clears the pending bit and sends the old payload. The tick then finds the bit clear, sets it
  and appends, so the new payload follows.
* A pop after the tick reads the new payload. The tick found the bit set and did not append.

This keeps one invariant: a client's pending bit for an instrument is set exactly while the instrument is in the
client's list. No list then holds an instrument twice, and no list holds more entries than the client has
subscriptions plus recently unsubscribed instruments still pending. The host keeps that sum at or below 256, so a
list never wraps onto unpopped entries. A full list refuses an append and leaves the pending bit clear, which keeps
the invariant even if the host breaks the cap. The refusal must be decided at P3, where the pending bit is written.
A refusal at P4 would come after the bit is set and leave it set with no list entry, so the client would never get
that instrument again.

The protocol of ticks, pops and subscription changes is model-checked in Murphi (``make model``) at two instruments
that share an LVS word and two clients. One model covers the messages and one the tick and drain pipelines cycle by
cycle. Their results, what they leave out and the decisions they forced are given in ``doc/model_checking.rst``
(Model checking of the tick and pop protocol).

Conflation and its limits
-------------------------

Conflation is what lets a partition emit one update per cycle while ticks arrive for up to 16 clients each. At the
full feed rate a partition can receive 530 M ticks/s, each notifying up to 16 clients, which is up to 8.5 G
notifications/s against a drain of 1.06 G updates/s. The excess is absorbed because a tick on an instrument that is
already pending only overwrites the LVS slot. Lists grow to at most one entry per subscription, and then every tick
conflates.

At the full feed rate exactly one bank is held at every edge, since each tick holds its bank for two edges and ticks
come every two edges. With ticks spread over the banks, three banks in four are free at any edge, and the bank-aware
pick keeps the drain at one update per cycle while ready clients have heads in free banks.

A bank that takes ticks at the full rate (for example every tick on instruments 0, 4, 8 and so on, all in bank 0) has
no free edge, and pops whose head lies in it wait. Each client's list is served in order, so a client whose head lies
in that bank stops altogether until the feed moves elsewhere, while clients whose heads lie in other banks keep
draining. Nothing is lost. The waiting instruments stay pending, further ticks only overwrite their slots, and each
client gets the latest payload when the bank frees up. This is a limit of the design, and the testbench covers it.

Configuration
-------------

The host loads the directory and the subscriptions over APB, and every such access crosses into the core domain
through one request and acknowledge crossing.

The host places codes by cuckoo insertion in software, using the hash functions and the seeds it loaded. Two ways of
2,048 rows for 2,048 codes sit at the cuckoo limit, and some sets of codes have no placement for any fixed linear hash
(six codes can map to two rows of one way and three of the other). The eight-entry stash takes the few codes that fit
neither way, and the host picks new seeds when a set still cannot be placed.

Subscriptions change one client and instrument at a time. A subscribe or unsubscribe is a read-modify-write of the
SUB word on edges that no tick uses for its P2 read. Unsubscribe only clears the bit. A pending entry drains normally,
and the host counts it against the client's cap until a query shows the pending bit clear. A query reads the
subscribed and pending bits at one edge without a tick's P2 read. At a tick's P3 edge on the same bank the register
file returns the PEND word as it was before that edge's write, so the query sees the bank wholly before that tick. A
flush empties a client's list without output, popping as if the client were ready, which frees a list held by a
client that is not ready.

Ticks come at least two cycles apart, so at most every other edge is a P2 edge. Each SUB or PEND access of a
subscribe, unsubscribe or query therefore waits for at most one edge under any feed, and the request completes within
the wait states that the interface gives under traffic. A flush is different, because its pops avoid the tick's P2 and
P3 edges on their bank like any other pop. While a bank takes ticks at the full rate, a flush whose list holds an
entry of that bank does not end, and a ``SUB_ACCESS`` to its partition waits with it. The host therefore reads
``FLUSH_BUSY`` before it sends the next subscription request to that partition.

Initialization, BIST and modes
------------------------------

After a core reset the top writes valid 0 (with its check bits) to all 2,048 rows of both directory ways, which takes
2,048 cycles. Each partition clears SUB and PEND, empties its lists and zeroes the sequence numbers in 256 cycles and
raises ``cfg_init_done``. The engine takes no beat and serves no core-side access until all of this has finished, so
nothing the host writes can be erased by the sweep.

Memory BIST runs at the functional clock. A sequencer at the top tests the two directory macros, and each partition
has its own March engine with a mux on the address, write data and control of every macro and a comparator on every
read port. The algorithm is March C- (10N). Each PEND macro gets one more element that checks the bit mask. All macros
of a partition run from one address generator, and a macro of 128 rows takes part only while the address is below
128. Every macro has a sticky fail bit.

The core sequences the change into and out of BIST, so ``bist_enable`` changes only while no macro is accessed:

1. Stop taking feed beats, and wait until the lookup pipeline, the pair stations and any subscription request or
   flush are finished, then 32 more cycles, so the last tick has passed P3 in every partition.
2. Raise ``bist_enable``, wait 8 cycles, then start the partitions and the directory March. A partition picks no new
   pop once it sees ``bist_enable`` and lets the pops already picked finish. Up to five updates already in its output
   buffer leave under ``egress_ready``, during and after BIST.
3. When all are done, record the fail bits, wait 8 cycles and lower ``bist_enable``.
4. Run initialization, then return to service.

Pending updates are dropped, because BIST overwrites every macro. ``bist_enable`` is registered in the partition and
again beside every macro's mux, so its change is an ordinary single-cycle path that is timed in every mode. The 8-cycle
waits cover the two flop stages, and an RTL assertion checks that no macro is accessed from the functional side in the
cycles around a change.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Mode
     - Clocks
     - Conditions
   * - ``func``
     - ``clk`` 943 ps, ``apb_clk`` 10 ns
     - Functional traffic, ``scan_en`` 0, ``test_mode`` 0
   * - ``bist``
     - ``clk`` 943 ps, ``apb_clk`` 10 ns
     - March engines run, feed and drain stopped, ``scan_en`` 0, ``test_mode`` 0
   * - ``shift``
     - ``clk`` and ``apb_clk`` 5 ns, in phase
     - ``scan_en`` 1, ``test_mode`` 1

Because ``bist_enable`` reaches every macro through its own flop, no mode holds it constant, and both inputs of every
BIST mux are timed in ``func`` and ``bist`` alike.

Test
----

The design has full scan with synchronous resets only, because ASAP7 scan flops have no asynchronous reset. The raw
resets pass through two-flop synchronizers, and ``test_mode`` selects the raw port reset instead, so the reset is
controlled from the pin during scan. Each partition registers its reset once more, and ``test_mode`` bypasses that
register as well. Scan flops are swapped in and stitched by our own OpenDB script, because
``scan_replace`` fails on ASAP7.

There are 12 chains in each partition and 4 at the top, 100 in all, each between its own ``scan_in`` and
``scan_out`` port, so no chain leaves its partition. Chains 12p to 12p+11 lie in partition p and chains 96 to 99 at
the top. All 100 shift together, so the longest chain may be at most 10% longer than the shortest across the engine.

With F\ :sub:`p` flops in a partition and F\ :sub:`t` at the top, the partition chains are F\ :sub:`p`/12 long and the
top chains F\ :sub:`t`/4. Keeping them within 10% of each other needs 0.30 F\ :sub:`p` <= F\ :sub:`t` <= 0.37
F\ :sub:`p`, or about one third of a partition's flops at the top. Synthesis of the RTL at commit dd15676 with
yosys counts 5,159 flops in a partition (12 chains of 430) and 1,793 at the top (4 chains of 448), with the four
pair tap stations kept apart. The top is 0.35 of a partition, and its chains are 4.2% longer than the partition's.
The overflow counters moved from the top into the partitions for this balance, and because the architecture places
them there. The pair tap stations (84 flops each) remain the lever if the top grows, because the broadcast register
can reach the farthest pair in one cycle.

The top's four chains also carry the APB-domain flops. In ``shift`` both clocks run at 5 ns in phase, and a lockup
latch (DLLx1) sits wherever a chain passes from one clock to the other. Clock gates are ICGx1 cells behind the
``tfe_clock_gate`` wrapper, with the test enable tied to ``scan_en`` so that every gated flop shifts.

Floorplan
---------

The partition outline follows from its cell and macro area at 52% utilization. Utilization is the area of the
standard cells of the synthesized netlist, each flop counted as its scan twin (SDFH), plus the area of the SRAM
macros, over the core area. Buffers, clock-tree cells, tap and fill cells that the flow adds later are not counted,
so the figure is known before the floorplan is drawn. The floorplan script sizes the core from it at an aspect of
1.4 and rounds up to whole rows and sites, and ``scripts/check_utilization.py`` measures it on the built core.

.. list-table::
   :header-rows: 1
   :widths: 30 20 15 15 20

   * - Macro
     - Size (um)
     - Area (um2)
     - Count
     - Total (um2)
   * - fakeram_256x128 (LVS, SUB)
     - 16.72 x 84
     - 1,404.5
     - 5
     - 7,022.4
   * - fakeram_256x64 (ORD)
     - 16.72 x 42
     - 702.2
     - 4
     - 2,809.0
   * - fakeregfile_128x64 (PEND)
     - 8.36 x 33.6
     - 280.9
     - 4
     - 1,123.6
   * - Macros
     -
     -
     - 13
     - 10,955
   * - Cells, 24,000 at about 0.14 um2 with scan flops
     -
     -
     -
     - 3,360
   * - Content
     -
     -
     -
     - 14,315
   * - Outline at 52%
     -
     -
     -
     - 27,530

At 1.4:1 the outline is 197 x 140 um (27,580 um2), long from the spine to the outer edge. In the west master the spine
edge is east. From the spine edge outward we place the port registers and the lookup station, then SUB above the
four PEND macros, then the four LVS banks, then the four ORD macros, and the drain scheduler and egress registers
along the outer edge. Macros sit flush with the north and south core edges, in columns whose pin edges face a logic
channel, with neighbouring columns placed MY and R0 back to back. Two 84 um LVS macros cannot share a column in 140 um,
so the four LVS banks take four columns (67 um), PEND and SUB about 34 um and ORD two columns of two (33 um). That
leaves about 63 um of the 197 um for the port strip, the drain strip and the pin channels. The first placement and
its congestion map decide the exact positions.

The spine edge carries 154 partition pins at 16 clients (tick 84, configuration 26, BIST 16, test 26, clock and
reset 2) over 140 um. The outer edge carries 114 pins (egress 98, ``client_ready`` 16).

The die holds four mirrored pairs stacked along a vertical spine. Pair k (k = 0 south to 3 north) holds ``u_part{2k}``
on the west (R0) and ``u_part{2k+1}`` on the east (MY), so every east partition is the west abstract mirrored about
the spine axis. The die height is 4 x 140 + 3 x 10 um gaps = 590 um. Across, two partitions of 197 um leave 86 um of
480 um for the spine (about 66 um) and a strip of 10 um along each outer die edge, which holds the top's buffers for
the egress and ``client_ready`` ports. The die is therefore about 480 x 590 um. Plain channels are at most 10 um
wide.

The directory macros (20.33 x 166.6 um each) sit side by side at the spine's south end, 40.7 um together, with their
pins facing a channel between them. The top's own area is about 6,774 um2 of directory macros and 2,100 um2 of cells
(15,000 cells), which the spine holds easily. Feed, APB, clock and test ports take 545 pins (clock and reset 4, feed
258, APB 81, test 202) on M3, M5 and M7 along the spine's south edge. Over about 60 um that is one pin per 0.33 um on
each layer, which is 9, 7 and 5 routing tracks.

Partitions route signals on M1 to M6 and may carry supply straps on M7. The top routes on M1 to M7. M8 and M9 carry
power only.

Clocking
--------

``clk`` enters at the spine's south end. A trunk of BUFx16f buffers on M6 and M7 runs from a buffer at the port up
the spine's centre line to its middle, splits north and south, and splits again to the four pair taps at the pairs'
mid-height. Spans are at most 150 um, so every tap is the same number of stages and about the same length of wire
from the port. Each tap drives the two partition clock pins of its pair, which face each other across the spine at
the same height, so both partitions of a pair see the same wire.

Inside a partition the clock pin drives one root buffer, and three trees hang from it: the free-running registers
(with the SRAM clock pins at the registers' level), the clock gates with up to 16 registers, and the clock gates
with more, each of which gets a buffer per group of 16 registers. Each tree is built from its own root, and a tree
that comes out early gets a delay buffer at its root so that the three arrive together. A load more than 50 um from
its tree buffer gets a copy of that buffer placed beside it, which keeps the number of stages equal. The spine's own
registers and gates hang off the tap of the nearest pair in the same way, with a short delay line above each tree
so that they arrive with that pair's partition registers. There is no delay line below a branch point, so a spine
register and a partition register share the trunk down to the tap, and the on-chip variation of the trunk cancels
in the paths between them.

The two sides of the trunk are matched again on the routed wires, since routing moves them apart (25 ps at SS in
r23). A stage after detailed routing times each side's settings on the extracted wires at SS and at FF, the
partitions counted with their own spread: the branch buffer, the side's taps and the side's delay lines each in the
SL, L or R flavour. The pair of settings with the least skew at the worse corner, with the insertion at SS under
590 ps, is written by threshold swaps, which keep every footprint and pin, so no wire moves
(``flow/eco_clock.tcl``). The hold ECO and the setup swaps then run on the balanced tree.

The budget below is at SS with the 5% timing derate, from the ``clk`` port to the clock pins.

.. list-table::
   :header-rows: 1
   :widths: 42 16 42

   * - Segment
     - Budget (ps)
     - Note
   * - Port and trunk to a partition clock pin
     - 280
     - Four matched taps, within 10 ps of each other
   * - Partition clock pin to its registers and SRAMs
     - 270
     - Mean about 250 ps, spread within 70 ps in the one abstract
   * - Spine registers, gates and SRAMs
     - 550
     - Tap plus the partition's mean insertion, within one delay buffer (30 ps)
   * - Insertion to any sink
     - 550
     - Against a cap of 600, leaving 50 ps
   * - Skew over all eight placements and the spine
     - 100
     - 10 between taps, 70 inside a partition, 20 between spine and partitions

The feed and egress neighbours must be built to the insertion of the engine's registers on their port group, which
the integration notes give for each group (section Clocks and insertion). ``apb_clk`` has a small tree of its own at
the south end.

Power
-----

Each partition has M1 and M2 rails and M5 and M6 straps, which also cross the macros' M4 supply pins. M7 straps are
its supply pins. The top has an M8 and M9 mesh over the whole die that drops onto the partitions' M7 pins and the
spine's grid. Its straps are 1.6 um wide with 1.1 um between them at a 5.4 um pitch, the widest that the deck's
spacing of 1 um for long edges allows, because the M9 straps carry each partition's current from the bump rows,
wherever a chip puts them, to the partition's centre line.

Static IR drop must stay within 3% per rail. Because the drops of the two levels add, we split the limit into 0.75%
inside a partition and 2.25% at the top. The top takes the larger share because it carries the whole engine's current
to the bumps. For IR analysis the macros draw 6 mW per 256x128, 4 mW per 256x64, 3 mW per 128x64 and 5 mW per
2048x39 (estimates). With every macro active under BIST that is 5 x 6 + 4 x 4 + 4 x 3 = 58 mW per partition and
8 x 58 + 2 x 5 = 474 mW for the engine, or about 1.7 W/mm2 over the 0.283 mm2 die from the macros alone. The top's
analysis is fed at modelled bumps, one per rail on a pitch of 50 um or coarser, each modelled as its pad on the M9
straps, not along whole straps.

Timing budgets
--------------

The setup uncertainty of 28 ps leaves 915 ps of the 943 ps period. Hold uses 8 ps of uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - Path
     - External
     - Inside the engine
   * - ``feed_*`` in and ``feed_ready`` out
     - 377 ps
     - 943 - 377 - 28 = 538 ps
   * - ``egress_*`` out, ``egress_ready`` and ``client_ready`` in
     - 424 ps
     - 943 - 424 - 28 = 491 ps
   * - APB ports
     - 50% of 10 ns
     - 5,000 - 28 = 4,972 ps
   * - SRAM read, clock to capture flop
     - 240 ps access (estimate)
     - 915 - 240 - 47 = 628 ps for BIST tap, wire and logic (estimate)
   * - SRAM input, launch flop to macro pin
     - 50 ps macro setup (estimate)
     - 915 - 50 - 47 = 818 ps for clock-to-output, BIST mux and wire (estimate)
   * - Broadcast register to farthest pair tap
     -
     - About 300 ps of buffered wire within 915 ps

Every functional SRAM path must keep at least 47 ps of setup slack at SS with the BIST logic in. The macros' access
is 218 ps in their views, but the views are typical only, so we time the access as about 240 ps. Every figure in the
table that depends on the SRAM model is therefore an estimate. The far LVS banks are the critical case, since their
read data must still reach the Q2 register near the outer edge.

Latency and BIST time
---------------------

The slot write in the farthest partition happens at edge 8 after the feed beat is taken, which is 7.5 ns. The limit
is 11 edges, so three edges are in reserve for a second spine station or a deeper hash and ECC stage if placement
calls for one.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - BIST step
     - Cycles
     - Note
   * - DRAIN
     - 32 and up
     - 32 cycles without a beat in the top's pipeline or a subscription request outstanding
   * - SETTLE
     - 8
     -
   * - RUN, directory March C- over 2,048 rows
     - 20,484
     - Sets the run. A partition's March takes 3,079
   * - EXIT
     - 16
     - ``bist_enable`` falls after 8
   * - INIT, directory sweep
     - 2,050
     - Partitions initialize in parallel in 256
   * - Total on an idle engine
     - about 22,600
     - Limit 24,000

The March run itself takes about 20,500 cycles, and the whole request from START to service on an idle engine about
22,600, both within the limit of 24,000 cycles. The 8 cycles at the end of EXIT let every partition's macro muxes
return to the functional side before the initialization starts.

Resets
------

Each of the two resets acts on its own domain. A core reset alone clears the whole core domain and repeats
initialization, while the APB side keeps its state and answers its own registers. An APB reset alone leaves the core,
the feed and the egress streams running. No port accepts a transfer while the logic behind it is in reset:
``feed_ready`` and ``egress_valid`` are low during a core reset and initialization, and ``apb_pready`` is low during
an APB reset. The crossing treats core reset and initialization as one state that the APB side must see before any
core-side access is served again. The interface description gives the outcome of an access that meets a reset of
either side.
