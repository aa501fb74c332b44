Sumbing-TFE release 1.0
=======================

Release 1.0 hands the ``tfe_engine`` hard block to chip integration: the engine with eight mirrored
``tfe_partition`` instances of 16 clients each, at 943 ps in ASAP7 (SS, 0.63 V, 100 C). The partition comes from run
r16, a build at 8 threads from a clean checkout with an empty build folder. The engine comes from r17, which rebuilt
its hold ECO and the stages after it at commit b6192d7 on r16's earlier stages. The run record says which commit made
each stage.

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
     - ``make signoff`` then ``make handoff`` (``build/handoff``), checked by ``make handoff-check`` (28 items pass
       on r17)
   * - Chain map and BIST map
     - ``doc/chain_map.csv`` and ``doc/bist_map.rst``, generated from the r16 partition and the r17 engine
   * - Run record, layout pictures and timing excerpts
     - ``runs/``

Sign-off
--------

Both levels are signed off. ``signoff run`` in every mode gave:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Verdict
     - Figures
   * - ``tfe_partition`` (r16)
     - SIGNOFF PASS
     - 28 checks pass. Setup +6.1 ps at SS, hold +2.0 ps at FF, clock slew 38.7 ps at TT, IR drop 0.63%,
       116.4 mW
   * - ``tfe_engine`` (r17)
     - SIGNOFF PASS
     - 29 checks pass, levels among them. Setup +5.9 ps at SS, hold +0.9 ps at FF, clock slew 50.8 ps at TT,
       port skew 17.6 ps, IR drop 1.64%, 950.5 mW

``signoff run --release``, which takes no pending row, reads SIGNOFF PASS at both levels: 29 checks at the
partition (r16) and 30 at the engine (r17).

Pending rows
------------

``signoff/pending`` lists what the project's own checks leave open. No sign-off check is pending.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Row
     - Figure and cause
   * - ``own:clock_insertion``
     - Skew 112.4 ps at SS and 107.8 ps at FF against 100 ps. Insertion passes (587.8 ps at SS, 456.2 ps at FF)
   * - ``own:flat_timing``
     - Flat setup at SS -0.9 ps in func and bist, ``egress_ready[4]`` into ``u_part4``
   * - ``own:port_budgets``
     - 27 of 42 budget entries do not hold in the eight placements

Listed misses
-------------

Each target below was attempted and missed, with its best figure and what limits it.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Target
     - Best figure
     - What limits it
   * - Clock skew at most 100 ps
     - SS 98.3 ps (r15) and 112.4 ps (r17); FF 104.6 ps (r15) and 107.8 ps (r17)
     - The partition's own sinks spread over 74.9 ps at SS. On top of that the routed trunk brings the south pairs
       26 to 35 ps after the north pairs in r17 (about 20 ps in r15), where the tree stage had the four taps within
       4 ps. Three designs of the tree were built (r14a, r14, r14b and r15), and r17 added split spine gates
   * - Flat setup at SS
     - -0.9 ps (r17), -18.5 ps (r15), -39.5 ps (r13)
     - Outer-edge input into the partition. Hierarchical sign-off reads the same class of path with margin, since
       the partition's view leaves out the derate and the port delays' reference register differs (r14 splits the
       difference)
   * - One set of port budgets for all placements
     - 17 of 42 entries fit (r15), 15 in r17
     - The budgets were set by hand before the engine existed, and the partition was not rebuilt to derived ones
   * - Hierarchical against flat within a few ps
     - 51.6 ps apart on the worst boundary path (r14)
     - Explained (29.0 ps reference register, 22.6 ps derate missing from the view), not corrected
   * - Reproduction of the figures from an empty build folder at the final commit
     - r18: the partition is reproduced bit for bit and signs off; the engine is not reproduced exactly, since
       its repair after the tree does not repeat at 8 threads, and passes every sign-off check (setup +5.6 ps,
       hold +2.6 ps), levels and power in a second run
     - r17 rebuilt only the engine's last stages on r16. r18 rebuilt everything at b6192d7, and its engine differs
       from r17's from the repair after the tree on

Known weaknesses
----------------

- The SRAM views of the kit are typical only. Every timing figure that touches a macro uses them with a 10% derate,
  so those figures are estimates.
- The partition's timing model leaves out the 5% timing derate inside the partition, and the engine's reference
  register for its port delays differs between the hierarchical and the flat netlist. Hierarchical sign-off can
  therefore read boundary paths up to about 50 ps better than flat timing (r14, the run record explains the split),
  and the flat figure of ``make check-timing`` is the one that binds.
- The engine's hold at FF is +0.9 ps and its setup at SS +5.9 ps. The hold ECO repairs to 5 ps in the flow's own
  extraction, and the router's changes to nearby wires took part of that margin.
- In the flow's shift-mode session at FF, ``u_part0/egress_ready`` and ``u_part1/egress_ready`` read -8.2 and
  -7.8 ps of hold before the ECO, which sign-off's shift mode did not report. Each got the one buffer that its setup
  room allows.
- The deck checks a sample of windows of each layout (63 of the partition's 315, 588 of the engine's 2,940). A
  window outside the sample is not checked by sign-off.
- The engine has no LEF or Liberty model of its own. The SRAM macros have no layout in the kit, so their cells are
  empty in both GDS files.
