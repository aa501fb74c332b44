Sumbing-TFE integration notes
=============================

The engine is one hard block, ``tfe_engine``, of about 480 x 590 um. It contains eight hardened ``tfe_partition``
instances around a spine that holds the feed path, the directory, the APB slave and the BIST sequencer. The appliance
ASIC places two engines, one per egress group. They share nothing, so each gets its own clocks, resets, APB select,
feed and egress connections, and scan ports.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Pin
     - Requirement
     - Note
   * - ``clk``
     - 943 ps in ``func`` and ``bist``, 5 ns in ``shift``
     - Insertion at most 600 ps to every flop and SRAM clock pin, skew at most 100 ps
   * - ``apb_clk``
     - 10 ns, asynchronous to ``clk``. 5 ns in phase with ``clk`` in ``shift``
     -
   * - ``rst_n``
     - Active low, asynchronous at the pin
     - Resets the core domain and starts initialization (about 2,050 cycles)
   * - ``apb_rst_n``
     - Active low, asynchronous at the pin
     - Resets the APB slave only
   * - ``test_mode``
     - 0 in function, 1 in scan test
     - Selects the raw pin resets instead of the synchronized ones

Both resets enter through two-flop synchronizers that have no reset of their own, so a reset is seen only while its
clock runs. Each reset must be held low for at least four cycles of its own clock. Either reset may be asserted alone
at any time, and the other domain carries on. The feed and egress neighbours must be clocked with the same insertion
as the engine, about 500 ps from the engine's clock port, because the engine's port budgets assume it.

Placement and mirroring
-----------------------

Pair k (k = 0 south to 3 north) holds ``u_part{2k}`` on the west in R0 and ``u_part{2k+1}`` on the east in MY. One
partition abstract serves all eight instances, and each east instance is the west one mirrored about the spine axis.
The partition clock pin sits at mid-height on the spine edge, so the two clock pins of a pair face each other across
the spine at the pair tap. Partition n drives slice n of ``egress_valid``, ``egress_ready``, ``egress_data`` and
``client_ready``, so slices 0, 2, 4 and 6 leave on the west die edge and slices 1, 3, 5 and 7 on the east edge, south
to north. Each side's egress block should sit facing that edge.

Feed, APB, clock, reset and test pins, 545 in all, enter at the south edge of the spine on M3, M5 and M7. The egress
and ``client_ready`` pins of each partition (114 at 16 clients) lie on the outer die edge beside it, with their
buffers in a strip of 10 um along the edge.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - External delay
     - Left inside the engine at 943 ps, 28 ps uncertainty
   * - ``feed_valid``, ``feed_data`` in, ``feed_ready`` out
     - 377 ps
     - 538 ps
   * - ``egress_valid``, ``egress_data`` out, ``egress_ready``, ``client_ready`` in
     - 424 ps
     - 491 ps
   * - ``apb_*``
     - 5 ns (50% of 10 ns)
     - 4,972 ps
   * - ``test_mode``
     - static
     -
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 2.5 ns (50% of 5 ns)
     - 2,472 ps
   * - ``scan_en``
     - static in each mode
     -

The shift figures use the 5 ns shift clock, and the ``apb_*`` ports also have 2.5 ns in ``shift``. In ``func`` and
``bist``, where ``scan_en`` is 0, ``scan_in`` is checked for hold only and ``scan_out`` is not timed.

The partition's own port budgets hold in all eight placements and come with its abstract. They are the external
delays of its constraints at 943 ps, and every partition pin is registered inside.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Partition pins
     - External delay
     - Left inside the partition
   * - Spine edge inputs (tick, configuration, BIST, ``rst_n``, ``scan_in``)
     - 424 ps
     - 491 ps
   * - Spine edge outputs (configuration results, ``cfg_overflow_count``, BIST, ``scan_out``)
     - 377 ps
     - 538 ps
   * - Outer edge, ``egress_*`` and ``client_ready``, both directions
     - 472 ps
     - 443 ps
   * - Every pin in ``shift``
     - 2.5 ns (50% of 5 ns)
     - 2,472 ps

