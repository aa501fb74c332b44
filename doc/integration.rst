Sumbing-TFE integration notes
=============================

``tfe_engine`` is one hard block. Decoded feed messages enter at its south edge, and eight egress streams leave from
its west and east edges. A vertical spine down the middle holds the feed register, the two directory ways, the APB
slave with its crossing into the core, and the BIST sequencer. Four pairs of ``tfe_partition`` instances flank the
spine, all placed from one abstract. The core runs on ``clk`` at 943 ps (1.06 GHz at SS, 0.63 V, 100 C) and the APB
registers on ``apb_clk``. Widths below are those at 16 clients per partition. The appliance ASIC carries two engines,
one per egress group, and they share nothing.

Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 42 38

   * - Item
     - r13 to r21
     - Note
   * - Die
     - 480.384 x 595.080 um
     - 0.286 mm2
   * - Partition
     - 200.988 x 144.180 um
     - Core 198.828 x 142.020 um, long from spine to outer edge
   * - Spine
     - x = 210.168 to 270.216 um
     - 60.048 um between the partitions' spine edges
   * - Outer strips
     - 9.180 um along the west and east die edges
     - Buffers of the egress and ``client_ready`` ports
   * - Pairs 0 to 3, lower edge
     - y = 1.152, 150.720, 300.288 and 449.664 um
     - 5.2 to 5.4 um between pairs
   * - Directory ways
     - Way 0 at (213.840, 1.104) in MY, way 1 at (246.186, 1.104) in R0
     - Spine's south end, pins facing a 12 um channel between them

The sign-off limits hold the engine to the outline recomputed at RTL freeze, 487.944 x 595.080 um with partitions of
204.768 x 144.180 um, as its area goal. r16 to r21 are built on the outline that the specification's definition of
utilization gives, 480.384 x 595.080 um with partitions of 200.988 x 144.180 um, within both goals.

As delivered (R0) the south edge carries every feed, APB, clock, reset and test pin, the west and east edges carry the
egress ports, and the north edge has no pins. Pair k (k = 0 south to 3 north) holds ``u_part{2k}`` on the west in R0
and ``u_part{2k+1}`` on the east in MY. Each east partition is the west abstract mirrored about the spine axis, so
every partition has its spine edge toward the spine and its outer edge toward the die edge. The partition clock pin
sits at mid-height on the spine edge, and the two clock pins of a pair face each other across the spine at the pair
tap.

Partitions route signals on M1 to M6 and carry their supply straps on M7. The top routes signals on M1 to M7. M8 and
M9 carry power only and form a mesh over the whole die, so the chip should route no signals over the engine.

Pin map
-------

.. list-table::
   :header-rows: 1
   :widths: 10 38 14 10 28

   * - Edge
     - Ports
     - Pins
     - Layers
     - Placement
   * - South
     - ``clk``
     - 1
     - M5
     - Centre of the spine
   * - South
     - ``rst_n``, ``apb_clk``, ``apb_rst_n``, feed (``feed_valid``, ``feed_ready``, ``feed_data[255:0]``), APB
       (``apb_*``), test (``test_mode``, ``scan_en``, ``scan_in[99:0]``, ``scan_out[99:0]``)
     - 544 (reset and APB clock 3, feed 258, APB 81, test 202)
     - M3, M5, M7 in turn
     - In name order outward from the clock pin, alternately east and west of it
   * - West
     - Slices 0, 2, 4 and 6 of ``egress_valid``, ``egress_ready``, ``egress_data`` and ``client_ready``
     - 4 x 114
     - M4, M6
     - Each port level with the partition pin it connects to
   * - East
     - Slices 1, 3, 5 and 7, as on the west
     - 4 x 114
     - M4, M6
     - As on the west
   * - North
     - None
     - 0
     -
     -

Of the 545 south pins, 182 lie on M3, 182 on M5 with the clock, and 181 on M7. In name order the APB ports sit
nearest the clock pin, then the feed ports, and the reset, scan and ``test_mode`` pins at the ends. From the floorplan
script and the r13 spine the field is about 29 um wide, centred on the spine.

