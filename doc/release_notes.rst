Sumbing-TFE release 1.0
=======================

Release 1.0 hands the ``tfe_engine`` hard block to chip integration: the engine with eight mirrored
``tfe_partition`` instances of 16 clients each, at 943 ps in ASAP7 (SS, 0.63 V, 100 C). Every figure below comes
from run r15, a build at 8 threads that started from a clean checkout with an empty build folder and kept the
partition's stages across three fixes of the engine's clock tree (the run record, r15, says which).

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
   * - Chain map and BIST map
     - ``doc/chain_map.csv`` and ``doc/bist_map.rst``, generated from the r15 databases
   * - Run record, layout pictures and timing excerpts
     - ``runs/``

Sign-off
--------

Neither level is signed off. ``signoff run`` in every mode on the r15 databases gave:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Verdict
     - Open or failed
   * - ``tfe_partition``
     - SIGNOFF OPEN
     - drc (2 markers of V1.S.2); 27 checks pass, setup +0.2 ps at SS and hold +2.0 ps at FF
   * - ``tfe_engine``
     - SIGNOFF FAIL
     - drc (6 markers of V1.S.2), slack (hold at FF -8.6 ps), clocks (slew at TT), levels; 25 checks pass,
       setup +2.5 ps at SS

``signoff run --release`` takes no pending row. On r15 the partition's reads SIGNOFF FAIL (28 passed, failed drc),
and the engine's SIGNOFF FAIL (26 passed, failed drc, slack, clocks and levels).

Pending rows
------------

``signoff/pending`` lists what the sign-off command and the project's own checks leave open at r15.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Row
     - Figure and cause
   * - ``tfe_partition:drc``
     - 2 markers of V1.S.2, each between two abutting ICGx8DC clock gates that the tree stage swaps in. The router
       does not model the rule. Padding the gate cell at placement is the fix, not yet built
   * - ``tfe_engine:drc``
     - 6 markers of the same rule in the merged engine, inside the partitions and in the spine
   * - ``tfe_engine:slack``
     - Hold at FF -8.6 ps at 51 endpoints from the feed inputs. The spine's pair-0 trees arrive 14 to 18 ps after
       the partitions' registers that set the port delays' reference, and the flow's repair read +11.4 ps
   * - ``tfe_engine:clocks``
     - Clock slew at TT 84.5 ps against 60 ps at 37 of the spine's 1,797 clock pins, worst ``hash1_rows[40]``
   * - ``tfe_engine:levels``
     - Follows the partition's open verdict
   * - ``own:clock_insertion``
     - Skew at FF 104.6 ps against 100 ps (insertion and skew at SS pass: 559.3 ps and 98.3 ps)
   * - ``own:flat_timing``
     - Flat setup at SS -18.5 ps in func and bist, ``egress_ready[6]`` into ``u_part6``
   * - ``own:port_budgets``
     - 25 of 42 budget entries do not hold in the eight placements

Listed misses
-------------

Each target below was attempted and missed in r15, with its best figure and what limits it.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Target
     - Best figure
     - What limits it
   * - Clock skew at most 100 ps at FF
     - 104.6 ps (r15); 98.3 ps at SS
     - The spine's delay lines (BUFx4, L) scale less from SS to FF than the partitions' SLVT trees, so the
       spine's registers come early at FF. Three designs of the tree were built (r14a, r14, r14b/r15); r13 read
       87.0 ps at FF but 125.5 ps at SS
   * - Flat setup at SS
     - -18.5 ps (r15), -39.5 ps in r13
     - Outer-edge input into the partition. Hierarchical sign-off reads the same path +2.5 ps or better, since the
       partition's view leaves out the derate and the port delays' reference register differs (r14 splits the
       difference)
   * - One set of port budgets for all placements
     - 17 of 42 entries fit (r15)
     - The budgets were set by hand before the engine existed, and the partition was not rebuilt to derived ones
   * - Hierarchical against flat within a few ps
     - 51.6 ps apart on the worst boundary path (r14)
     - Explained (29.0 ps reference register, 22.6 ps derate missing from the view), not corrected
   * - Reproduction of the figures from an empty build folder at the final commit
     - Not run
     - r15 kept the partition's stages across the engine fixes, for time

Known weaknesses
----------------

- The SRAM views of the kit are typical only. Every timing figure that touches a macro uses them with a 10% derate,
  so those figures are estimates.
- The partition's timing model leaves out the 5% timing derate inside the partition, and the engine's reference
  register for its port delays differs between the hierarchical and the flat netlist. Hierarchical sign-off can
  therefore read boundary paths up to about 50 ps better than flat timing (r14, the run record explains the split),
  and the flat figure of ``make check-timing`` is the one that binds.
- The deck checks a sample of windows of each layout (63 of the partition's 315). A window outside the sample is
  not checked.
- The engine has no LEF or Liberty model of its own. The SRAM macros have no layout in the kit, so their cells are
  empty in both GDS files.
