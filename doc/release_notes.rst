Sumbing-TFE release 1.4
=======================

Release 1.4 hands the ``tfe_engine`` hard block to chip integration: the engine with eight mirrored
``tfe_partition`` instances of 16 clients each, at 943 ps in ASAP7 (SS, 0.63 V, 100 C). Both levels come from run
r32, the RTL of e3b6b66 at 14 threads with the flow of c0913eb, which is what ``make signoff`` builds at the
release commit. The run record says which stages r32 took from r31's build folder and why they are the same.

Release 1.4 is not signed off: the sign-off command passes at both levels in every mode, and one of the project's
own checks misses, the port budgets (below).

Changes since release 1.3
-------------------------

- The swap stages keep 100 ps of setup at SS on every SRAM data input, and the hold ECO keeps that margin in an
  SRAM input's setup room: the least SRAM-path margin into the partition's macros reads +102.3 ps (release 1.3:
  +59.4 ps; the specification asks 47 ps).
- The partition's hold ECO repairs to 8 ps: the partition's hold at FF reads +6.5 ps (release 1.3: +4.4 ps), and
  so does the flat hold.
- The engine's hold ECO counts 25 ps of setup for each delay buffer, as r31 measured one at a partition's pin: the
  engine's hold at FF reads +7.8 ps (release 1.3: +4.8 ps).
- The port budgets miss 21 of 42 entries (release 1.3: 23): the outputs at the outer edge now fit in ``func`` and
  ``bist``.
- A BIST run with a bridged write-mask line in the register-file models tests the PEND macros' mask element, and
  catches one more of the engine draw's mutants (``doc/mutants.rst``). The bench's runs now take about 48 s
  together, over the sign-off's guidance of 40 s.

Changes in release 1.3
----------------------

- Both levels are built by one flow from an empty folder; release 1.2 (r28) was built in steps on r26's routed
  databases with earlier flows.
- Flat setup at SS from ``egress_ready`` reads +27.6 ps (release 1.2: -38.2 ps). The partition's repair stages
  time ``egress_ready`` against its late arrival as the engine delivers it, the engine's spine registers take their
  clock behind the partitions' registers, and the engine's hold ECO delays the pin only where the sign-off's hold
  needs it.
- The engine's repair works the tick inputs to their budget.
- Every legalization searches the whole core, names each cell it moves beyond 27 um and stops with the failed cells
  written beside the stage's output; a clean build of 267f921 stopped in legalization (DPL-0036).
- The ECO stages' routes check the wires they keep against the kit's spacing rules and route the nets they destroy
  with their non-default rules; the hold ECO's route recovers from DRT-1231. The swap ECO picks the port delays'
  reference register on the extracted wires, as the sign-off does.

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
       (28 items pass on r32)
   * - Chain map and BIST map
     - ``doc/chain_map.csv`` and ``doc/bist_map.rst``, generated from r32's routed databases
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
   * - ``tfe_partition`` (r32)
     - SIGNOFF PASS
     - 28 checks pass. Setup +5.4 ps at SS, hold +6.5 ps at FF, clock slew 44.4 ps at TT, IR drop 0.51%,
       116.4 mW
   * - ``tfe_engine`` (r32)
     - SIGNOFF PASS
     - 29 checks pass, levels among them. Setup +11.1 ps at SS, hold +7.8 ps at FF, clock slew 34.1 ps at TT,
       port skew 17.6 ps, IR drop 1.18% (8.3 mV), 950.7 mW

Both runs were made at 312e85e, with the testbench of the release. No ``signoff run --release`` was made on r32.
``make own-checks`` on r32 passes every check but the port budgets.

Pending rows
------------

``signoff/pending`` lists what the project's own checks leave open. No sign-off check is pending.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Row
     - Figure and cause
   * - ``own:port_budgets``
     - 21 of 42 budget entries do not hold in the eight placements (r32; 23 in r31 and r24 to r27, 25 in r28, 27 in
       r21)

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
       views, no sign-off), 17 in r28, 19 in r31, 21 in r32
     - The budgets were set by hand before the engine existed. A partition built to budgets derived from r21's
       figures did not close (r22). The setup excess is spine logic that only has to meet the engine's timing; the
       outer edge's hold figures come from the engine's own input budget against the partitions' later registers.
       Repaired to the budgets (r25), the engine still leaves the OR of the fail bits (592.3 ps) and the status
       read multiplexer (516.2 ps) over 377 ps: those need a register stage at each pair's tap, an RTL change

Known weaknesses
----------------

- The SRAM views of the kit are typical only. Every timing figure that touches a macro uses them with a 10% derate,
  so those figures are estimates.
- The engine's reference register for its port delays differs between the hierarchical and the flat netlist, since
  flat timing counts the partitions' registers in the mean clock arrival that picks it. From ``egress_ready`` flat
  timing reads +22.3 ps of setup and +10.4 ps of hold in r32, where the sign-off reads +11.1 ps and +7.8 ps at the
  partitions' pins.
- The engine's setup at SS is +11.1 ps and the partition's +5.4 ps; the hold at FF is +7.8 ps and +6.5 ps.
- Against release 1.2 two figures read worse, each within its limit: the engine's clock slew at TT (34.1 ps against
  30.8 ps; limit 60 ps), where one clock gate's 32 registers fall into groups of 2 and 30 behind its two buffers and
  a leaf buffer of the spine sits 21 um from the centre of its 16 registers, and the clock insertion at SS (588.2 ps
  against 587.7 ps; limit 600 ps), set by a spine register and by the partition's own latest sinks (334.1 ps after
  its pin).
- 8 of the engine's 100 ``scan_out`` ports read over 300 ps of slew at SS in r32, up to 896.1 ps at
  ``scan_out[78]`` (7 in r23 and r24); the ports carry no slew limit.
- The deck checks a sample of windows of each layout (63 of the partition's 315, 588 of the engine's 2,940). A
  window outside the sample is not checked by sign-off.
- The engine has no LEF or Liberty model of its own. The SRAM macros have no layout in the kit, so their cells are
  empty in both GDS files.