Partition n drives slice n of every egress port, south to north:

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 16 16 20 20

   * - Slice
     - Partition
     - Edge
     - ``egress_valid``, ``egress_ready``
     - ``egress_data``
     - ``client_ready``
     - Centre of the pins, y (r13 to r21)
   * - 0
     - ``u_part0``
     - west
     - [0]
     - [95:0]
     - [15:0]
     - 73.2 um
   * - 1
     - ``u_part1``
     - east
     - [1]
     - [191:96]
     - [31:16]
     - 73.2 um
   * - 2
     - ``u_part2``
     - west
     - [2]
     - [287:192]
     - [47:32]
     - 222.8 um
   * - 3
     - ``u_part3``
     - east
     - [3]
     - [383:288]
     - [63:48]
     - 222.8 um
   * - 4
     - ``u_part4``
     - west
     - [4]
     - [479:384]
     - [79:64]
     - 372.4 um
   * - 5
     - ``u_part5``
     - east
     - [5]
     - [575:480]
     - [95:80]
     - 372.4 um
   * - 6
     - ``u_part6``
     - west
     - [6]
     - [671:576]
     - [111:96]
     - 521.8 um
   * - 7
     - ``u_part7``
     - east
     - [7]
     - [767:672]
     - [127:112]
     - 521.8 um

A slice's 114 pins lie 0.5 um apart over about 57 um at the partition's mid-height, from south to north
``client_ready`` (bit 0 first), ``egress_data`` (bit 0 first), ``egress_ready`` and ``egress_valid``. The egress block
of each side should sit facing that edge. Note that up to five updates can still leave for a client after the first
cycle in which its ``client_ready`` bit is low at the port.

