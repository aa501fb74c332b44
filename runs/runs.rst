Runs
====

Every run that decided something, newest last. Timing is at SS (0.63 V, 100 C) with the constraints of
its commit: 943 ps, 28 ps setup and 8 ps hold uncertainty, 5% OCV and 10% on the typical-only SRAM views.
Clocks are ideal until a run says otherwise. Areas are standard-cell area without macros.

.. list-table::
   :header-rows: 1
   :widths: 6 14 10 12 9 9 9 9 8 10

   * - Run
     - Level and RTL
     - Stage
     - Cells (flops)
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - partition, d9aa180
     - placement
     - 22,340 (5,047)
     - -17.9
     - -1,796
     - not run
     - not run
     - not run
     - 3,927
   * - r02
     - partition, 9745cc1
     - placement
     - 23,337 (5,092)
     - -4.8
     - -8.1
     - -8.0
     - not run
     - not run
     - 4,011
   * - r03
     - partition, dd15676
     - placement
     - 23,775 (5,159)
     - +13.9
     - 0
     - -7.9
     - not run
     - not run
     - 4,015
   * - r04
     - engine, 9745cc1
     - placement
     - 6,710 (1,444)
     - -82.3
     - -908
     - not run
     - not run
     - not run
     - 993
   * - r05
     - partition, 5991edc
     - GDS, signoff
     - 34,798 placed (5,159)
     - +9.6
     - 0
     - -6.7 (FF)
     - 0
     - 0
     - 4,752
   * - r06
     - engine, 5991edc
     - global route
     - 7,258 synth (1,795)
     - -3.2
     - -5.9
     - +3.3 (FF, tree)
     - 0
     - not run
     - 1,101 synth
   * - r07
     - engine, 5991edc
     - GDS
     - 7,258 synth (1,795)
     - -16.4
     - -104
     - -1.3 (FF)
     - 0
     - 0
     - 240,710 die
   * - r08
     - partition, 45cd351
     - GDS, signoff
     - 37,007 placed (5,159)
     - +4.3
     - 0
     - +1.3 (FF, after ECO)
     - 0
     - 0
     - 4,924
   * - r10
     - engine, 45cd351
     - GDS, signoff
     - 7,258 synth (1,795)
     - -3.5
     - not read
     - -472 (shift)
     - 0
     - not read
     - 285,867 die
   * - r11
     - engine, 45cd351
     - global route
     - 7,258 synth (1,795)
     - +5.6
     - 0
     - +18.3 (FF)
     - 0
     - not run
     - 285,867 die
   * - r12
     - engine, 45cd351
     - GDS, signoff
     - 7,258 synth (1,795)
     - +5.7
     - 0
     - -412.3 (shift)
     - 0
     - clean
     - 285,867 die
   * - r13
     - partition, 45cd351
     - GDS, signoff
     - 37,105 placed (5,159)
     - +13.8
     - 0
     - +7.3 (FF)
     - 0
     - clean
     - 4,948
   * - r13
     - engine, 45cd351
     - GDS, signoff
     - 7,258 synth (1,795)
     - -10.3
     - -35.2
     - +10.6 (FF)
     - 0
     - clean
     - 285,867 die
   * - r14
     - partition, 0dcd2dd
     - GDS, signoff
     - 28,926 placed (5,159)
     - -17.9
     - not read
     - -4.0 (FF)
     - 0
     - not read
     - 4,347
   * - r14
     - engine, 0dcd2dd
     - GDS, own checks
     - 7,258 synth (1,795)
     - not run
     - not run
     - not run
     - 0
     - not run
     - 285,867 die
   * - r14b
     - partition, f538791
     - GDS, signoff
     - 28,687 placed (5,159)
     - +6.1
     - 0
     - -0.3 (FF)
     - 0
     - clean
     - 4,334
   * - r15
     - partition, 8c90861
     - GDS, signoff
     - 29,130 placed (5,159)
     - +0.2
     - 0
     - +2.0 (FF)
     - 0
     - 2 markers
     - 4,367
   * - r15
     - engine, a88a372
     - GDS, signoff
     - 10,737 placed (1,795)
     - +2.5
     - 0
     - -8.6 (FF)
     - 0
     - 6 markers
     - 285,867 die
   * - r16
     - partition, 1b67b84
     - GDS, signoff
     - 29,130 routed (5,159)
     - +6.1
     - 0
     - +2.0 (FF)
     - 0
     - clean
     - 4,367
   * - r16
     - engine, 6cb1a8a
     - GDS, signoff
     - not read (1,795)
     - -31.5
     - -72.4
     - +0.9 (FF)
     - 0
     - clean
     - 285,867 die
   * - r17
     - engine, b6192d7
     - GDS, signoff
     - 11,086 routed (1,795)
     - +5.9
     - 0
     - +0.9 (FF)
     - 0
     - clean
     - 285,867 die

Hold before the clock tree is only indicative: the tree and hold repair come in the next stage.

r01: partition, first placement
-------------------------------

The first RTL placed at 53% utilization with a worst path of 16 logic levels from the local
``bist_enable`` register through the drain's round-robin pick into ``pick_index``::

   Startpoint: bist_enable_q$_SDFF_PN0_
   Endpoint: pick_index[2]$_DFF_P_
   904.6   data arrival time
   886.7   data required time
   -17.9   slack (VIOLATED)

Synthesis then mapped with ABC's default script. With ``-noabc`` logic mapping and an empty adder map (the
placement notes for ASAP7 at this size recommend both) the pick path fell to 12 levels.

r02 and r03: SRAM-path margin
-----------------------------

r02 met the clock within 5 ps but the specification's SRAM-path margin (47 ps of setup slack on every
functional path into or out of a macro) failed by 61 ps. The worst path ran from the SUB macro's read data
through 17 gates into the write address of a PEND register file::

   u_flags.g_sub[0]...u_macro/rd_out[64]        239.8 (access with the 10% typical-view derate)
   u_flags.g_set[0].g_bank[3]...waddr_in[4]     878.6 arrival, 865.0 required, -13.6 slack

