Sumbing-TFE design review
=========================

The plan was reviewed before design work by working concrete cases through it. Rows 1 to 10 come from the review of
the plan, and rows 11 to 15 from the review of the interface details that followed. Each row gives the failing case,
the fix now in the specification, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Clients 0 to 3 share ORD macro 0 and the same instruments. Four full-rate ticks fill all four one-word tail
       buffers at once, the single port needs four edges to write them, and the next append finds its buffer full.
       The entry is lost while its pending bit stays set, so the client never sees that instrument again.
     - serious
     - Two tail words per list, ORD writes ahead of prefetch reads, pops served from unwritten tail words.
     - ``tfe_engine_tb +test=ord_burst``
   * - 2
     - A client with 256 pending instruments unsubscribes 128 and subscribes 128 others. The next tick writes entry
       257 over an unpopped entry.
     - serious
     - Pending entries count against the host's cap until a query shows them clear. A full list refuses the append
       at P3, leaves the pending bit clear and counts it.
     - ``tfe_engine_tb +test=churn``
   * - 3
     - ``egress_ready`` arrives 424 ps into the cycle and must be registered. A two-entry output buffer then gives at
       most two updates per three cycles, or drops an update whose pending bit is already clear.
     - serious
     - Pops are issued against output credits, the buffer has four entries, and at most five updates leave for a
       client after its ``client_ready`` bit falls.
     - ``tfe_engine_tb +test=drain_peak``, ``tfe_engine_tb +test=egress_stall``
   * - 4
     - At the full feed rate one bank is always held. A pop picked for a held bank stalls the whole drain (about 0.66
       updates per cycle), and one hot bank stops it.
     - serious
     - The pick considers only clients whose head bank is free at Q1, using the ticks at P0 and P1.
     - ``tfe_engine_tb +test=hot_bank``
   * - 5
     - For any fixed linear hashes, six codes can map to two rows of way 0 and three of way 1 and cannot all be
       placed. 2,048 codes in two ways of 2,048 rows also sit at the cuckoo limit.
     - serious
     - Host-loaded hash rows, an eight-entry stash, and reseeding by the host.
     - ``tfe_engine_tb +test=directory``
   * - 6
     - The first APB write after a core reset completes and is then cleared by the 2,048-cycle sweep. A short core
       reset may also never be seen on the APB side.
     - serious
     - Core reset and initialization are one state at the crossing, held until the APB side has seen it. Core-side
       accesses before initialization ends get ``apb_pslverr``, and requests raised before the reset ended are
       dropped.
     - ``tfe_engine_tb +test=reset_core``, ``tfe_engine_tb +test=reset_apb``
   * - 7
     - At 20 clients a partition has 19 macros, but ``bist_fail`` has 13 bits and the top's ``client_ready`` is fixed
       at 128 bits.
     - serious
     - ``CLIENTS`` lives in a package that both levels import, and every dependent width follows it.
     - CLIENTS elaboration script at 12, 16 and 20 clients
   * - 8
     - A BIST start with a client still draining sends March data out as valid updates, and waiting for an idle
       engine never ends while a client holds ``client_ready`` low.
     - serious
     - The core stops the feed, waits for the lookup pipeline, the pair stations and any subscription request or
       flush, then 32 cycles, and raises ``bist_enable``. A partition picks no new pop once it sees ``bist_enable``,
       and up to five updates already in its output buffer leave under ``egress_ready``. Exit re-initializes before
       the drain restarts, and pending updates are dropped.
     - ``tfe_engine_tb +test=bist_stalled``, ``tfe_engine_tb +test=bist``
   * - 9
     - Estimated flops give about 275 per partition chain against 333 per top chain, 21% apart, where all 100 chains
       must be within 10%.
     - serious
     - The overflow counters moved into the partitions. Synthesis counts 430 flops per partition chain and 448 per
       top chain, 4.2% apart.
     - ``scripts/check_chains.py``
   * - 10
     - With a split of 1% in the partition and 2% at the top, the macros alone give 1.7 W/mm2 over the die, and the
       top still reads about 2% with bumps modelled as pads.
     - serious
     - Split 0.75% in the partition and 2.25% at the top, with the top fed at modelled bump pads on a 50 um pitch or
       coarser.
     - IR drop at both levels
   * - 11
     - An unsubscribe of a pending instrument was refused until its update left. A client that holds
       ``client_ready`` low then keeps the host from ever unsubscribing it.
     - serious
     - Unsubscribe always clears the bit, the pending entry drains, the host counts it until a query shows it clear,
       and a flush empties a list without output.
     - ``tfe_engine_tb +test=churn``, ``tfe_engine_tb +test=config_races``
   * - 12
     - An unsubscribe checked the pending bit as it wrote SUB, but a tick that had read SUB just before could still
       set the bit afterwards, leaving a pending instrument outside the subscribed set.
     - serious
     - Unsubscribe no longer reads the pending bit. The order of tick and SUB write is set at the tick's P2 read, and
       a query reads both bits at one edge.
     - ``tfe_engine_tb +test=config_races``
   * - 13
     - Image ticks stored the payload without notifying, so a client could miss a change that the requirements make
       it receive.
     - serious
     - Images notify exactly as updates do.
     - ``tfe_engine_tb +test=workload``
   * - 14
     - After an APB reset alone, the core could still be finishing an earlier access, and the first new access could
       take its acknowledge.
     - serious
     - The core copies the access fields, and the APB side holds ``apb_pready`` low after its reset until it sees
       the core idle.
     - ``tfe_engine_tb +test=reset_apb``
   * - 15
     - ``bist_enable`` reached every macro mux as an untimed level, so its change could corrupt a macro access.
     - serious
     - ``bist_enable`` is re-registered beside every macro and timed in every mode, with 8-cycle waits around each
       change and an RTL assertion that no macro is accessed then.
     - ``tfe_engine_tb +test=bist``, ``tfe_engine_tb +test=bist_stalled``
