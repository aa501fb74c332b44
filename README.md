# Sumbing-TFE

Sumbing-TFE is a market-data tick fan-out and conflation engine in ASAP7 at 943 ps (1.06 GHz at SS, 0.63 V,
100 C). It takes one decoded feed message every two cycles, finds the instrument in a two-way hashed directory, and
broadcasts the tick down a spine to eight partitions of 16 clients each. Every partition keeps the newest payload of
each of 2,048 instruments and a first-pending list per client, and drains up to one conflated update per cycle to its
egress port, so a slow client sees fewer updates but never a stale one. The engine carries memory BIST on all 106
SRAMs and full scan in 100 chains.

![Routed engine (r27): spine in the middle, four pairs of partitions, feed and test pins at the south end](runs/r27_engine_route.png)

**The design is not signed off.** In the newest build, r27, the engine misses hold at the partitions'
`egress_ready` pins (-13.4 ps at FF) and the clock slew limit at its reset synchronizer, and the project's own
checks miss the port budgets and the clock skew (`signoff/pending`). **Release 1.1 is the released hand-off** (the
partition of r16, the engine of r21): `signoff run` in every mode read SIGNOFF PASS at `tfe_partition` (r16, 28
checks) and at `tfe_engine` (r21, 29 checks), and `signoff run --release` read SIGNOFF PASS at both levels. Those
engine verdicts, and r24's, were timed through partition views that left out the partition's own on-chip-variation
derates in their setup and hold values; since 96c904f the views carry them, and on r26's databases that moved the
engine's worst boundary setup from +7.2 ps to -24.3 ps and its worst hold from -3.7 ps to -17.3 ps. Release 1.1 and
r24 were not timed again with corrected views, so their engine verdicts are not established. Release 1.1 and every
build up to r24 also carry the query lockout that e3b6b66 mends in the RTL: a query on a bank that takes ticks at the
full rate, and every host access behind it, waits for as long as the burst lasts.

**r26** (e3b6b66 with the flow of f638706) lays out the mended RTL at both levels from an empty folder, with the
engine's M8 and M9 straps widened to 1.6 um. **r27** is r26 with the views of 96c904f, the partition's threshold
swaps for `egress_ready`'s late arrival (stage `5_5_edge`, e1ef74a) and the engine's clock balance, hold ECO and
swaps run again on the corrected views; it was built in steps on r26's databases. Its partition signs off (SIGNOFF
PASS, 28 checks: setup +5.4 ps at SS, hold +7.4 ps at FF, 116.46 mW). Its engine passes every check but two: hold at
`egress_ready[0]` (-13.4 ps at FF) and `[1]` (-2.0 ps), where the hold ECO found room at SS for one and two delay
buffers (at `[0]` one more, about 12 ps at FF and 32 ps at SS, would still leave hold short), and 86.9 ps of clock slew at TT against 60 ps behind a copied tree buffer that the flow left 83 um from its
loads. Setup passes (+7.6 ps), and so does IR drop: with each partition's 116.5 mW the top drops 1.18% on VSS with
the committed bump rows, 1.90% with the rows at r13's offset (from y = 45 um) and 1.95% from y = 47.6 um, where
every partition's centre line lies half a row pitch from a row, against 2.25% (r26). The own checks on r27 pass but
for the port budgets (23 of 42 entries miss) and the clock skew (114.2 ps at SS, 126.6 ps at FF against 100 ps);
flat timing passes in every mode (setup +5.3 ps at SS, hold +5.4 ps at FF). **r24** (06a8204, the RTL before the
mend) read SIGNOFF PASS at both levels with the earlier views. No build after release 1.1 is released.

**RTL freeze** is declared at commit 45cd351, and after freeze an RTL change needs a reason from a report, a review
or a failing test. The RTL has changed once since, at e3b6b66, for the query lockout above, which the testbench's
`query_hot_bank` run shows on the earlier RTL.

**Outline.** Utilization is defined in the specification (section Floorplan) as the synthesized cells, each flop
counted as its scan twin, plus the SRAM macros, over the core. The floorplan script sizes the partition's core from
it at 52%, which gives a core of 198.828 x 142.020 um and an outline of 200.988 x 144.180 um (28,978 um2, within the
area goal of 29,530 um2). The engine is 2 x (1.08 + 8.1 + 200.988) + 60 um wide at the site grid, 480.384 x 595.080 um
(285,868 um2, within 290,400 um2). `scripts/check_utilization.py` reads 51.8% on the r16 partition. The outline
of 204.768 x 144.180 um that the README gave at freeze came from the placed cell area of r11 (53.0% placed), not from
this definition, and is not built; the locked area goals keep its size as the bound.

