# Sumbing-TFE

Sumbing-TFE is a market-data tick fan-out and conflation engine in ASAP7 at 943 ps (1.06 GHz at SS, 0.63 V,
100 C). It takes one decoded feed message every two cycles, finds the instrument in a two-way hashed directory, and
broadcasts the tick down a spine to eight partitions of 16 clients each. Every partition keeps the newest payload of
each of 2,048 instruments and a first-pending list per client, and drains up to one conflated update per cycle to its
egress port, so a slow client sees fewer updates but never a stale one. The engine carries memory BIST on all 106
SRAMs and full scan in 100 chains.

![Routed engine (r28): spine in the middle, four pairs of partitions, feed and test pins at the south end](runs/r28_engine_route.png)

**The design is not signed off.** r28 is the hand-off, release 1.2. The newest build, r30, is this commit's flow
from an empty folder: its partition reads SIGNOFF PASS and its engine stops in the hold ECO stage (see Status), so
`make signoff` does not reproduce r28's figures. On r28, `signoff run` in every
mode reads SIGNOFF PASS at `tfe_partition` (28 checks) and at `tfe_engine` (29 checks), but two of
the project's own checks miss (`signoff/pending`): the port budgets (25 of 42 entries), a target that three
attempts have missed, and flat timing, whose setup at SS reads -38.2 ps from `egress_ready[1]` into
`u_part1/egress_data[89]` in `func` and `bist`, where the sign-off reads +21.7 ps at that pin. Flat timing counts the
port's input delay from the mean clock arrival of every sink, the partitions' registers among them (586.2 ps at
SS), and the sign-off from the engine's own sinks. No `signoff run --release` was made on r28.

r28 lays out the RTL of e3b6b66, which mends the query lockout of release 1.1 (a query on a bank that takes ticks
at the full rate, and every host access behind it, waited for as long as the burst lasted). It was built in steps
on r26's routed databases of both levels, which r26 built from an empty folder, with the clock wire stage of both
levels, the partition's gate balance and the partition's hold ECO timing `egress_ready` as early as the engine
delivers it (stages `5_2_wires`, `5_2_balance` and `5_4_hold` in `flow/flow.mk`). The hand-off set (`make
handoff`), the chain map and the BIST map come from r28.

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