The PEND write port was granted on whether the tick set any bit, so the port's address and enable waited
on the read data. In r03 the tick owns its bank's write port at P3 from a register loaded at P2 (a write
with an all-zero mask is harmless, and the ordering rule keeps pops and queries off that bank at P2 and
P3), the mask is one AND of registered one-hot lane selects, and every macro keeps its own BIST select
register, which synthesis had merged into one net with a five-buffer chain.

.. list-table::
   :header-rows: 1

   * - Worst setup slack (ps)
     - r02
     - r03
   * - into PEND macros
     - +14.1
     - +207.9
   * - out of SUB and PEND macros
     - +14.1
     - +207.9
   * - into SUB, ORD, LVS
     - +234
     - +331
   * - out of ORD, LVS
     - +188
     - +224
   * - partition WNS
     - -4.8
     - +13.9

The r02 column was taken with the overflow counters already in the partition, so it differs from the
-13.6 ps of the earlier database. ``r03_partition_place.png`` is this placement (spine edge east, outer
edge west, ORD, LVS and SUB/PEND columns from west to east).

r04: engine on the placement-level abstract
-------------------------------------------

The eight partitions were placed from one abstract, four in R0 and four in MY, with the directory ways at
the spine's south end (``r04_engine_place.png``). Setup missed by 82 ps on the register block: the copied
APB address ran through the decode and a 60-way read mux into ``core_rdata`` in one cycle. Commit 78a56db
splits the access into decode, select and respond steps, and registers the APB fields on the APB side so
no port reaches the core. Two further faults showed in this run and are fixed in the flow: flat synthesis
merged the four identical pair stations into one (1,444 flops against 1,696), and the partition views
carried the clock pin's driving cell into every arc until the views were written without it.

Not checked in r01 to r04: clock tree, routing, DRC, IR drop, and hold at FF.

r05: partition routed, first sign-off run
-----------------------------------------