Power
-----

The supply pins are ``VDD`` and ``VSS``. The engine's M8 and M9 mesh covers the whole die and is its supply
connection. M8 and M9 carry no signals. Inside, the mesh drops onto the partitions' M7 straps and the spine's grid.

Static IR drop within the engine is held to 3% per rail, 0.75% inside a partition and 2.25% at the top level. The top
figure assumes supply bumps of each rail on a pitch of 50 um, VDD and VSS pads on the same rows 25 um apart,
each modelled as points on the M9 straps of its rail beneath a 16 um pad. A chip that feeds the
engine more sparsely must re-run the top analysis. For the analysis the macros draw 474 mW with all of them active
under BIST (estimates), which is the engine's highest macro load.

Hand-off views
--------------

``make views`` builds every view from a clean checkout into ``build/views`` (``make signoff`` builds them too, then
runs the sign-off). Nothing in the list is committed.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - View
     - Content
     - File in ``build/views``
   * - GDS
     - ``tfe_engine`` with the partitions merged, and ``tfe_partition``
     - ``tfe_engine.gds``, ``tfe_partition.gds``
   * - LEF
     - Abstract of ``tfe_partition``
     - ``tfe_partition.lef``
   * - Liberty
     - Timing models of ``tfe_partition`` at SS, TT and FF, each written in a session of its own
     - ``tfe_partition_slow.lib``, ``tfe_partition_typical.lib``, ``tfe_partition_fast.lib``
   * - Netlist
     - Verilog of both levels after routing, with scan
     - ``tfe_engine.v``, ``tfe_partition.v``
   * - SPEF
     - Extracted parasitics of both levels
     - ``tfe_engine.spef``, ``tfe_partition.spef``
   * - SDC
     - Constraints by mode (``func``, ``bist``, ``shift``) for both levels
     - ``tfe_engine_func.sdc`` and the others
   * - Chain map
     - Level and length of each of the 100 chains
     - ``scan_chains.rpt``

The engine's own LEF and Liberty models are not written yet. In each ``BIST_FAIL_PART`` register, bits 3 to 0 are
the LVS banks 3 to 0, bit 4 the SUB macro, bits 8 to 5 the PEND register files of banks 3 to 0 and bits 12 to 9
the ORD macros 3 to 0. ``BIST_FAIL_TOP`` bits 1 and 0 are directory ways 1 and 0.

BIST and scan access
--------------------

Memory BIST runs over APB. The host writes 1 to ``BIST_CONTROL.START`` (0x018), polls ``STATUS`` (0x014) until
``bist_busy`` is 0 and ``bist_done`` is 1, and reads ``BIST_FAIL_TOP`` (0x01C) and ``BIST_FAIL_PART[0..7]``
(0x020 to 0x03C). One run tests all 106 macros in about 22,600 cycles on an idle engine. It drops all pending
updates and clears the directory and subscriptions, which the host then reloads. Feed and egress are stopped while it
runs.

Scan uses 100 chains between ``scan_in[n]`` and ``scan_out[n]``. Chains 12p to 12p+11 lie in partition p and chains
96 to 99 at the top, and their lengths are within 10% of each other. In scan test ``test_mode`` is 1, ``scan_en`` is
1 while shifting, and both clocks run at 5 ns in phase. Every clock gate is transparent while ``scan_en`` is 1.

Status of sign-off
------------------

The partition is signed off: its run in every mode is SIGNOFF PASS (r13). The engine is not: its run of r13 is
open on setup at SS, 10.3 ps short at six endpoints from ``egress_ready[6]`` into partition 6; its IR drop is
1.64% on VSS and 1.24% on VDD against 2.25%.
Its registers sit up to 742.5 ps from ``clk`` at SS against 600 ps of insertion. ``signoff/pending`` lists every
open item with its figure, and the run record (``runs/runs.rst``) gives each run's lines and figures. ``make
views`` writes the hand-off views listed above from the routed databases.

Scan chains begin and end on the core clock's registers (the stitching puts the smaller domain after the first core
register), so every scan input and output meets ``clk``.
