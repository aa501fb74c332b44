Sumbing-TFE release 1.2
=======================

Release 1.2 hands the ``tfe_engine`` hard block to chip integration: the engine with eight mirrored
``tfe_partition`` instances of 16 clients each, at 943 ps in ASAP7 (SS, 0.63 V, 100 C). Both levels come from run
r28, the RTL of e3b6b66. r28 was built at 8 threads in steps on r26's routed databases (r26 built both levels from
an empty folder with the flow of f638706), with the stages after detailed routing at 196a0a7, 950b821 and 40fb400.
The run record says which commit made each stage.

Release 1.2 is not signed off: the sign-off command passes at both levels, and two of the project's own checks miss,
the port budgets and flat setup at ``egress_ready`` (below).

Changes since release 1.1
-------------------------

- The query lockout is mended (e3b6b66): a ``SUB_ACCESS`` query on a bank that takes ticks at the full rate waited,
  with every APB access behind it, for as long as the burst lasted. The testbench's ``query_hot_bank`` run checks it.
- The partition's timing views carry the partition's own on-chip-variation derates in their setup and hold values
  (96c904f). Release 1.1's engine was timed through views without them and was not timed again.
- The engine's M8 and M9 straps are 1.6 um wide, and the top's drop stays within 2.25% with the bump rows at any
  offset along y.
- The tree stage places a copy of a tree buffer halfway to its loads instead of at the original driver, and the
  clock wire stage (``flow/eco_clock_wires.tcl``) does the same on a routed database and also moves a kind's root
  that drives a lone register far away. The partition's clock gates get delay lines balanced on extracted wires
  (``flow/eco_gate_balance.tcl``). The partition's hold ECO times ``egress_ready`` 60 ps before its budget, as
  early as the engine delivers it, so the hold delay goes on the short paths inside the partition.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, constraints, flow and checks
     - The repository at the release commit
   * - Specification, interface and integration notes
     - ``doc/``
   * - Hand-off set: both GDS, the partition's LEF and Liberty at SS, TT and FF, netlists and SPEF per corner of
       both levels, SDC per mode of both levels, the partition's port budgets as SDC and table, the chain and BIST
       maps, and a manifest with sha256 sums
     - ``make signoff`` then ``make handoff`` (``build/handoff``), checked by ``make handoff-check``
       (28 items pass on r28)
   * - Chain map and BIST map
     - ``doc/chain_map.csv`` and ``doc/bist_map.rst``, generated from r28's routed databases
   * - Run record, layout pictures and timing excerpts
     - ``runs/``

Sign-off
--------

``signoff run`` in every mode gave:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Verdict
     - Figures
   * - ``tfe_partition`` (r28)
     - SIGNOFF PASS
     - 28 checks pass. Setup +8.0 ps at SS, hold +5.0 ps at FF, clock slew 48.0 ps at TT, IR drop 0.61%,
       116.4 mW
   * - ``tfe_engine`` (r28)
     - SIGNOFF PASS
     - 29 checks pass, levels among them. Setup +9.1 ps at SS, hold +5.2 ps at FF, clock slew 30.8 ps at TT,
       port skew 33.9 ps, IR drop 1.18% (8.3 mV), 950.8 mW

No ``signoff run --release`` was made on r28.

Pending rows
------------

``signoff/pending`` lists what the project's own checks leave open. No sign-off check is pending.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Row
     - Figure and cause
   * - ``own:port_budgets``
     - 25 of 42 budget entries do not hold in the eight placements (r28; 23 in r24 to r27, 27 in r21)
   * - ``own:flat_timing``
     - Flat setup at SS -38.2 ps in ``func`` and ``bist`` from ``egress_ready[1]`` into
       ``u_part1/egress_data[89]``, where the sign-off reads +21.7 ps at the partition's pin. Flat timing counts the
       port's input delay from the mean clock arrival of every sink, the partitions' registers among them

Listed misses
-------------

Each target below was attempted and missed, with its best figure and what limits it.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Target
     - Best figure
     - What limits it
   * - One set of port budgets for all placements
     - 17 of 42 entries fit (r15), 15 in r17, r21 and r23, 19 in r24 to r27, 23 on r25's routed database (budget
       views, no sign-off), 17 in r28
     - The budgets were set by hand before the engine existed. A partition built to budgets derived from r21's
       figures did not close (r22). The setup excess is spine logic that only has to meet the engine's timing; the
       outer edge's hold figures come from the engine's own input budget against the partitions' later registers.
       Repaired to the budgets (r25), the engine still leaves the OR of the fail bits (592.3 ps) and the status
       read multiplexer (516.2 ps) over 377 ps: those need a register stage at each pair's tap, an RTL change
   * - Reproduction of the figures from an empty build folder at the final commit
     - r18 (flow of release 1.0): the partition is reproduced bit for bit and signs off; the engine is not
       reproduced exactly, since its repair after the tree does not repeat at 8 threads
     - r28 was built in steps on r26's routed databases, and its flow was not run from an empty folder; the tree
       stage of that flow places its copies differently from r26's

Known weaknesses
----------------

- The SRAM views of the kit are typical only. Every timing figure that touches a macro uses them with a 10% derate,
  so those figures are estimates.
- The engine's reference register for its port delays differs between the hierarchical and the flat netlist, since
  flat timing counts the partitions' registers in the mean clock arrival that picks it. At ``egress_ready`` the
  flat figure is the lower one for setup in r28 (-38.2 ps against +21.7 ps).
- The engine's hold at FF is +5.2 ps and its setup at SS +9.1 ps; the partition's hold at FF is +5.0 ps. The hold
  ECOs repair to 5 ps in the flow's own extraction, and the router's changes to nearby wires take part of that
  margin.
- The top's clock skew passes with 1.3 ps to spare at SS and 2.7 ps at FF. The partition's latest sinks are the
  ungated registers below ``clkbuf_3_0_0`` and the SRAM of ``u_lists.g_macro[3]``, whose clock wires the moved
  copies lengthened.
- 7 of the engine's ``scan_out`` ports read over 300 ps of slew at SS in r23 and r24, up to 1,213.6 ps; the ports
  carry no slew limit, and r28 was not probed for this.
- The deck checks a sample of windows of each layout (63 of the partition's 315, 588 of the engine's 2,940). A
  window outside the sample is not checked by sign-off.
- The engine has no LEF or Liberty model of its own. The SRAM macros have no layout in the kit, so their cells are
  empty in both GDS files.