The partition went through the clock tree, global and detailed routing and GDS with the RTL of 5991edc, then through
``signoff run signoff/tfe_partition.toml`` in every mode (16.5 minutes on 6 jobs). Routing finished with no
marker, and the sign-off's DRC, LVS, routing, grid, placement, clocks, SDC, constraint and exception checks pass
(``r05_partition_route.png``). These lines of the run decide the next work::

   FAIL  slack        51 of 54 items passed
           fail hold/func/FF: -0.006711 ns, u_config.word[99]$_DFF_P_/QN to u_flags.g_sub[0]...u_macro/wd_in[99]
   FAIL  electrical   9 of 19 items passed
           fail slew/func/SS: 11 pins over; worst _26452_/B 0.3668 ns (at most 0.32)
           fail port_buffers: 7 ports meet logic with no buffer or pad between: rst_n, scan_out[0], ...
   FAIL  parasitics   146 of 35664 loaded nets have no or partial parasitics: clkbuf_macro_u_store_g_bank_3__...
   ERROR rtl          final.v:108984: ERROR: Cannot add cell `\clkbuf_macro_u_flags_g_set_0__g_bank_0__...'
                      because a signal with the same name was already created

The last one blocks equivalence, structure, crossings, power, IR and gate-level simulation of the final netlist:
the buffers that hang the SRAM clock pins on the register tree are named like their own output nets, which a
Verilog reader refuses. The flow must give them distinct names. Gate-level simulation of the synthesized netlist
also fails in its first two cycles, where the top's RTL assertions see a random state before the synchronized
reset reaches them.

.. list-table::
   :header-rows: 1

   * - Figure (signoff, r05)
     - Value
   * - setup slack, SS / TT / FF
     - +9.6 / +139.6 / +195.9 ps
   * - hold slack, SS / TT / FF
     - +24.1 / +15.6 / -6.7 ps
   * - clock latency (mean), skew at port registers
     - 362 ps, 51 ps
   * - flop clock insertion, SRAM clock pins (flow report, SS)
     - 318 to 343 ps, 437 to 479 ps
   * - utilization, cell area
     - 56.1%, 4,752 um2
   * - coverage, lines and branches
     - 97.7%, 97.7%
   * - mutants, all and control
     - 83.3%, 95.0%

The partition's insertion is well over the plan's 250 ps, and the SRAM clock pins arrive about 120 ps after the
flops, so the engine's 600 ps limit cannot hold once the spine trunk is added. Not run here: the top level.

r06: engine through the clock tree and global route
---------------------------------------------------

With the register block pipelined (78a56db) and the four pair stations kept apart in synthesis, the engine placed at
+58.8 ps on the placement-level partition abstract, and reached +8.0 ps after the clock tree (FF hold +3.3 ps) and
-3.2 ps (TNS -5.9 ps) at global route (``r06_engine_place.png``). The top now holds 1,795 flops, four chains of 449
against the partition's 430 (4.4% apart). The spine's clock tree is the open problem::

   Clock clk
    375.36         network latency hash0_rows[130]$_SDFF_PN0_/CLK
            799.36 network latency beat_locate[13]$_DFF_P_/CLK
            423.99 skew

The tree builder balanced the spine registers against the partition abstract's clock pins, whose Liberty arcs carry
the partition's own insertion, so the spine's registers land from 375 to 799 ps. With the partition's internal 318
to 479 ps (r05) the engine cannot meet 600 ps of insertion and 100 ps of skew with this tree: it needs the designed
trunk of the plan, with the partition's insertion brought down toward 250 ps first.

r07: engine routed to GDS
-------------------------

The engine routed with no marker on M1 to M7 after the spine's M5 and M6 straps were stopped 2.16 um short of each
partition: the first route stuck at 53 spacing markers on the east partitions' egress pins, where a strap ended level
with a pin. The designed trunk runs up the spine's centre line to a split, with repeaters to the four pair taps at
371 to 376 ps, and the spine's registers sit behind a delay line per pair. On extracted parasitics at SS the worst
setup path misses by 16.4 ps (TNS -104 ps) and FF hold by 1.3 ps (``r07_engine_route.png``). The misses come from the
clock: partition registers arrive about 704 ps after the engine's clock port (taps at 373 ps plus 331 ps inside the
partition), and the spine's registers spread from 589 to 810 ps, against 600 ps of insertion and 100 ps of skew. The
top still carries the partition views of r05, whose netlist has the clock-buffer name clash. No sign-off run of the
engine has been made yet.

r08: partition rebuilt, sign-off run
------------------------------------

The partition went through placement, the clock tree and routing again with the flow of f0b38a4 on the RTL of
45cd351 (unchanged since r05). Ports that met a flop or gate directly now get a buffer at placement (150 of them),
the clock tree uses SLVT buffers, each SRAM clock pin hangs on a BUFx16f of its own, global route repairs slew
with 25 ps of margin, and hold is repaired with 20 ps of margin. The final netlist has no net named like a cell,
so every check that reads it now runs (``r08_partition_route.png``, drawn from its rebuild in r11). The sign-off
run of the routed database left one miss of its own::

   OPEN  slack  fail hold/func/FF: -0.00143 ns, u_lists.g_macro[1].u_order.u_port.bist_local$_DFF_P_/QN
                to u_lists.g_macro[1]...u_macro/wd_in[63]; 1 of 12067 endpoints miss
   OPEN  ir     fail drop/VDD: 1.234 % (at most 0.75), 8.64 mV at u_flags.g_set[0].g_bank[3]...u_macro

The hold miss is mended by a new stage on the routed database (``flow/eco_hold.tcl``): it extracts the wires,
finds every endpoint under 3 ps of hold slack at SS and FF together and gives the cells on its path their slower
threshold flavour while setup through them keeps 5 ps. Here one NOR2x1 went from LVT to RVT. A swap keeps the
footprint, so no wire changes. Extraction drops the router's patches from the database, so the swaps are found in
one session and applied to the routed database in another; the first version wrote the extracted database and the
sign-off's GDS check found five M2 patches missing.

The hold margin of 20 ps made the tree stage insert 6,761 hold buffers, most of them on shift paths, whose hold
slack at FF lies between 15 and 20 ps (r05 inserted 270 at 15 ps). Equivalence, structure, crossings, power,
parasitics and gate-level simulation, all blocked in r05, pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r08
   * - setup slack SS (signoff)
     - +9.6 ps
     - +4.3 ps
   * - hold slack FF (signoff)
     - -6.7 ps
     - -1.4 ps, +1.3 ps after the swap
   * - slew misses, bare ports
     - 11 to 27, 7
     - 0, 0
   * - flop clock arrival from the partition's pin, SS (flow report)
     - 318 to 343 ps
     - 297 to 399 ps (mean 315 ps)
   * - cells (placed, without fill)
     - 34,798
     - 37,007
   * - IR drop VDD / VSS (signoff)
     - not run
     - 1.23% / 1.16% (limit 0.75%)

The IR drop is highest at the PEND register files on the partition's south edge. The grid was not changed in
this run.

r09: own balancing of the partition tree, not taken
---------------------------------------------------

The tree builder balances the free-running registers' tree against the clock gates' tree by inserting delay
buffers at the root of both (26 in r08, about 150 ps on the registers' side), and then the gated branches came
out from 295 to 415 ps. With the delay buffers taken out, the registers' tree alone reached its flops at 249 ps and
the gates' branches at 246 to 362 ps. The latest gates sit behind one long wire of the gates' tree: a level-two
buffer at (77.5, 97.1) drove a leaf 104 um away at the partition's south-west corner with no repeater.

Tighter gate clusters (5 gates within 20 um, in place of 10 within 40 um) brought the gates to 238 to 339 ps,
and a delay line ahead of every branch brought all registers to one arrival (mean 357 ps at SS against about
375 ps in r08). Hold repair then stopped at its 30% buffer cap (RSZ-0060, 9,629 buffers) with 5,027 endpoints
under margin: the lines sit below the branch points, so the 5% OCV derate works on each of them apart, and the
input ports were referred to a register near the mean while their capture registers lay 80 ps later. The
attempt stayed out of the flow. What remains is a gates' tree with repeaters on its long wires and delay lines
shared above the branch points.

r10: engine on the routed partition, first sign-off run
-------------------------------------------------------

The engine was rebuilt with the flow of f0b38a4 on the partition views of r08, and went to GDS with no DRC marker
at detailed route. The SLVT trunk brought the four taps to 325 to 327 ps (373 ps in r07), the partition registers to
about 641 ps from the clock port and the spine's free registers to 645 to 664 ps behind their delay lines; global
route read -9.3 ps of setup at SS. ``signoff run signoff/tfe_engine.toml`` in every mode passed lock, size, design,
equivalence, bench (16 of 16), coverage, rtl, placement, gate-level simulation, LVS, grid, electrical, parasitics,
corners, macros, exceptions, SDC and routing, and failed these:

- slack: setup -3.5 ps at SS in func and bist (egress_ready[6] to u_part6/egress_ready, 2 endpoints); in shift,
  hold -472 ps at the 43 copy registers of the APB crossing and output hold -247 ps at scan_out[99]. Both clocks
  come from one tester edge in shift, and the APB tree reaches its registers about 500 ps before the core tree.
- clocks: port skew 69.6 ps at SS against 47.15 ps at 88 of 90 port registers (beat_locate[2] at 716 ps against a
  mean of 647 ps); clock-pin slew 69.5 ps at TT against 60 ps at the core reset synchronizer's first stage.
- constrained: the eight egress_data outputs fed by each partition's constant bit 79 had no timing arc.
- structure: 173 inputs that the specification leaves unread were not listed.
- crossings: the crossing list named the APB ports, not the APB side's request registers.
- power, and with it IR drop: the workload ran with the bench's 1.25 ns APB clock.

The result of its DRC check was not read before the machine that held the run was replaced; the engine's mutants
passed (27 of 30 caught). The database and reports of this run are lost, so its figures here are the only record.

What changed after r10: the shift constraints no longer hold the copy registers' functional inputs to hold, since
scan_en deselects them in shift (a6612d2); scan chains end on the largest clock domain, so no scan output leaves from
an APB register; the engine's constraints hold each partition's constant output by case analysis; and the sign-off
configuration lists the unread inputs, the request registers of the crossing and a power workload at the specified
APB clock.

r11: engine rebuilt with the clock gates led
--------------------------------------------

The machine was replaced between r10 and r11, and the partition was rebuilt from the committed files: it came out
as in r08 (the same hold swap, setup +4.3 ps and hold +1.3 ps at sign-off, OPEN on IR drop and the record only).

At the engine's tree stage every clock gate of the spine sat 60 to 100 ps behind the free registers: the tree builder
gives each gate's branch a tree of its own below a leaf of the free tree, and the line ahead of each spine tree was
sized on the free registers only. The feed's load gate clocks 88 of the 90 registers on the core ports, which set the
port skew of r10. The tree stage now feeds each late gate through a lead buffer from the net of its tree or line
whose arrival makes up the lateness, and takes a lead back where its registers come out no nearer the target. Three
attempts at the tree stage, each read from the stage's trunk report::

   gates hung on tree nets directly    feed 653.9 ps, free registers of pair 0 693.6 and pair 1 705.8 ps
   lead buffer at the gates' centre     feed 647.3 ps, free registers of pair 0 688.5 ps
   lead buffer at the net's driver      feed 640.1 ps, free registers 662.5 / 648.2 / 645.3 / 664.0 ps

In the first two, the added load on a delay line or tree net slowed every register below it. With the third, the
register block's 34 gates, which share one net, came out later than before (98.8 ps from the target against
63.7 ps), so their lead was taken back and they stay 60 to 85 ps late (705 to 727 ps). Against 640 ps at the
partitions' registers, the feed's gated registers now arrive at 640.1 ps and the crossing's at 644.7 and 648.2 ps.
Global route then read setup +5.6 ps at SS and hold +18.3 ps at FF (r10: -9.3 ps setup).

r11 was routed to GDS and went through sign-off, but the run's log was lost with its machine before it was read
beyond the verdicts; r12 repeats it.

r12: both levels rebuilt on a new machine, engine's sign-off run in every mode
------------------------------------------------------------------------------

Both levels were rebuilt from the committed files at 8 threads (partition about 55 minutes to GDS, engine about
35 with its abstract). The partition came out as in r08 and r11 (the same single hold swap; sign-off OPEN on IR drop only). The engine
matched r11 at global route (setup +5.6 ps at SS, hold +18.3 ps at FF) and routed with no marker.

The errors of r11's sign-off run (size, corners, parasitics, electrical and seven more within 17 s) did not
recur: the partition's typical view, which only ``make views`` and ``make signoff`` build, was missing then, and
here it was built before the run. The engine's run (``signoff run signoff/tfe_engine.toml -j 6``, 66 minutes, 54 of
them in drc) passed lock, size, structure, design, equiv, bench, placement, grid, rtl, coverage, gatesim, lvs,
power (947.6 mW), electrical, parasitics, corners, macros, exceptions, clocks, sdc, routing, drc, goals and
mutants. It missed::

   slack        hold/shift SS -412.3 ps, apb_ready_seen to u_mode.u_seen_sync.stage1/D; also
                u_crossing.u_request_sync.stage1/D -394.1 ps and rst_n to u_core_reset.stage1/D -60.1 ps
   crossings    u_apb.u_ready_sync.stage1 feeds scan_lockup_96_0 besides its second stage
   constrained  func and bist: clk to apb_clk, no bound on the paths to apb_request_wdata[9]/SI
   ir           drop/VDD 9.05% (63.4 mV at clkload66, 211.194, 146.61), drop/VSS 8.39% (58.7 mV at u_part0)

Setup at SS was +5.7 ps in func and bist. Diagnosis and fixes:

- Shift hold: the misses are functional inputs between the two clocks (the handshake synchronizers' first
  stages) and the core reset synchronizer's first stage. scan_en deselects the first kind in shift, and test_mode
  bypasses the synchronizer's output; the shift SDC waives their hold (8e570f0), the second with a SAT proof
  (``scripts/prove_reset_bypass.sh``).
- Crossing and constraint: chain 96 began on the APB domain and its last APB flop was a synchronizer's first
  stage. Chains now begin and end on the core domain and no first stage sits ahead of a lockup latch (edc2494).
- IR drop at the top, read from the solver's node voltages with one layer's resistance set to almost zero at a
  time: the rows between stacked partitions lay inside the partition grid's 2.16 um halo in y, so their lower
  rails had no M5 strap and were fed from one end over 210 um (51.6 mV with an ideal mesh above M6); and the
  analysis draws each partition's power at its centre line, where a mesh of 1.6 um straps 21.6 um apart gave
  37 to 53 mV. The same solver on the r12 database, with the grid rebuilt, read::

     grid                                                           worst   partitions   spine
     r12 as built                                                   63.4     37 - 53      51.6
     halo 0.54 um in y                                              53.0     37 - 53      41.4
     and M8, M9 1.6 um at 10.8 um                                   34.3     23 - 34      25.2
     and M8, M9 1.2 um at 5.4 um                                    17.5     13 - 18       9.8
     and each pad on every strap of its rail beneath it             14.2     10 - 14       6.7

  (mV on VDD.) The last row is the committed top grid (674aec7).
- IR drop in the partition (1.23%): the same method on the routed partition put 3.0 mV in the M6 straps, 1.9 mV in
  the M6-M7 cuts and 2.5 mV in M4 and M5 at the flag register files, and 5.6 mV at the SRAM clock buffers in the
  west channel, 3.6 um of rail from the nearest M5 strap. M7 at 5.4 um gave 5.39 mV, with M5 at 2.7 um the buffers
  fell to 2.2 mV, and with M6 at 2.7 um as well the register files to 3.40 mV (1775185).

r13: partition with the denser grid, engine with the new mesh and chain order
-----------------------------------------------------------------------------

The partition was rebuilt from its floorplan with the grid of 1775185. Placement and the tree are identical to r12
(the grid stage touches no cell); global route read setup +8.4 ps at SS and hold +5.6 ps at FF, detailed routing
ended with no marker, and the hold ECO found no endpoint under its 3 ps margin. Its sign-off run in every mode
passes every check but the record: IR drop 0.486% (3.40 mV, the figure the solver gave beforehand), setup
+13.8 ps at SS, hold +7.3 ps at FF, 37,105 cells, 4,947.6 um2, 56.8% utilization, 116.1 mW.

The engine was rebuilt on that partition from its floorplan, with the mesh of 674aec7 and the chain order of
edc2494 (``r13_engine_route.png``; ``r13_partition_route.png`` is the partition). The tree stage read setup +19.1 ps
at SS and hold +19.9 ps at FF, global route +15.0 ps and +17.4 ps, and detailed routing ended with no marker. Its
sign-off run in every mode (``-j 10 --record``, about 50 minutes) passed 27 checks, crossings, constrained, clocks, drc
and levels among them (the partition's run is PASS), with hold +10.6 ps at FF in every mode, 948.8 mW and mutants
at 90% and 90%. It failed two::

   slack   setup/func/SS and setup/bist/SS: -10.3 ps, egress_ready[6] to u_part6/egress_ready;
           6 of 4727 endpoints miss, by 35.2 ps in all
   ir      drop/VSS: 2.59% (at most 2.25), 18.1 mV at u_part1 (370.924, 73.242); VDD passed

The VSS pads lay half a pitch north of the VDD rows, 22 um from the partitions' centre lines, where the analysis
draws each partition's power; VDD's lay 3 um from them. With both rails' pads on the same rows, 25 um apart
(f6ae81d), ``signoff run --only power,ir`` on the same database read 1.64% (11.5 mV), and a second full run on it
(``-j 10``, without --record) passed IR drop at 1.64% on VSS and 1.24% on VDD. That run's verdict line reads
SIGNOFF FAIL, 28 passed, failed ir only through the pending row that the pass made stale (removed since), open
slack; its record check passed 23 of 23 figures against the first run's. The setup miss is on the outer-edge
input into partition 6, whose view carries the partition's hold buffers on that input; flat timing reads it at
-39.5 ps.

The first run wrote the engine's figures to ``runs/signoff.csv`` although it failed: they are the baseline for the record
check, not a sign-off.

The project's own checks on r13 (``make own-checks``): chains 429 to 449 over all 100 (4.7%), every lockup latch
and chain end in place; scan shift through the partition's 12 chains and the engine's 4, with the 96 partition
chains traced through all eight instances; reset X and latency (8 cycles) pass; SRAM-path setup at SS +111.1 ps
into and +189.6 ps out of the partition's macros, +76.2 ps and +412.8 ps at the directory; SLVT 4.0% of all cells;
partition utilization 51.9% at synthesis; reset-bypass proof passes. Clock insertion at SS 742.5 ps at
hash1_rows[17] with 125.5 ps of skew (FF 515.5 ps and 87.0 ps), and flat setup at SS -39.5 ps in func and bist,
miss; flat hold passes everywhere (shift +2.9 ps at FF).

r14: the clock tree designed as a whole
---------------------------------------

The tree of r13 let the tree builder balance the free registers against a late clock-gate tree with about 150 ps of
delay buffers at the root, and the engine's trunk reached the taps at 325 ps. From 0dcd2dd every clock sink leaves
the partition's pin net and joins one of three trees from a root buffer at the pin: free registers (with the SRAM
clock pins hung at the registers' level), gates with up to 16 registers, and gates with more, which get one buffer
per 16 registers. A tree that comes out early gets a delay buffer at its root, and scan chains are reordered along the
tree's leaves. The engine's trunk starts with a buffer at the port and runs in spans of at most 150 um on M6 and M7
to four matched taps.

A first pass of the partition (r14a, in the message of 0dcd2dd) read a mean insertion of 256.5 ps at SS, but a gate
100 um from its tree buffer saw a clock slew of 444 ps, so long tree wires got a repeater halfway. Built from the
committed files on a new machine at 8 threads (r14), the partition's view carries a mean insertion of 230.9 ps, and
its sign-off run missed three checks::

   electrical  slew/FF: _25236_/B 0.3204 ns (at most 0.32), a 64-load net routed longer than its global route
   slack       setup/SS -17.9 ps, tick_read_bank[0] to pick_index[6]; hold/FF -4.0 ps, client_ready[13]
   clocks      port_skew/SS 61.8 ps (at most 47.2 ps), tick_write_payload[33] at 300.4 ps, mean 238.7 ps

The three come from one cause. Each repeater put a stage more in front of its group, and on the routed partition
the 620 registers below a repeater arrived at a mean of 283.1 ps and at most 329.0 ps, against 254.1 to 259.0 ps for
the rest of the tree. The setup path launched from a leaf behind a repeater (251.9 ps) and was captured 38 ps
earlier. In r14b a long wire gets a copy of its driver beside the driver, fed from the driver's input, so that the
far group keeps its stage count (f538791). The tree estimate went from 226.0 to 319.6 ps to 225.2 to 295.0 ps, and
after the tree all three kinds sat at a mean of 260 to 264 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Partition
     - r13
     - r14
     - r14b
   * - Insertion at SS, mean (sign-off clock latency)
     - 320.3 ps
     - 238.7 ps
     - 237.2 ps
   * - Internal skew at SS (sign-off)
     - not read
     - 105.1 ps
     - 67.7 ps
   * - Port skew at SS
     - within 47.2 ps
     - 61.8 ps
     - 32.8 ps
   * - Setup at SS, hold at FF (sign-off)
     - +13.8 ps, +7.3 ps
     - -17.9 ps, -4.0 ps
     - +6.1 ps, -0.3 ps
   * - Hold buffers
     - 9,582 (698.5 um2)
     - 2,224 (162.1 um2)
     - 1,960 (142.9 um2)
   * - Hold buffers ending on a scan input
     - 7,311
     - 483
     - 482
   * - Placed cells, cell area
     - 37,105, 4,947.6 um2
     - 28,926, 4,346.9 um2
     - 28,687, 4,334.4 um2
   * - Routed utilization (sign-off)
     - 56.8%
     - 54.7%
     - 54.6%

Hold buffers are counted on the routed database by what each drives, through any later hold buffer: a flop's scan
input, its D pin, an SRAM pin or other logic. Most of the r13 buffers sat on scan hops between far branches of the
tree. With the chains reordered along the leaves and no delay at the root, 482 remain on scan inputs. The hold
margin is 10 ps at the tree, and the 8 ps of hold uncertainty stays in the constraints.

The r14b partition's sign-off run in every mode passes every check but one hold endpoint::

   slack   hold/FF -0.3 ps, tick_read_index[3] to u_drain.g_sequence[6].value[15]/SI (1 of 12,067 endpoints)

Its only cell on the path, a hold buffer, is already the slowest flavour, so the swap ECO could not reach it, and at
global route the same endpoint had read +9.5 ps. Global route now repairs hold to 15 ps (8c90861).

The engine was built on the r14 partition to read its trunk and boundary (the own checks, ``make check-timing`` and
``make check-port-budgets``). The taps came out at 247.7 to 271.5 ps at SS, insertion at 591.6 ps against 600 ps,
but skew at 143.1 ps: the partition's own sinks spread from 203.3 to 320.1 ps and the spine's earliest register,
``g_station[2].u_station.tick_index[5]``, sat at 448.5 ps. Flat setup at SS read -43.8 ps into
``u_part7``'s ``egress_data[84]`` register, and the partition's SRAM inputs kept 30.7 ps of setup slack against
47 ps.

The flat miss reads +7.8 ps through the partition's view on the same path (``egress_ready[7]`` into ``u_part7``), so
the two disagree by 51.6 ps, as r13's did by 29 ps. The path splits into three parts::

   part                                      view      flat
   input delay reference (engine's mean)    490.0     519.0   at_mean_arrival picks another register
   top path, port to partition pin          108.6     108.5   three hold buffers and the port buffer
   inside u_part7, pin to capture           103.8     126.4   setup arc of the view; data 330.3 - clock 223.2 + 19.3

The reference is the register whose arrival lies nearest the mean. The hierarchical engine has only the spine's
registers to choose from, while the flat netlist also has the partitions' 41,272, which come later, and so the flat
reference is 29.0 ps later. Inside the partition the view's arc of 103.8 ps equals the path without the 5% timing
derate (330.3 / 1.05 - 223.2 / 0.95 + 19.3 = 99.0 ps, and the rest is slew), so the timing model leaves the derate out
and is optimistic by 22.6 ps here. Neither part is corrected yet; the hierarchical sign-off therefore reads boundary
paths up to about 50 ps better than flat timing, and ``make check-timing`` (flat) is the binding figure.

r15: release build of both levels
---------------------------------

r15 was started from a clean checkout of 8c90861 with an empty build folder, at 8 threads, and ran the steps of
``make signoff`` by hand (``make views``, both sign-off runs side by side with ``--record``, ``make own-checks``),
then ``make bist-map``, ``make chain-map``, ``make handoff`` and ``make handoff-check``. The engine's tree stage
stopped twice on the way, and each fix was committed and the run resumed with the stages already built kept:

- b0b19df: the spine's delay lines count 24 ps a buffer. The partition's tree had already run with 30 ps, and its
  delay lines come out the same with 24 ps (one buffer on the registers and one on the gates, from gaps of 26.1 and
  30.7 ps).
- 36df7c3: a lone spine register of the north pair (``g_station[3].u_station.tick_payload[41]``) stopped the
  engine's tree, since its branch root was taken away and the delay line was handed its data net.
- a88a372: the same register then moved to a copy of its root, and its kind read no arrival and got a line of 20
  buffers, which the scan reorder later removed as dangling and stopped on the trunk's dont-touch net. Kind roots
  are no longer copied.

The partition's stages were kept across the three (their dates touched, since 36df7c3 changed a script that its tree
stage reads but not its result: every root that the change concerns drives a builder's buffer). So r15 is one
build, but not a build of the final commit from nothing. Global route repaired hold to 15 ps (8c90861) and left
+9.0 ps at FF after its last slew repair; routing ended with no marker at both levels.

The partition's tree is the same as r14b's. ``r15_partition_tree.png`` and ``r15_engine_tree.png`` draw each tree
over its floorplan, a segment from each clock driver to each load, coloured by the driver's depth below the clock
pin, and ``r15_partition_route.png`` and ``r15_engine_route.png`` are the routed layouts.

Clock insertion and skew (``make check-timing``, routed databases with the flow's extraction):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r13
     - r14 (engine on the r14 partition)
     - r15
   * - Taps (partition clock pins) at SS
     - 325 ps (trunk to the taps)
     - 247.7 to 271.5 ps
     - 254.6 to 278.3 ps
   * - Partition pin to its sinks at SS
     - mean 320.3 ps, up to 349.3 ps
     - 203.3 to 320.1 ps
     - 206.4 to 281.0 ps, mean 229.9 ps
   * - Insertion at SS (limit 600 ps)
     - 742.5 ps
     - 591.6 ps
     - 559.3 ps
   * - Skew at SS (limit 100 ps)
     - 125.5 ps
     - 143.1 ps
     - 98.3 ps
   * - Insertion and skew at FF
     - 515.5 ps, 87.0 ps
     - 436.8 ps, 124.6 ps
     - 433.2 ps, 104.6 ps (missed)

At SS the skew now comes from the partition's own spread (74.6 ps) and the taps (23.7 ps between the south and
north pairs); the spine's registers sit inside the partitions' window. At FF the spine's delay lines of BUFx4 (L)
shrink less than the partitions' SLVT trees, and the earliest spine register,
``g_station[1].u_station.tick_payload[54]``, sits 4.6 ps too early.

Other own checks on r15: SRAM-path setup at SS +89.1 ps into and +183.8 ps out of the partition's macros, +98.4 ps
and +398.8 ps at the directory; SLVT 3.1% of all cells; flat setup at SS -18.5 ps in func and bist, from
``egress_ready[6]`` into ``u_part6``'s ``egress_data[67]`` register (the split of r14 applies); flat hold +1.1 ps at
FF, shift hold +10.0 ps at FF. ``runs/r15_timing_excerpts.txt`` has the worst paths of each mode and corner, the
SRAM lines and each placement's tightest pin against the port budgets.

Hold buffers in the partition: 2,403 (175.2 um2), of which 776 end on a scan input, against r14b's 1,960 at 10 ps
at global route and r13's 9,582.

Sign-off in every mode (``--record``, both levels side by side, ``-j 5`` and ``-j 10``, about 35 minutes)::

   tfe_partition  SIGNOFF OPEN, 27 passed; open: drc
                  drc  rule/V1.S.2: 2 at (105.79, 39.25) and (15.98, 61.39), deck on 63 of 315 windows
                  setup +0.2 ps at SS, hold +2.0 ps at FF, port skew 32.5 ps, IR drop 0.63%, 116.4 mW
   tfe_engine     SIGNOFF FAIL, 25 passed; failed: drc, slack, clocks, levels
                  drc     rule/V1.S.2: 6, e.g. (114.97, 40.40) in u_part0, deck on 588 of 2940 windows
                  slack   hold/func/FF -8.6 ps, feed_data[19] to beat_locate[3]; 51 of 4780 endpoints
                  clocks  slew/TT 84.5 ps (at most 60), hash1_rows[40]/CLK; 37 of 1797 pins
                  levels  the partition's report is not PASS
                  setup +2.5 ps at SS, port skew 35.4 ps, IR drop 1.64%, 950.4 mW

Both V1.S.2 places in the partition lie between two abutting ICGx8DC clock gates, the gate cell that the tree stage
swaps in since 0dcd2dd; r13, with the ICGx1 gates, had none, and r14b's run found none in its sampled windows. The
router does not model this rule. Padding the gate cell at placement would keep them apart, and is not built.

The feed's hold miss follows the delay lines of b0b19df: the spine's pair-0 trees now arrive at 497.5 to 501.2 ps at
the tree stage, 14 to 18 ps after the partitions' registers, while the feed inputs keep a minimum delay of 0 ps
against the engine's reference register. The flow repairs hold with all corners in one session, where the
reference is one register for all of them, and read +11.4 ps at FF at global route. The slew miss is on the
spine's gated tree, whose leaf buffers drive up to 16 registers over the spine's width.

``make own-checks``: chains (100, 429 to 449 flops), reset X, latency (8 cycles), the reset-bypass proof,
utilization (51.84% as the specification defines it), the BIST injection (9 runs) and clock insertion pass; clock
skew at FF, flat setup at SS and the port budgets (17 of 42 entries fit) miss. The scan shift check did not compile
at first, since its clock gate models covered only the plain ICGx names; with 1ba4777 it passes at both levels, and
the chain map (``make chain-map``) agrees with it. ``make bist-map``, ``make handoff`` and ``make handoff-check``
(28 items) pass. ``signoff run --release`` at both levels: the partition's reads SIGNOFF FAIL, 28 passed, failed drc (the release
bar takes no pending row). The engine's first run was stopped by the machine's memory limit after eight checks had passed, while
the own checks ran beside it. Run again alone (``-j 12``, 30 minutes), it reads SIGNOFF FAIL, 26 passed, failed drc,
slack, clocks and levels, the same misses as the ordinary run.

r16: keep-outs at the clock gates, split spine gates, the top's hold ECO
------------------------------------------------------------------------

r16 started from a clean checkout of 1b67b84 with an empty build folder, at 8 threads, and pulled 6cb1a8a (the
ECO's endpoint lookup) before the engine reached its ECO. The partition came out the same as r15 up to global route
(same slack and hold figures at every corner, since the flow repeats exactly at a fixed thread count) and then
differed in three ways:

- The V1.S.2 markers of r15 were not between abutting gates. Each was the router's own V1 on an M1 part of a clock
  gate's CLK pin, 10 or 4 nm beside and 18 nm above the cell's own V1 (about 20.6 nm corner to corner, against
  23 nm). The rule is not in the technology LEF. A scan of every V1 in r15's GDS found 3 such pairs in the partition
  (2 of them in sign-off's windows) and 25 in the engine (24 in the partitions, 1 in the spine). ``detail_route.tcl``
  now keeps the router 23 nm away from every V1 of a clock gate while it runs (3,553 keep-outs in the partition),
  so these pins are reached on M2. The same scan finds 0 pairs in r16 at both levels.
- The swap ECO read slack in ps and multiplied it by 1e12, so its margins of 8 ps (hold) and 5 ps (setup) were 0 in
  r14 and r15. With the margins in force it made 12 swaps for setup and 5 for hold, and setup at SS rose from +0.2
  to +6.1 ps.
- At the top, clock gates whose registers spread wider than 25 um get a buffer per group (``CTS_TOP_GATE_SPAN``),
  since the spine's clock nets climb to M6 and M7 at every sink and a hash row's gate with 16 registers over 56 um
  read 84.5 ps of clock slew at TT in r15.

The engine's routed database then goes through a hold ECO (``flow/eco_hold.tcl``) that times it as sign-off does,
one session for each mode and corner with the flow's extraction, and puts delay buffers (BUFx2, RVT) ahead of every
endpoint under 5 ps of hold slack where the SS setup slack of all three modes leaves room. On r15's routed engine
the flow's own one-corner report at FF read -8.6 ps and 86.3 ps of total, exactly sign-off's figures, while the
three-corner repair had read +11.4 ps.

Sign-off (``--record``)::

   tfe_partition  SIGNOFF PASS, 28 passed
                  setup +6.1 ps at SS, hold +2.0 ps at FF, port skew 32.5 ps, clock slew 38.7 ps at TT,
                  IR drop 0.63%, 116.4 mW, drc 0 markers (63 of 315 windows)
   tfe_engine     SIGNOFF FAIL, 28 passed; failed: slack          (r16, first ECO)
                  setup/func/SS -31.5 ps, u_core_reset.stage2 to cfg_overflow_clear[6]; 9 endpoints
                  hold +0.9 ps at FF (was -8.6 ps), clock slew 50.8 ps at TT (was 84.5 ps), drc 0, levels pass

``signoff run --release`` on the partition: SIGNOFF PASS, 29 passed.

The engine's hold ECO put 217 buffers on 159 endpoints and left two, ``u_part0/egress_ready`` and
``u_part1/egress_ready`` (-8.2 ps and -7.8 ps at FF in shift mode in the flow's session), because two buffers would
not fit in their 62.6 ps of setup room. Sign-off's shift mode did not show them. The setup miss came from routing,
not from the ECO: the routed engine read -32.9 ps at SS before the ECO, against +7.1 ps at global route. The path
runs from a register of pair 0 to one of pair 2, and the routed trunk's south branch arrives about 40 ps later than
the north branch (the branch input's wire took 40.6 ps with a slew of 129 ps, against 23.8 ps on the north side),
where the tree stage's estimate had the taps within 2.3 ps.

r17: the engine's hold ECO and threshold swaps again
----------------------------------------------------

r17 rebuilt the engine from its hold ECO on, at b6192d7, on r16's partition and on r16's engine up to detailed
route (the stages before the ECO are the same files at both commits). Two changes:

- The hold ECO gives an endpoint as many buffers as its setup room allows, so ``u_part0/egress_ready`` and
  ``u_part1/egress_ready`` got one buffer each (219 buffers on 161 endpoints).
- A threshold-swap stage follows the ECO at the top, as in the partition (``5_4_swap.odb``). It made 28 swaps for
  setup and none for hold, and took the flow's SS report from -31.5 ps to +5.9 ps.

Sign-off in every mode (``--record``)::

   tfe_engine     SIGNOFF PASS, 29 passed
                  setup +5.9 ps at SS (u_directory.syndrome[1] to tick_index[0]), hold +0.9 ps at FF and
                  +18.8 ps at TT (feed inputs), clock slew 50.8 ps at TT, port skew 17.6 ps, IR drop 1.64%,
                  950.5 mW, drc 0 markers (588 of 2940 windows), levels: the partition's run says PASS

The scan of every V1 in the engine's GDS (r16, the same trunk and cells as r17 but for the ECO) finds no pair under
23 nm, against 25 in r15.

``make own-checks`` on r16's partition and r17's engine:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Check
     - Limit
     - r15
     - r17
   * - Clock insertion at SS and FF
     - 600 ps
     - 559.3 ps, 433.2 ps
     - 587.8 ps, 456.2 ps
   * - Clock skew at SS
     - 100 ps
     - 98.3 ps
     - 112.4 ps (missed)
   * - Clock skew at FF
     - 100 ps
     - 104.6 ps (missed)
     - 107.8 ps (missed)
   * - Taps at SS, south pairs and north pairs
     - (none)
     - 275.0 to 278.3 ps, 254.6 to 259.5 ps
     - 297.5 to 304.0 ps, 269.0 to 271.2 ps
   * - Flat setup at SS, func and bist
     - 0 ps
     - -18.5 ps
     - -0.9 ps (missed), ``egress_ready`` into ``u_part4``'s ``egress_data[67]``
   * - Flat hold at FF, func and shift
     - 0 ps
     - +1.1 ps, +10.0 ps
     - +2.0 ps, +1.2 ps
   * - SRAM-path setup at SS, partition and directory
     - 47 ps
     - +89.1 ps, +98.4 ps
     - +89.1 ps, +90.2 ps
   * - SLVT share
     - 32%
     - 3.1%
     - 3.2%

The skew regressed because the trunk's two branches came apart in routing. The tree stage estimated the four taps
within 3.6 ps (251.8 to 255.4 ps), but the routed south pairs reach their partitions 26 to 35 ps after the north
pairs, against about 20 ps in r15. The spine's gated trees now hold 100 leaf buffers on M6 and M7 against 46 in r15,
and the trunk shares those layers, which is the likely cause; it was not confirmed from the routed wires. The
partition's own spread (206.4 to 281.3 ps at SS) is unchanged, so the skew target needs either both branches
balanced on the routed wires or a partition tree with less spread. Neither was built.

``signoff run --release`` (no pending row taken): the partition reads SIGNOFF PASS with 29 checks (r16's
databases) and the engine SIGNOFF PASS with 30 checks (r17's, ``-j 6``, about 55 minutes beside other runs).
``make handoff`` and ``make handoff-check`` on r17: 28 items pass. ``make chain-map`` and ``make bist-map``
regenerated both maps from the r16 partition and the r17 engine.

r18: the final flow from an empty build folder
----------------------------------------------

r18 built both levels from a clean checkout of b6192d7 (the flow of r17) with an empty build folder at 8 threads
(``make views``, 86 minutes beside r17's release run and CI). The partition came out bit for bit as r16's: its DEF,
netlist, LEF and Liberty views at every corner are identical. The engine's stages are identical through the scan
reorder after the tree (``4_2_scan.odb``), but the repair after the tree (``4_cts``) wrote a different database in
r18, although its inputs, its summary report and the thread count were the same, and from global route on the two
builds differ (global route at SS read +13.7 ps in r18 and +7.1 ps in r16). The timing repair at 8 threads is
therefore not repeatable at the top in this version of the tools, and r18's engine is not r17's. Its hold ECO put 136
buffers on 124 endpoints and the swaps made 20, and the flow's one-corner reports read setup +5.6 ps at SS and hold
+2.6 ps at FF in func (r17: +5.9 ps and +0.9 ps).

Sign-off on r18's databases, both levels side by side (``-j 4`` and ``-j 10``, without ``--record``)::

   tfe_partition  SIGNOFF PASS, 29 passed (the same figures as r16)
   tfe_engine     SIGNOFF FAIL, 28 passed; failed: levels, record
                  setup +5.6 ps at SS, hold +2.6 ps at FF, drc 0, clocks pass

The engine's two failures came from running the levels side by side: its levels and power checks ran before the
partition's run had judged the new GDS, so levels found no run and power counted no partition (19.5 mW, which the
record check then failed against 950.4 mW). ``signoff run --only levels,power`` afterwards, with its own folder,
passed both (950.5 mW). r18's engine therefore passes every check, but not in one run.
