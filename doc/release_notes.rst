Sumbing-TFE release 1.1
=======================

Release 1.1 hands the ``tfe_engine`` hard block to chip integration: the engine with eight mirrored
``tfe_partition`` instances of 16 clients each, at 943 ps in ASAP7 (SS, 0.63 V, 100 C). The partition comes from run
r16, a build at 8 threads from a clean checkout with an empty build folder, unchanged since release 1.0. The engine
comes from r21: its clock tree and the stages after it were rebuilt at 9dfa3ec (r20) and its hold ECO and the stages
after it at 3300822, on r16's earlier stages. The run record says which commit made each stage.

Changes since release 1.0: the engine's clock trunk runs its rising spans 4 um beside the branches that come back
down and carries a spacing rule, so the two branches reach their partitions 12 to 17 ps apart at SS instead of 26 to
35 ps; clock skew (95.0 ps at SS, 91.9 ps at FF) and flat timing in every mode now pass. The hold ECO also mends cell
input pins over 290 ps of slew at SS.

Since release 1.1
-----------------

Release 1.1 stays the hand-off. The newest build, r23 (f743d9e), rebuilt both levels from an empty build folder on a
new machine. Its partition is r16 again (the same sign-off figures to the last digit). Its engine was built with
partition views that give every input pin the kit cells' 320 ps slew limit, so that the engine's repair buffers long
wires into the partitions: no partition pin reads over 300 ps of slew at SS (67 in r21). The engine's sign-off on
r23: SIGNOFF PASS, 29 checks, setup +6.5 ps at SS, hold +13.9 ps, 950.5 mW. Its clock skew misses (101.1 ps at SS, 108.2 ps at FF against 100 ps), so r23 is not
released. ``make check-port-budgets`` now removes the common clock pessimism from an input's figure as the engine's
own check does; 15 of 42 entries fit in r23, as in r21. An attempt to build the partition to budgets derived from
r21's figures did not close (r22); the run record gives its five configurations and their causes.

r24 (06a8204) is r23 with a clock balance stage after detailed routing (``flow/eco_clock.tcl``), which times each
side of the trunk in SL, L and R flavours of its branch, tap and delay-line buffers at SS and FF and writes the best
pair by threshold swaps, and with partition shift budgets of 70% of the period (the engine's ports take half, and
the feedthroughs to the partitions' scan and reset pins took up to 565.8 ps). The partition (r23's database) signs
off with them: SIGNOFF PASS, 29 checks. The engine: SIGNOFF PASS, 29 checks, setup +6.5 ps at SS, hold +7.6 ps,
950.4 mW. Every own check passes on r24 but the port budgets (19 of 42 entries fit): clock skew 92.6 ps at SS and
91.4 ps at FF, flat setup at SS +1.0 ps. r24 has had no ``--release`` run, hand-off set or map regeneration, so
release 1.1 stays the hand-off. r25, an engine repaired to budget views of the partition, fit 23 of 42 entries on
its routed database and stopped at its hold ECO (DRT-1231).

Release 1.1 and every build up to r24 carry a query lockout: a ``SUB_ACCESS`` query on a bank that takes ticks at
the full rate, and every APB access behind it, waits for as long as the burst lasts. e3b6b66 mends it in the
partition's configuration unit (the query reads at any edge without a tick's P2 read), and the testbench's
``query_hot_bank`` run checks it. r26 lays out that RTL, with the engine's M8 and M9 straps at 1.6 um; with them the
top's drop stays within 2.25% with the bump rows at any offset along y (1.95% at the worst, r26). Its partition
signs off (SIGNOFF PASS, 28 checks, setup +5.4 ps at SS, hold +7.4 ps at FF).

The partition views up to 96c904f, release 1.1's among them, left the partition's own on-chip-variation derates out
of their setup and hold values, and the engine's verdicts of release 1.1 and r24 were timed through such views. With
the derates, r26's engine reads setup -24.3 ps and hold -17.3 ps at ``egress_ready``; release 1.1's and r24's engines
were not timed again. r27 adds threshold swaps on ``egress_ready``'s logic inside the partition (which signs off as
before) and runs the engine's clock balance, hold ECO and swaps again on the corrected views: setup passes, hold at
``egress_ready[0]`` misses by 13.4 ps at FF, and the clock slew at the core reset synchronizer reads 86.9 ps at TT
against 60 ps, so r27 is not signed off either. Flat timing passes on r27 in every mode.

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
       on r21)
   * - Chain map and BIST map
     - ``doc/chain_map.csv`` and ``doc/bist_map.rst``, generated from the r16 partition and the r21 engine
   * - Run record, layout pictures and timing excerpts
     - ``runs/``