Clocks and insertion
--------------------

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Pin
     - Requirement
     - Note
   * - ``clk``
     - 943 ps in ``func`` and ``bist``, 5 ns in ``shift``
     - Insertion at most 600 ps to every flop and SRAM clock pin and skew at most 100 ps (the specification's)
   * - ``apb_clk``
     - 10 ns, asynchronous to ``clk``. 5 ns in phase with ``clk`` in ``shift``
     - A small tree of its own at the south end

``clk`` runs as a trunk up the spine to four pair taps at the pairs' mid-height, and each tap drives both partition
clock pins of its pair. The spine's own registers hang off the taps behind delay lines, so that they are clocked with
the partitions' registers.

The external delays in the engine's constraints count from the mean clock arrival at the engine's registers, not
from the ``clk`` pin. A neighbour's budget therefore holds only if its port registers are clocked at the same
insertion as the engine's registers on that port group, measured from the point where the chip's tree drives the
engine's ``clk`` pin. The feed handler is built to the feed group and each egress block to the slices it serves.
Sign-off keeps every port register within 47 ps (5% of the period) of the mean at SS.

The table is written from the delivered layout by ``make insertion-table`` (``scripts/port_insertion.py``), which
times the routed engine and partition with their extraction at SS and FF. A feed or APB figure is the clock arrival
at the first registers that the group's inputs reach, with their spread in parentheses. An egress figure is the
partition's clock pin in that placement plus the partition's mean register arrival at that corner, measured in the
partition alone, and the parentheses give the spread of the partition's registers in that placement. Each figure is
the mean of the early and late arrival of the rising edge, as the constraints count their reference.

.. include:: insertion_table.rst

The specification planned 500 ps of insertion (250 ps of trunk and 250 ps inside the partition). In r32 every
flop and SRAM clock pin sits between 508.2 and 588.2 ps after the ``clk`` pin at SS (80.0 ps of skew), and between
361.3 and 442.9 ps at FF (81.6 ps), within the specification's 600 ps and 100 ps. The trunk's two sides are
balanced after routing by threshold swaps (``flow/eco_clock.tcl``). The partition's own sinks spread over 257.9 to
334.1 ps at SS on the flow's extraction, the larger part of the skew, and the insertion at SS is 11.8 ps under its
limit, so an integrator has little room to add clock latency differences between engines.

Port timing
-----------

Every input is sampled on a rising edge and every output comes from a flop. The constraints assume a BUFx4 driving
each input and 4 fF on each output, and every minimum delay is 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Clock
     - External delay, ``func`` and ``bist``
     - Left inside the engine at 28 ps uncertainty
   * - ``feed_valid``, ``feed_data`` in, ``feed_ready`` out
     - ``clk``
     - 377 ps
     - 538 ps
   * - ``egress_valid``, ``egress_data`` out, ``egress_ready``, ``client_ready`` in
     - ``clk``
     - 424 ps
     - 491 ps
   * - ``apb_*``
     - ``apb_clk``
     - 5 ns (50% of 10 ns)
     - 4,972 ps
   * - ``scan_in`` in, ``scan_out`` out
     - ``clk``
     - 472 ps
     - Setup not timed
   * - ``rst_n``, ``apb_rst_n``
     - own clock
     - 943 ps at most from the pin to the synchronizer's first stage
     - Hold not timed
   * - ``test_mode``, ``scan_en``
     -
     - 0 by case analysis
     -

In ``shift`` every port has 2.5 ns (50% of 5 ns) against ``clk`` or ``apb_clk``, which leaves 2,472 ps inside. That
includes ``rst_n``, which then drives the registers directly. In ``func`` and ``bist``, where ``scan_en`` is 0,
``scan_in`` is checked for hold only, since the first flop of each chain still samples it, and ``scan_out`` is not
timed.

The partition has port budgets of its own, one set that holds in all eight placements. They are set in the
partition's sign-off configuration and equal the external delays of its constraints at 943 ps, and every partition
pin is registered inside. ``scripts/port_budgets.py`` times each pin of the eight placements in the routed engine
(setup at SS, hold at FF, in every mode) against that set and writes ``port_budgets.sdc`` and ``port_budgets.csv``,
which the hand-off set carries.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 40

   * - Partition pins
     - Budget
     - Left inside
     - Worst of the eight placements
   * - Spine edge inputs (tick, configuration, BIST, ``rst_n``, ``scan_in``)
     - 424 ps
     - 491 ps
     - Setup 628.9 ps (``u_part6/cfg_index[2]``), 612.2 ps at ``rst_n`` and 517.7 ps at ``bist_start`` (``u_part6``), which miss, 387.2 ps for the tick inputs (``u_part6/tick_valid``), which fits; hold -40.5 ps at ``scan_in`` (``u_part0/scan_in[6]``), which misses, +16.8 ps or more for the rest
   * - Spine edge outputs (configuration results, ``cfg_overflow_count``, BIST, ``scan_out``)
     - 377 ps
     - 538 ps
     - Setup 631.3 ps (``u_part6/cfg_overflow_count[3]``), 707.1 ps for BIST results (``u_part0/bist_fail[5]``), which miss; hold +23.6 ps, which fits
   * - Outer edge, ``egress_*`` and ``client_ready``, both directions
     - 472 ps
     - 443 ps
     - Inputs setup 571.8 ps (``u_part3/client_ready[4]``), 521.7 ps at ``egress_ready`` (``u_part3``), and hold -48.9 ps (``u_part0/client_ready[3]``), -47.4 ps at ``egress_ready`` (``u_part0``), which miss; outputs setup 464.2 ps (``u_part0/egress_valid``) and hold +60.1 ps, which fit
   * - Every pin in ``shift``
     - 3.5 ns (70% of 5 ns) since 06a8204; 2.5 ns before
     - 1,472 ps
     - Inputs setup 3,065.1 ps (``u_part6/rst_n``) and outputs 2,902.9 ps (``u_part6/scan_out[6]``), which fit; hold -34.5 ps (``u_part0/client_ready[3]``), which misses

The outer-edge budget is the engine's 424 ps plus about 48 ps for the buffer strip. In ``shift`` the engine gives
its own ports half the period, and ``scan_in``, ``scan_out`` and ``rst_n`` (which test mode hands straight to the
registers) run between those ports and the partitions' pins through the top's wires and buffers alone, up to
565.8 ps in r23; the partition's pins therefore get 70% of the period in that mode, and the partition keeps
1,472 ps for its side.

The last column is r32's ``make check-port-budgets``: 21 of 42 entries fit. The budgets were set by hand before
the engine was laid out, and the engine's paths take what its timing leaves them; the engine's repair reads budget
views for the tick inputs alone, which fit. Most of the setup excess is spine logic that only has to meet the
engine's own timing, such as the OR of all fail bits into ``partition_fail_any`` behind ``bist_fail`` and the reset
fan-out from the south end behind ``rst_n``, and the outer edge's window (472 ps for setup, 0 ps for hold) is
narrower than the port-to-pin path's spread between SS and FF plus the offset between the engine's and each
partition's mean register clock. The set is not one that every placement fits; the run record gives the attempts
(r22, r24, r25) and their figures. Rebuilding the partition to budgets derived from these figures, or a register
stage for the fail bits and status counters at each pair's tap, is open.

Reset and initialization
------------------------

Both resets are active low and asynchronous at the pins. Each enters a two-flop synchronizer on its own clock, and the
synchronizers have no reset of their own, so a reset is seen only while its clock runs. Each reset must be held low
for at least four cycles of its own clock. Each partition registers the core reset once more. With ``test_mode`` at 1
the raw pins drive the registers directly, past both synchronizers and the partitions' register. ``test_mode`` is 0
in functional use and may change only while both resets are high.

A power-up goes as follows:

1. Run both clocks, hold ``test_mode`` and ``scan_en`` at 0, and hold ``rst_n`` and ``apb_rst_n`` low for at least
   four cycles of their clocks. They can be released in either order.
2. The core clears both directory ways in a sweep of 2,048 cycles. Each partition clears SUB and PEND, empties its
   lists and zeroes its sequence numbers in 256 cycles, in parallel. Initialization therefore takes about 2,050 core
   cycles (1.9 us) after the synchronized release.
3. The host polls ``CORE_STATUS`` (0x004) until ``core_ready`` is 1. ``ID`` and ``CORE_STATUS`` answer from the first
   APB cycle after the APB reset. Every core register completes at once with ``apb_pslverr`` until then, and changes
   nothing.
4. The host loads the hash rows if it does not use their reset values, then the directory, the stash and the
   subscriptions, and writes 1 to ``CONTROL.ENABLE``. A directory write hashes with the rows in force.
5. ``feed_ready`` rises and the feed handler's first beat is taken. The handler needs nothing but ``feed_ready``,
   which is low during reset, initialization and BIST, while ``ENABLE`` is 0, and in the cycle after every beat taken.

The core reports ready only after the APB side has seen it not ready, so ``apb_clk`` must run for the core to leave
initialization. This is what lets the APB side notice even a short core reset.

Either reset may be asserted alone at any time, and the other domain carries on.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The whole core domain resets. The directory and subscriptions are cleared, the lists emptied, the hash rows and
       stash return to their reset values, and counters and ``CONTROL.ENABLE`` go to 0. Initialization then runs
       again. ``feed_ready`` is low from the third ``clk`` edge after ``rst_n`` falls and ``egress_valid`` from the
       fourth, which withdraws an update being offered. The APB side keeps its state and still answers ``ID`` and
       ``CORE_STATUS``. An APB access that waits on the core completes with ``apb_pslverr``.
   * - ``apb_rst_n`` alone
     - ``apb_pready`` is low from the third ``apb_clk`` edge after ``apb_rst_n`` falls until the reset ends. The core,
       the feed and egress streams, the directory and the subscriptions keep running. A core access already under way
       finishes on the core side, and the APB side holds further core accesses until it sees the core idle.

Until the lag has passed, a transfer can still complete. Once ``egress_valid`` is high it and ``egress_data`` stay
unchanged until the transfer, and only a core reset can withdraw them.

Registers
---------

The APB slave follows APB3 with 32-bit registers at word addresses (``apb_paddr[1:0]`` is ignored). ``ID`` and
``CORE_STATUS`` live in the APB domain. Every other register is in the core and is reached through the crossing, so it
resets with the core reset only. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 20 7 7 40 16

   * - Address
     - Name
     - Side
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``ID``
     - APB
     - RO
     - [31:0] identifier
     - 0x5446_4531
   * - 0x004
     - ``CORE_STATUS``
     - APB
     - RO
     - [0] core_ready, the synchronized copy of the core's ready flag. It stays 1 through BIST
     - 0
   * - 0x010
     - ``CONTROL``
     - core
     - RW
     - [0] ENABLE, feed beats are taken
     - 0
   * - 0x014
     - ``STATUS``
     - core
     - RO
     - [0] init_done, [1] bist_busy, [2] bist_done (sticky until the next START), [3] bist_fail_any, [6:4]
       bist_state
     - 0x1 (first readable value)
   * - 0x018
     - ``BIST_CONTROL``
     - core
     - WO
     - [0] START, write 1 to test all 106 macros and then initialize again
     -
   * - 0x01C
     - ``BIST_FAIL_TOP``
     - core
     - RO
     - [0] directory way 0 failed, [1] way 1 failed
     - 0
   * - 0x020 + 4p
     - ``BIST_FAIL_PART[p]``
     - core
     - RO
     - [12:0] fail bits of partition p, p = 0 to 7
     - 0
   * - 0x040
     - ``FEED_COUNT``
     - core
     - RW
     - Beats taken, a write clears
     - 0
   * - 0x044
     - ``MISS_COUNT``
     - core
     - RW
     - Beats dropped on a miss, a write clears
     - 0
   * - 0x048
     - ``TYPE_DROP_COUNT``
     - core
     - RW
     - Beats dropped for their type, a write clears
     - 0
   * - 0x04C
     - ``ECC_DROP_COUNT``
     - core
     - RW
     - Beats dropped for an uncorrectable way word, a write clears
     - 0
   * - 0x050
     - ``ECC_CORRECTED_COUNT``
     - core
     - RW
     - Corrected way words read by lookups, a write clears
     - 0
   * - 0x060 + 4p
     - ``OVERFLOW_COUNT[p]``
     - core
     - RW
     - Appends refused in partition p, a write clears
     - 0
   * - 0x100
     - ``DIR_WRITE``
     - core
     - WO
     - [10:0] index, [26:11] locate, [27] valid, [28] way. Writes row h\ :sub:`way`\ (locate)
     -
   * - 0x104
     - ``DIR_SELECT``
     - core
     - RW
     - [10:0] row, [12] way
     - 0
   * - 0x108
     - ``DIR_READ``
     - core
     - RO
     - [31:0] corrected data word at ``DIR_SELECT``
     -
   * - 0x10C
     - ``DIR_CHECK``
     - core
     - RO
     - [6:0] stored check bits, [8] single error, [9] uncorrectable, of the ``DIR_SELECT`` word
     -
   * - 0x110
     - ``DIR_ECC_INVERT``
     - core
     - RW
     - [6:0] XORed into the check bits of every ``DIR_WRITE``, to inject errors
     - 0
   * - 0x180 + 4i
     - ``STASH[i]``
     - core
     - RW
     - i = 0 to 7. [10:0] index, [26:11] locate, [27] valid
     - 0
   * - 0x200 + 4i
     - ``HASH0_ROW[i]``
     - core
     - RW
     - i = 0 to 10. [15:0] row i of the way 0 hash
     - 1 << i, plus 1 << (11 + i) for i < 5
   * - 0x240 + 4i
     - ``HASH1_ROW[i]``
     - core
     - RW
     - i = 0 to 10. [15:0] row i of the way 1 hash
     - 1 << (10 - i), plus 1 << (11 + i mod 5)
   * - 0x300
     - ``SUB_ACCESS``
     - core
     - WO
     - [10:0] index, [15:11] client, [18:16] partition, [25:24] op (0 subscribe, 1 unsubscribe, 2 query, 3 flush)
     -
   * - 0x304
     - ``SUB_RESULT``
     - core
     - RO
     - [0] subscribed, [1] pending, from the last query
     - 0
   * - 0x308
     - ``FLUSH_BUSY``
     - core
     - RO
     - [7:0] one bit per partition, a flush is running
     - 0

At reset ``STATUS`` holds ``bist_state`` 5 (INIT) and every flag at 0. No core register can be read before
initialization has ended, so the first value the host sees is 0x1. An access completes with ``apb_pslverr`` and changes nothing when:

* the address is not in the table, or the access writes a read-only or reads a write-only register
* it reaches a core register while ``core_ready`` is 0
* it reaches ``DIR_*``, ``STASH``, ``HASH*_ROW`` or ``SUB_*`` while ``STATUS.bist_busy`` is 1
* the partition refuses a ``SUB_ACCESS``
* it writes 1 to ``BIST_CONTROL.START`` while ``STATUS.bist_busy`` is 1.

``apb_pready`` is registered, so every access has at least one wait state. At 10 ns and 943 ps a core register takes
four, and a subscribe, unsubscribe or query takes five with no feed traffic.

Memory BIST
-----------

Memory BIST runs over APB at the functional clock and tests all 106 macros at once: 13 in each partition and the two
directory ways. The host writes once and then polls. The cycle counts below are core cycles on an idle engine,
measured in the injection bench that the BIST map (section Programming sequence) was generated from.

.. list-table::
   :header-rows: 1
   :widths: 10 40 38 12

   * - Step
     - Host
     - Engine
     - Cycles
   * - Enter
     - Write 1 to ``BIST_CONTROL.START`` (0x018) while ``STATUS.bist_busy`` is 0
     - DRAIN. The feed stops, and the engine waits for the lookup pipeline, the pair stations and any subscription
       request or flush, then 32 cycles. A partition picks no new pop once it sees ``bist_enable``, and up to five
       updates already in its output buffer leave under ``egress_ready``, during and after BIST
     - 32
   * - Start
     -
     - SETTLE. ``bist_enable`` rises and the macro muxes switch, then every March engine starts
     - 8
   * - Poll
     - Read ``STATUS`` (0x014) until ``bist_done`` [2] is 1. ``bist_state`` [6:4] reads 3 meanwhile
     - RUN. The partitions' March C- ends after 3,079 cycles and the directory's after 20,483
     - 20,484
   * - Read
     - Read ``BIST_FAIL_TOP`` (0x01C) and ``BIST_FAIL_PART[0]`` to ``[7]`` (0x020 to 0x03C). ``bist_fail_any`` [3]
       is their OR
     - EXIT. ``bist_enable`` falls 8 cycles after the last done, and INIT starts 8 cycles later
     - 16
   * - Exit
     - Read ``STATUS`` until ``bist_busy`` [1] is 0, then reload the directory and the subscriptions
     - INIT. Directory sweep and partition initialization, then back in service
     - 2,050

The steps add up to about 22,600 cycles. In the injection bench ``bist_done`` was seen 20,659 cycles after the START
write and the engine was back in service after 22,739. The engine bench of r21 reads 20,632 cycles from START to the
poll that sees ``bist_done``, against the specification's 24,000. The fail registers can be read as soon as
``bist_done`` is 1 and hold their values until the next START.

BIST drops all pending updates and leaves the directory and subscriptions empty, so the host reloads them. The hash
rows, the stash, the counters and ``CONTROL`` keep their values. No beat is taken while BIST runs. Each partition
picks no new pop once it sees ``bist_enable``, but up to five updates already in its output buffer still leave under
``egress_ready``, during BIST too.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Register
     - Bits
     - Macros
   * - ``BIST_FAIL_TOP``
     - [1:0]
     - Directory ways 1 and 0
   * - ``BIST_FAIL_PART[p]``
     - [3:0]
     - LVS banks 3 to 0
   * -
     - [4]
     - SUB
   * -
     - [8:5]
     - PEND register files of banks 3 to 0
   * -
     - [12:9]
     - ORD macros 3 to 0

The BIST map lists every macro with its instance path, position and orientation in the engine, and its fail bit.

Scan
----

Scan uses 100 chains, each between its own ``scan_in[n]`` and ``scan_out[n]``. Chains 12p to 12p+11 lie in
partition p and enter it at its own ``scan_in[0]`` to ``[11]``, and chains 96 to 99 lie at the top. No chain leaves
its partition. All 100 shift together, so their lengths must be within 10% of each other. In r21 the partition chains
hold 429 or 430 flops and the top chains 448 or 449, 4.7% apart.

In scan test ``test_mode`` is 1, ``scan_en`` is 1 while shifting, and both clocks run at 5 ns (200 MHz) in phase from
one tester edge. Every clock gate is transparent while ``scan_en`` is 1, since its test enable is tied to it. The top's
chains also carry the APB-domain flops, and a lockup latch (DLLx1) sits wherever a chain changes clock. In r21 that is
chain 96 only, which passes from ``clk`` to ``apb_clk`` and back through two latches. Scan chains begin and end on
the core clock's registers (the stitching puts the smaller domain after the first core register), so every scan
input and output meets ``clk``.

The chain map (``doc/chain_map.csv``) gives for each chain its ports, level, partition instance and the partition's
own scan ports, its length, first and last flop, lockup latches and clock domains. It is generated from the routed
databases of both levels by ``make chain-map`` and replaces the committed one only once it agrees with the scan shift
simulation of the same databases. The committed map is that of r21 (its partition is r16's).

Only the shift mode is constrained for test. A capture cycle with ``test_mode`` at 1 is not timed as a mode of its
own.

Power
-----

The supply pins are ``VDD`` and ``VSS``. The engine's M8 and M9 mesh covers the whole die, and its M9 straps are the
supply connection. Inside, the mesh drops onto the partitions' M7 straps and the spine's grid.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Mode
     - Engine
     - Source
   * - ``func``
     - 951 mW
     - Sign-off power with the bench's sustained workload, r32 (950.7 mW). A partition alone reads 116.4 mW (r32)
   * - ``bist``
     - Not measured
     - The sign-off's power check runs the ``func`` workload only. The IR analysis adds the specification's macro
       estimates, 474 mW over the engine, which cover the macros' load under BIST
   * - ``shift``
     - Not measured
     - No shift workload is simulated for power

The IR analysis draws the ``func`` workload's power: in r32 950.7 mW in all, each partition with the 116.4 mW of its
own sign-off run. Each macro counts with its Liberty power plus the specification's estimate for its type, 474 mW
over the engine (58 mW a partition and 10 mW for the directory), which covers the macros' load under BIST. In r32
the power report's macro figure is 108.3 mW in a partition and 947.2 mW over the engine.
Static IR drop must stay within 3% per rail. The drops of the two levels add, so the specification gives 0.75% to the
partition and 2.25% to the top.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Level
     - Limit
     - Worst rail, r32 (offsets: r26)
   * - Partition
     - 0.75%
     - 0.51% (3.6 mV)
   * - Top
     - 2.25%
     - 1.18% (8.3 mV) with the committed rows, 1.95% with the rows at their worst offset (r26)
   * - Both levels
     - 3%
     - 2.46% at most, as the sum of the two

The top figures rest on modelled bumps, written by ``flow/power_bumps.py`` from the engine's M9 straps. Each rail has
its own array, one bump column on every M9 strap of the rail at least 50 um from the last and 20 um from the die
edges, and one row every 50 um from y = 20 um. Each bump is a 16 um pad, modelled as three points along every M9 strap
of its rail beneath it. The VSS columns start at the first VSS strap at least half a pitch east of the first VDD
column, so each row holds pads of both rails. In r13 that gives 9 VDD columns at x = 23.68 + 54k um and 8 VSS columns
at x = 53.68 + 54k um, 30 um east of VDD, on 12 rows. A chip that feeds the engine more sparsely must re-run the top
analysis.

Since r26 the M8 and M9 straps are 1.6 um wide (the widest that the deck's spacing allows at their 5.4 um pitch).
The top's drop depends on where the bump rows lie against the partitions' centre lines (y = 73.2, 222.8, 372.4 and
522.0 um in the engine's own coordinates), where the analysis draws each partition's current. On r26's database,
with each partition's 116.5 mW, the sign-off's power and IR checks read:

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - Rows from
     - VDD
     - VSS
     - Run
   * - y = 20 um (committed)
     - 0.99%
     - 1.18%
     - ``signoff run``, r26
   * - y = 45 um (r13's VSS rows)
     - 1.79%
     - 1.90%
     - ``make ir-bump-rows``, r26
   * - y = 47.6 um
     - 1.68%
     - 1.95%
     - ``make ir-bump-rows``, r26

From y = 47.6 um every centre line lies 24.4 to 25.6 um from the nearest row, about half the 50 um pitch, which is as
far as a row can be; r13, with 1.2 um straps, read 2.59% on VSS with its rows from y = 45 um. Each rail's rows may
therefore lie at any offset along y, as long as the chip's bumps are at least as dense as the modelled pattern.
Offsets along x were not analysed: the columns stay where the model has them (above), and a chip that moves them
re-runs the top analysis.

Two engines in the appliance ASIC
---------------------------------

The two engines share no logic and no signal. Each gets its own ``apb_psel``, feed port, egress connections and scan
ports, and each has its own reset synchronizers and clock trees.

Clocks. Separate ``clk`` sources are the simplest, since nothing inside one engine depends on the other. A shared
feed handler changes that, because its registers drive both feed ports and take both ``feed_ready``. Both engines'
feed groups must then sit at the handler's insertion, so the chip's tree must reach the two ``clk`` pins at the same
time and the engines share ``clk`` in effect. A shared ``clk`` works only if the tree is built to each engine's
insertion in this way. ``apb_clk`` can be shared along with one APB bus and an ``apb_psel`` per engine, because a
difference of a few hundred picoseconds in APB insertion is small against the 5 ns budgets. In ``shift`` each
engine's ``clk`` and ``apb_clk`` must come from one tester edge, and both engines can shift together.

Resets. Each engine synchronizes its own resets, so one ``rst_n`` and one ``apb_rst_n`` can serve both. A shared
reset released asynchronously can leave the two synchronizers one cycle apart, so each engine comes out of
initialization on its own and the host polls ``CORE_STATUS`` of both. A release made synchronously to each engine's
``clk`` lets each engine leave reset in a known cycle, and with a shared ``clk`` both leave in the same cycle. Separate resets keep the option of
resetting one engine while the other serves. A feed handler that offers one beat to both engines must track the two
``feed_ready`` separately, because an engine in reset, initialization or BIST holds its own low while the other
keeps taking beats.

Placement. The preferred arrangement stacks the engines with the feed handler between them. Engine 0 sits in R0
north of the handler and engine 1 in MX (mirrored about the horizontal axis, FS in DEF) south of it. Both south pin fields then
face the handler directly, with the APB and test connections beside them, and each engine keeps its west and east
edges for its egress blocks. In the MX engine the slices keep their sides and pair 0 stays next to the handler, so its
slices run north to south. Mirroring MY would not serve here, because it keeps the feed pins on the south edge and
only swaps the west and east slices. The engines can also sit side by side in R0 with the handler along both south
edges. The feed wires then run up to about one die width, and the gap between the engines must hold one engine's east
egress block and the other's west egress block. Either way each engine's neighbours are the feed handler at the
spine's south end and an egress block on each of the west and east edges. The edge opposite the feed pins has no
pins and needs no neighbour. Whatever the orientation, the chip's bumps must be at least as dense as the modelled pattern.

Hand-off views
--------------

``make handoff`` collects the hand-off set into ``build/handoff`` with a manifest. It needs both routed levels with the
partition's LEF and Liberty, the sign-off runs of both levels (``make signoff``), which write the netlists and
parasitics, and the port budgets (``make check-port-budgets``). The run in the manifest is the newest row of the run
table unless ``RUN`` is given.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File in ``build/handoff``
     - Content
   * - ``tfe_partition/tfe_partition.gds``
     - Routed partition
   * - ``tfe_partition/tfe_partition.lef``
     - Abstract of the partition
   * - ``tfe_partition/tfe_partition_{slow,typical,fast}.lib``
     - Timing models at SS, TT and FF, each written in a session of its own; since 96c904f their setup and hold values
       carry the partition's own derates
   * - ``tfe_partition/tfe_partition.v``
     - Netlist that the partition's sign-off timed, without fill and tap cells, with scan
   * - ``tfe_partition/tfe_partition_{slow,typical,fast}.spef``
     - Parasitics of the sign-off's extraction, one file per corner
   * - ``tfe_partition/tfe_partition_{func,bist,shift}.sdc``
     - Partition constraints by mode
   * - ``tfe_partition/port_budgets.sdc``, ``port_budgets.csv``
     - Partition port budgets as SDC, and each placement's figure against its budget
   * - ``tfe_engine/tfe_engine.gds``
     - Routed engine with the partitions merged
   * - ``tfe_engine/tfe_engine.v``
     - Netlist that the engine's sign-off timed
   * - ``tfe_engine/tfe_engine_{slow,typical,fast}.spef``
     - Engine parasitics, one file per corner
   * - ``tfe_engine/tfe_engine_{func,bist,shift}.sdc``
     - Engine constraints by mode
   * - ``chain_map.csv``
     - Scan chain map
   * - ``bist_map.rst``
     - BIST map with the programming sequence
   * - ``manifest.csv``
     - File, sha256, size, run, commit and source of each of the 24 files

The collection stops if a file is missing, if a routed database has changed since its sign-off run, if a file that
sign-off read differs from the one collected, or if the chain and BIST maps were not generated from the same databases.

``make handoff-check`` (``scripts/check_handoff.py``, with a Python that has KLayout's module) reads the set as a user
would. It checks that the manifest lists all 24 files with matching sha256 sums, one run and one commit. It opens
both GDS files and checks one top cell each and that every cell but the SRAM macros is defined. It finds eight
partition instances (four R0 and four MY, at distinct places, as many as the engine's netlist has), compares the
merged partition with its own GDS (outline, instances, cells and shape count per layer), and matches the partition's
outline to the LEF. It compares the partition's pins in the
LEF, the netlist and each Liberty file by name and direction, checks that the engine's netlist connects only LEF
pins, that each SPEF belongs to its level and describes only nets of its netlist, and that the chain map holds chains
0 to 99 and the BIST map all 106 macros. It does not time anything.

The set has gaps that an integrator should know about. The engine has no LEF or Liberty model of its own yet. The SRAM macros have no
layout in the kit, so their cells are empty in both GDS files. The SDCs and ``port_budgets.sdc`` source the sign-off
command's ``sdc.tcl`` for the reference register nearest the mean clock arrival, and ``port_budgets.sdc`` selects its
mode by the Tcl variable ``tfe_mode``. A flow without that file must name the reference register itself.

``make views`` gathers the same kinds of views from the flow's own outputs into ``build/views``, with one SPEF per
level and the flow's chain report, but without the manifest or the port budgets.

Open items
----------

Release 1.4 (both levels of r32) is the released hand-off, and it is not signed off, because one of the project's
own checks misses: the partition's port budgets do not hold in every placement (21 of 42 entries miss).
``signoff run`` reads SIGNOFF PASS in every mode at both levels, and flat timing passes in every mode. Clock
insertion at SS (588.2 ps against 600 ps) and hold (+7.8 ps at FF at the engine, +6.5 ps in the partition) pass
with little margin, which a feed and egress design should allow for. The status section of the README and ``signoff/pending`` give the current
list with its figures, the release notes add the misses of the project's own checks, and the run record gives each
run's lines and figures.