Figures name the run (see `runs/runs.rst`) and the check that gave them. Figures from routed databases rest on
typical-only SRAM views with a 10% derate, so they are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, partition routed, SS | 943 ps | r28: setup +8.0 ps | signoff, r28 |
| Hold, partition routed, FF | 0 ps | r28: +5.0 ps | signoff, r28 |
| Core clock, engine routed, SS | 943 ps | r28: setup +9.1 ps, +21.7 ps at the `egress_ready` pins; flat -38.2 ps at `egress_ready[1]` (missed) | signoff, r28; scripts/check_timing.py, r28 |
| Hold, engine, every mode | 0 ps | r28: +5.2 ps at FF at `egress_ready[0]`; flat +5.0 ps (func, FF) and +5.5 ps (shift, FF) | signoff, r28; scripts/check_timing.py, r28 |
| Feed throughput | 2.0 cycles per message | 2.0 | bench workload, signoff r28 |
| Drain peak | 1 update per cycle per partition | 1.0 | bench drain_peak, signoff r28 |
| BIST run, all 106 macros | 24,000 cycles | 20,632 (START to done) | bench bist, signoff r28 |
| Latency, feed beat to slot write in u_part7 | 11 cycles | 8 | scripts/check_latency.sh, r28 |
| Functional SRAM-path setup slack, SS | 47 ps | +98.5 ps into partition macros, +79.0 ps into the directory | scripts/check_timing.py, r28 |
| Utilization per partition | 52% at RTL freeze | 51.8% as the specification defines it, 54.6% routed | scripts/check_utilization.py and scripts/check_timing.py, r28 |
| Scan chains within 10% | 12 per partition, 4 at the top | 429 to 449 flops (4.7%) | scripts/check_chains.py, r28 |
| SLVT share | 32% | 3.4% of all cells (partition 3.4%, spine 2.6%) | scripts/check_timing.py, r28 |
| Clock insertion and skew | 600 ps, 100 ps | SS 587.7 ps and 98.7 ps, FF 443.0 ps and 97.3 ps | scripts/check_timing.py, r28 |
| Clock slew at TT | 60 ps | partition 48.0 ps, engine 30.8 ps | signoff clocks, r28 |
| Port skew, engine | 47 ps at SS | 33.9 ps | signoff clocks, r28 |
| Coverage | 90% lines and branches | 98.1% and 98.0% partition; 99.0% and 98.7% top | signoff coverage, r28 |
| Mutants | 85% all, 70% control | partition 96.7% and 95.0%, engine 93.3% and 90.0% (sign-off's samples) | signoff mutants, r28 |
| IR drop | 0.75% partition, 2.25% top | partition 0.61%, top 1.18% (8.3 mV) with the committed bump rows; with the rows from y = 45 um 1.90% and from 47.6 um 1.95% (r26, the same grid and 951 mW) | signoff, r28; make ir-bump-rows, r26 |
| DRC and LVS | clean | clean at both levels (the deck's sampled windows) | signoff, r28 |

## Building and testing

The project needs these installed tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys with
read_slang, Verilator 5, Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench` at both levels, the partition through global placement, `signoff
run --early` at both levels, `scripts/check_floorplan.py` and the legalization demonstration (`make
legalize-demo`). Other targets:

| Target | What it does |
|---|---|
| `make partition-place`, `make top-place` | one level through placement (`flow/flow.mk` lists every stage) |
| `make model` | the Murphi models of the tick and pop ordering |
| `make own-checks` | the project's own checks: chains, scan shift, reset X, latency, timing, insertion and skew, SRAM margin, utilization, port budgets and the BIST injection |
| `make check-clients` | lint and a short run at CLIENTS = 12 and 20 |
| `make signoff` | the partition to GDS and its sign-off, then the engine to GDS and its sign-off, then the own checks; each step runs after another fails, and the target names what failed |
| `make legalize-demo` | legalization of two cells 60 um from a free site, which must be placed and named, and of cells with no free site, which must stop the stage (`tests/legalize_demo.sh`) |
| `make handoff`, `make handoff-check` | the hand-off set under `build/handoff` with its manifest, and its check |
| `make chain-map`, `make bist-map` | the chain map and the BIST map in `doc/`, from the routed databases |
| `make insertion-table RUN=rNN` | the clock insertion of each port group in `doc/insertion_table.rst`, which the integration notes include, from the routed databases |
| `make timing-excerpts RUN=rNN` | short timing excerpts for `runs/`, after `make check-timing` and `make check-port-budgets` |
| `make route-pictures RUN=rNN` | the routed levels' pictures for `runs/`, from the built databases |
| `make ir-bump-rows` | the sign-off's power and IR checks on the routed engine with the bump rows from other offsets (`BUMP_ROWS`, in um), after both levels' sign-off runs |

Every OpenROAD run of the flow takes 14 threads (`NUM_THREADS` in `flow/flow.mk`). Placement, timing repair and
routing repeat exactly only at one thread count, so a build at another count gives another layout than the one that
`runs/runs.rst` records, and can fail where that one passed; give another count only for an experiment. r28 was built
at 8 threads, r29 and r30 at 14. Every legalization goes through `flow/legalize.tcl`, which searches the whole core
for a free site, names in the stage's log each cell moved beyond the detailed placer's default window of 27 um, and
on a failure writes the database and the failed cells beside the stage's output before the stage stops.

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

Every figure above but the drop at other bump offsets (r26) comes from r28 (`runs/runs.rst`), built at 8 threads in
steps on r26's routed databases: r26 built both levels of e3b6b66 from an empty folder with the flow of f638706, and
r28 runs the stages after detailed routing at 196a0a7, 950b821 and 40fb400 (`make -o` for the stages before them). The tree stage now places its buffer copies
halfway to their loads; r28 was routed before that, and its clock wire stage moves the copies the same way on the
routed databases. A build of r28's flow from an empty folder was not run.

The flow at this commit differs from r28's. The partition's repair stages time `egress_ready` against its late
arrival as the engine delivers it (510 ps), the engine's spine registers aim one or two delay buffers behind the
partitions' registers, the engine's repair leaves the hold at the partitions' `egress_ready` pins to its hold ECO,
and that ECO holds the spine inputs to the partition's port budget. r30 (`runs/runs.rst`) built it from an empty
folder at 14 threads: the partition reads SIGNOFF PASS (28 checks; setup +5.4 ps at SS, hold +5.1 ps at FF), and
the engine stops in its hold ECO stage (`5_3_eco`), whose detailed route leaves 70 spacing violations on M1 and M2
between 25 of the top's clock nets and the rails at BUFx12 clock buffers' pins, in every round that the stage
allows, a full reroute of the level among them; a new router session on the engine's routed database, before any
ECO, reads the same 70, while the routing stage's own session ended clean, and the cause was not found. So `make
signoff` at this commit gives the partition's verdict and
no engine sign-off, no own checks and no hand-off set. r28, built in steps with earlier flows, stays the hand-off
(release 1.2) and the source of the figures above.

Closed: the specification and interface description, the Murphi models, the full RTL at 16 clients, the testbench
with its runs, coverage and mutants in CI, and constraints for every mode at both levels. At both levels every
check of `signoff run` passes in every mode: bench, equivalence, gate-level simulation, crossings, constraints,
slack, clocks, port skew, electrical, power, IR drop, the deck, LVS, routing, mutants, the area goals and the
levels check. The project's own checks (`make own-checks`) pass on r28 but the port budgets and flat setup: chains,
scan shift, reset X, latency, SRAM-path margin, SLVT share, utilization, the reset-bypass proof, the BIST injection,
clock insertion and skew at SS and FF, flat hold in every mode and flat setup in `shift`.

Open, with its figures in `signoff/pending` and the release notes:

- flat setup at SS in `func` and `bist`: -38.2 ps from `egress_ready[1]` into `u_part1/egress_data[89]`, which
  captures at 515.7 ps against the port's reference of 586.2 ps. The sign-off reads +21.7 ps at the pin. Inside the
  partition `egress_data` takes `egress_ready` over a short select and over the pop logic, so the hold ECO, timing
  the pin 60 ps early, found no room for delay on 41 of its bits, and the edge swaps left 11 endpoints under 5 ps at
  515 ps. The engine's own registers, whose mean the sign-off counts from, sit 33 ps before the partitions' at SS
  and 35 ps at FF in r28, so the engine's hold ECO delays the pin, and the window that the partition takes at the
  pin is about 575 ps wide wherever its repair places it (r29).
- port budgets: the budgets do not hold in the eight placements (`make check-port-budgets`, 25 of 42 entries miss
  in r28). The setup excess is spine logic that only has to meet the engine's timing (754.8 ps after `bist_fail`
  for the OR of all fail bits into `partition_fail_any`, 550.7 ps before `rst_n`), and the outer edge's window
  (472 ps for setup, 0 ps for hold) is narrower than the port-to-pin path's spread between SS and FF plus the
  offset between the engine's and each partition's mean register clock (hold down to -61.1 ps at `egress_ready`).
  Three attempts missed: a partition built to budgets derived from r21's figures did not close in five
  configurations (r22); the shift budgets derived from the feedthroughs (70% of the period, r24) fit, but not the
  shift hold; an engine repaired to budget views (r25) reached 23 of 42 on its routed database (`rst_n` 465.6 ps,
  `bist_fail` 592.3 ps) and stopped at its hold ECO (DRT-1231). The rest needs a register stage for the fail bits
  and status counters at each pair's tap (an RTL change) and the budget views' route through the hold ECO;
  `runs/runs.rst` gives the figures and causes.

Known weaknesses, found by probes and not repaired:

- a flush pops its client's list like any other client, avoiding the ticks' P2 and P3 edges on each entry's bank,
  so a flush whose list holds an entry in a bank that takes ticks at the full rate ends only after that burst, and a
  `SUB_ACCESS` to its partition waits with it. The host reads `FLUSH_BUSY` first (interface, Subscriptions); the
  `reset_apb` run uses this wait to hold an access across an APB reset.
- the partition's latest sinks are the ungated registers below `clkbuf_3_0_0` (306 to 311 ps at SS on the flow's
  extraction) and the SRAM of `u_lists.g_macro[3]` (313.0 ps): four of the copies that the clock wire stage moved
  hang their input wires on that buffer's net. The top's skew passes with 1.3 ps to spare at SS and 2.7 ps at FF.
- seven of the engine's `scan_out` ports read over 300 ps of slew at SS in r23 and r24 (ten in r21), up to
  1,213.6 ps at `scan_out[89]`; the ports carry no slew limit. The partitions' input pins carry the kit's 320 ps
  limit in the views. r28 was not probed for this.
- flat and hierarchical timing take different reference registers for a port's input delay, since the mean clock
  arrival that picks the register counts the partitions' registers in flat timing only; at `egress_ready` the flat
  figure is the lower one for setup in r28 and was the higher one for hold in r26 (about 30 ps).
- the hold ECO's detailed route has no recovery from DRT-1231 (a pin without an access point on a net the ECO did
  not touch); r25 stopped there.
- the partition's timing views carry the partition's own derates in their setup and hold values and take the top's
  derates on their delay arcs; the engine verdicts of release 1.1 and r24 were timed through views without them and
  were not timed again.

CLIENTS stays 16: the partition maps to 23,775 cells at 16 clients (the estimate is 24,000). Generic synthesis
gives 21,965 cells at 12 clients, 26,556 at 16 and 33,842 at 20, so 16 is the nearest setting. The top holds 7,258
cells against an estimate of 15,000; it is not padded.