Sign-off
--------

Release 1.1 is not signed off, because the port budgets, one of the project's own checks, miss (``own:port_budgets``
below). The sign-off command itself passes at both levels. ``signoff run`` in every mode gave:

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
   * - ``tfe_engine`` (r21)
     - SIGNOFF PASS
     - 29 checks pass, levels among them. Setup +5.9 ps at SS, hold +2.3 ps at FF, clock slew 52.5 ps at TT,
       port skew 23.1 ps, IR drop 1.64% (11.5 mV), 950.5 mW

``signoff run --release``, which takes no pending row, reads SIGNOFF PASS at both levels: 29 checks at the
partition (r16) and 30 at the engine (r21).

Pending rows
------------

``signoff/pending`` lists what the project's own checks leave open. No sign-off check is pending.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Row
     - Figure and cause
   * - ``own:port_budgets``
     - 27 of 42 budget entries do not hold in the eight placements (r21, and r23); 23 in r24
   * - ``own:clock_skew``
     - r26: 113.9 ps at SS and 125.9 ps at FF against 100 ps, from the partition's own spread of 92 ps; r24 read 92.6
       and 91.4 ps, and the released r21 engine 95.0 and 91.9 ps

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
     - 17 of 42 entries fit (r15), 15 in r17, r21 and r23, 19 in r24 (shift budgets at 70%), 23 on r25's routed
       database (budget views, no sign-off)
     - The budgets were set by hand before the engine existed. A partition built to budgets derived from r21's
       figures did not close (r22: the reset bypass timed in the functional period by the flow, hold buffers on the
       root of ``egress_ready``'s load tree, the flow's multi-corner reference register 22.0 ps later at FF than
       sign-off's, a stalled hold repair). The setup excess is spine logic that only has to meet the engine's
       timing; the outer edge's hold figures come from the engine's own input budget against the partitions' later
       registers. Repaired to the budgets (r25), the engine still leaves the OR of the fail bits (592.3 ps) and the
       status read multiplexer (516.2 ps) over 377 ps: those need a register stage at each pair's tap, an RTL change
   * - Hierarchical against flat within a few ps
     - 51.6 ps apart on the worst boundary path (r14)
     - Explained (29.0 ps reference register, 22.6 ps derate missing from the view), not corrected in release 1.1;
       the views carry the derates since 96c904f, and the reference register still differs (about 30 ps of hold at
       ``egress_ready`` in r26)
   * - Reproduction of the figures from an empty build folder at the final commit
     - r18 (flow of release 1.0): the partition is reproduced bit for bit and signs off; the engine is not
       reproduced exactly, since its repair after the tree does not repeat at 8 threads
     - r21's engine was built in steps (r19, r20, r21) on r16's stages and was not rebuilt from an empty folder at
       3300822; from the same inputs the engine's repair after the tree gives a different database at 8 threads

Known weaknesses
----------------

- The SRAM views of the kit are typical only. Every timing figure that touches a macro uses them with a 10% derate,
  so those figures are estimates.
- The partition's timing model leaves out the 5% timing derate inside the partition, and the engine's reference
  register for its port delays differs between the hierarchical and the flat netlist. Hierarchical sign-off can
  therefore read boundary paths up to about 50 ps better than flat timing (r14, the run record explains the split),
  and the flat figure of ``make check-timing`` is the one that binds (+4.6 ps at SS in r21).
- The engine's hold at FF is +2.3 ps and its setup at SS +5.9 ps. The hold ECO repairs to 5 ps in the flow's own
  extraction, and the router's changes to nearby wires take part of that margin.
- Long top nets end at pins whose slew sign-off does not judge: at SS in r21, 67 partition input pins read over
  300 ps, up to 2,171 ps at ``u_part6/scan_in[6]`` and 602 ps at ``u_part6/cfg_index[3]``, and 10 of the engine's
  ``scan_out`` ports up to 1,189 ps. The released views and the ports carry no slew limit, so neither the top's
  repair nor the ECO's slew step sees them. Flat timing passes with them, but the first cells inside the partition
  are timed past their tables' range. Since r23 the views carry the limit and no partition pin is over 300 ps; 7
  ``scan_out`` ports still are, up to 1,213.6 ps.
- The deck checks a sample of windows of each layout (63 of the partition's 315, 588 of the engine's 2,940). A
  window outside the sample is not checked by sign-off.
- The engine has no LEF or Liberty model of its own. The SRAM macros have no layout in the kit, so their cells are
  empty in both GDS files.