## Targets

Figures name the run (see `runs/runs.rst`) and the check that gave them; runs before r26 are builds of the RTL
before e3b6b66. Figures from routed databases rest on
typical-only SRAM views with a 10% derate, so they are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, partition routed, SS | 943 ps | r27 and r26: setup +5.4 ps; r16 and r23: +6.1 ps | signoff, r27, r26, r16 and r23 |
| Hold, partition routed, FF | 0 ps | r27 and r26: +7.4 ps; r16 and r23: +2.0 ps | signoff, r27, r26, r16 and r23 |
| Core clock, engine routed, SS | 943 ps | r27: setup +7.6 ps, flat +5.3 ps; r26: -24.3 ps through the views of 96c904f (+7.2 ps through its own), flat -19.6 ps; r24: +6.5 ps through the earlier views, flat +1.0 ps | signoff r27, r26 and r24; scripts/check_timing.py, r27, r26 and r24 |
| Hold, engine, every mode | 0 ps | r27: -13.4 ps at FF at `egress_ready[0]` (missed), flat +5.4 ps (func, FF) and +8.6 ps (shift, FF); r26: -17.3 ps through the views of 96c904f (-3.7 ps through its own); r24: +7.6 ps through the earlier views, flat +2.0 ps | signoff r27, r26 and r24; scripts/check_timing.py, r27, r26 and r24 |
| Feed throughput | 2.0 cycles per message | 2.0 | bench workload, signoff r27, r26 and r21 |
| Drain peak | 1 update per cycle per partition | 1.0 | bench drain_peak, signoff r27, r26 and r21 |
| BIST run, all 106 macros | 24,000 cycles | 20,632 (START to done) | bench bist, signoff r27, r26 and r21 |
| Latency, feed beat to slot write in u_part7 | 11 cycles | 8 | scripts/check_latency.sh, r27, r26 and r24 |
| Functional SRAM-path setup slack, SS | 47 ps | r27 and r26: +98.3 ps into partition macros, +71.8 ps into the directory; r24: +89.1 and +68.2 ps | scripts/check_timing.py, r27, r26 and r24 |
| Utilization per partition | 52% at RTL freeze | 51.8% as the specification defines it (r27, r26 and r16), 54.6% routed (r27 and r26) | scripts/check_utilization.py and scripts/check_timing.py, r27, r26 and r16 |
| Scan chains within 10% | 12 per partition, 4 at the top | 429 to 449 flops (4.7%) | scripts/check_chains.py, r27, r26 and r24 |
| SLVT share | 32% | r27: 3.3% of all cells (partition 3.3%, spine 2.5%); r26: 3.1%; r24: 3.2% | scripts/check_timing.py, r27, r26 and r24 |
| Clock insertion and skew | 600 ps, 100 ps | r27 and r26: SS 598.2 ps and 114.2 ps, FF 471.9 ps and 126.6 ps (skew missed); r24: SS 561.0 ps and 92.6 ps, FF 422.4 ps and 91.4 ps; r23 before the balance: skew 101.1 and 108.2 ps (missed); r21: 95.0 and 91.9 ps | scripts/check_timing.py, r27, r26, r24, r23 and r21 |
| Clock slew at TT | 60 ps | r27 and r26: partition 48.0 ps, engine 86.9 ps at `u_core_reset` (missed); r24: engine 49.8 ps; r16: partition 38.7 ps | signoff clocks, r27, r26, r24 and r16 |
| Port skew, engine | 47 ps at SS | r27 and r26: 40.0 ps; r24: 24.4 ps | signoff clocks, r27, r26 and r24 |
| Coverage | 90% lines and branches | 98.1% and 98.0% partition; 99.0% and 98.7% top | signoff coverage, r27 and r26 |
| Mutants | 85% all, 70% control | partition 96.7% and 95.0%, engine 93.3% and 90.0% (sign-off's samples) | signoff mutants, r27 and r26 |
| IR drop | 0.75% partition, 2.25% top | partition 0.63% (r27, r26, r16); top 1.18% (8.3 mV, r27 and r26), 1.90% with the bump rows from y = 45 um and 1.95% from 47.6 um (r26); r13's rows from 45 um read 2.59% with 1.2 um straps | signoff, r27, r26 and r16; make ir-bump-rows, r26 |
| DRC and LVS | clean | clean at both levels (the deck's sampled windows) | signoff, r27 and r26 |

## Building and testing

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys with
read_slang, Verilator 5, Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench` at both levels, the partition through global placement, `signoff
run --early` at both levels, and `scripts/check_floorplan.py`. Other targets:

| Target | What it does |
|---|---|
| `make partition-place`, `make top-place` | one level through placement (`flow/flow.mk` lists every stage) |
| `make model` | the Murphi models of the tick and pop ordering |
| `make own-checks` | the project's own checks: chains, scan shift, reset X, latency, timing, insertion and skew, SRAM margin, utilization, port budgets and the BIST injection |
| `make check-clients` | lint and a short run at CLIENTS = 12 and 20 |
| `make signoff` | every level to GDS, the sign-off command and the own checks |
| `make handoff`, `make handoff-check` | the hand-off set under `build/handoff` with its manifest, and its check |
| `make chain-map`, `make bist-map` | the chain map and the BIST map in `doc/`, from the routed databases |
| `make timing-excerpts RUN=rNN` | short timing excerpts for `runs/`, after `make check-timing` and `make check-port-budgets` |
| `make route-pictures RUN=rNN` | the routed levels' pictures for `runs/`, from the built databases |
| `make ir-bump-rows` | the sign-off's power and IR checks on the routed engine with the bump rows from other offsets (`BUMP_ROWS`, in um), after both levels' sign-off runs |

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `tfe_pkg.sv` (CLIENTS and sizes), `lib/` wrappers, `partition/`, `top/` |
| `tb/` | the self-checking top-level testbench and the register-file model |
| `model/` | the Python reference model, the vector generator and the Murphi models |
| `constraints/` | SDC for `func`, `bist` and `shift` at both levels |
| `flow/` | the OpenROAD and Yosys stages, Python on OpenDB for floorplan, pins, scan and ECOs |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, model checking |
| `runs/` | run table, run records and layout pictures |
| `tests/` | directed benches of the own checks and their failure demonstrations; `tests/cases/` holds generated vectors |

## Status

Figures come from r16, r21, r23, r24, r26 and r27 (see `runs/runs.rst`), built at 8 threads. r16 started from a clean
checkout with an empty build folder and built both levels; its partition is the released one. The engine of r21 was
built in steps on r16's stages (r19, r20, r21 from the clock tree or the hold ECO on) and was never rebuilt from an
empty folder. r23 is the first build of both levels from an empty folder since r18, on a new machine at f743d9e: the
partition came out as r16 (the same sign-off figures to the last digit), and the engine is r23's own, with partition
views that now carry an input slew limit. r24 is r23's engine from detailed routing on, with the clock balance stage
(`flow/eco_clock.tcl`) ahead of the hold ECO, at 06a8204. r26 builds both levels of e3b6b66 from an empty folder with
the flow of f638706, and its engine's sign-off used the partition views of the build. r27 is built in steps on r26:
the partition from r26's hold ECO on, with the swap stage of e1ef74a, and the engine from r26's detailed routing on,
with the views of 96c904f, which add the partition's derates to the views' setup and hold values.

Closed: the specification and interface description, the Murphi models, the full RTL at 16 clients, the testbench
with its runs, coverage and mutants in CI, and constraints for every mode at both levels. In r27 every check of
`signoff run` passes at the partition, and at the engine every check but hold (the `egress_ready` pins) and the
clock slew, setup included: bench, equivalence, gate-level simulation, crossings, constraints, port skew, electrical, power, IR
drop, the deck, LVS, routing, mutants, the area goals and the levels check. Release 1.1 and r24 passed every check
at both levels, the engine's slack through the earlier views. The closing steps were V1 keep-outs at the clock gates while routing (the deck's corner
rule for V1 is not in the technology LEF), split spine gates for the clock slew, a hold ECO at the engine that times
every mode and corner as sign-off does and mends slew misses at cell pins, threshold swaps after it, and for the
skew a trunk whose rising spans run 4 um beside the branches that come back down, with a spacing rule on its wires.

The project's own checks on r27 (`make own-checks`): chains, scan shift, reset X, latency, SRAM-path margin, SLVT
share, utilization, the reset-bypass proof, the BIST injection, clock insertion at SS and FF, and flat timing in every
mode pass (flat setup +5.3 ps at SS). The port budgets (23 of 42 entries miss) and the clock skew (114.2 ps at SS,
126.6 ps at FF) miss. On r26 flat setup missed as well (-19.6 ps at SS, the `egress_ready` paths). On r24 every own
check passed but the port budgets (flat setup +1.0 ps), as on r16 and r21; on r23 the skew missed as well.

Open, with its figures in `signoff/pending` and the release notes:

- engine hold at `egress_ready` and clock slew in r27 (above and in `signoff/pending`). The partition's swap stage
  sped up the pin's common segment as well as its setup logic, since it counts the functional SDC's minimum input
  delay of 0 ps and not the engine's earlier arrival; a stage that keeps that segment and moves the hold delay into
  the partition ahead of `credit_return` was not run.
- clock skew in r26 and r27 (above and in `signoff/pending`).
- port budgets: the budgets do not hold in the eight placements (`make check-port-budgets`, 23 of 42 entries miss
  in r27, r26 and r24; 27 in r23). The setup excess is spine logic that only has to meet the engine's timing (789.7 ps after
  `bist_fail` for the OR of all fail bits into `partition_fail_any`, 643.1 ps of reset fan-out before `rst_n`),
  and the outer edge's window (472 ps for setup, 0 ps for hold) is narrower than the port-to-pin path's spread
  between SS and FF plus the offset between the engine's and each partition's mean register clock (hold down to
  -51.7 ps). Three attempts missed: a partition built to budgets derived from r21's figures did not close in five
  configurations (r22); the shift budgets derived from the feedthroughs (70% of the period, r24) fit, but not the
  shift hold; an engine repaired to budget views (r25) reached 23 of 42 on its routed database (`rst_n`
  465.6 ps, `bist_fail` 592.3 ps) and stopped at its hold ECO (DRT-1231). The rest needs a register stage for the
  fail bits and status counters at each pair's tap (an RTL change) and the budget views' route through the hold
  ECO; `runs/runs.rst` gives the figures and causes.

Known weaknesses, found by probes and not repaired:

- a flush pops its client's list like any other client, avoiding the ticks' P2 and P3 edges on each entry's bank,
  so a flush whose list holds an entry in a bank that takes ticks at the full rate ends only after that burst, and a
  `SUB_ACCESS` to its partition waits with it. The host reads `FLUSH_BUSY` first (interface, Subscriptions); the
  `reset_apb` run uses this wait to hold an access across an APB reset.

- seven of the engine's `scan_out` ports read over 300 ps of slew at SS in r23 and r24 (ten in r21), up to 1,213.6 ps at
  `scan_out[89]`; the ports carry no slew limit. Since r23 the partitions' input pins carry the kit's 320 ps
  limit in the views, and no partition pin reads over 300 ps (67 in r21, up to 2,171 ps).
- flat and hierarchical timing take different reference registers for a port's input delay, since the mean clock
  arrival that picks the register counts the partitions' registers in flat timing only (at FF 276.8 ps flat against
  322.2 ps in r26), so hold at `egress_ready` reads about 30 ps better flat than in the sign-off.
- the flow copies a clock-tree buffer whose loads lie far from it (`copy_long_wire_drivers` in
  `flow/clock_tree.tcl`) but places the copy at the original driver, so the long wire stays: in r26's and r27's
  engine `clkbuf_copy_1` drives the reset synchronizer 83 um away at 86.9 ps of slew, and r26's first partition
  route gave `clknet_copy_1` 82 fF. Not repaired: a repeater halfway along such a net was tried on r26's database and
  its detailed route was stopped unfinished after 30 minutes.
- the hold ECO's detailed route has no recovery from DRT-1231 (a pin without an access point on a net the ECO did
  not touch); r25 stopped there.
- up to 96c904f the partition's timing views left out the derates inside the partition (r14 split 51.6 ps between
  hierarchical and flat timing into 29.0 ps of reference register and 22.6 ps of derate). The views now carry them
  in their setup and hold values; their delay arcs take the top's derates, as before. Every engine verdict before r27
  used views without them.

CLIENTS stays 16: the partition maps to 23,775 cells at 16 clients (the estimate is 24,000). Generic synthesis
gives 21,965 cells at 12 clients, 26,556 at 16 and 33,842 at 20, so 16 is the nearest setting. The top holds 7,258
cells against an estimate of 15,000; it is not padded.
