# Sumbing-TFE

Sumbing-TFE is a market-data tick fan-out and conflation engine in ASAP7 at 943 ps (1.06 GHz at SS, 0.63 V,
100 C). It takes one decoded feed message every two cycles, finds the instrument in a two-way hashed directory, and
broadcasts the tick down a spine to eight partitions of 16 clients each. Every partition keeps the newest payload of
each of 2,048 instruments and a first-pending list per client, and drains up to one conflated update per cycle to its
egress port, so a slow client sees fewer updates but never a stale one. The engine carries memory BIST on all 106
SRAMs and full scan in 100 chains.

![Routed engine (r32): spine in the middle, four pairs of partitions, feed and test pins at the south end](runs/r32_engine_route.png)

**The design is not signed off.** r32 is what `make signoff` builds at this commit: both levels of the RTL of
e3b6b66 at 14 threads. `signoff run` in every mode reads SIGNOFF PASS at `tfe_partition` (28 checks) and at
`tfe_engine` (29 checks), and the project's own checks (`make own-checks`) pass but one: the port budgets, a target
that three attempts have missed, where 21 of 42 entries do not hold in the eight placements (`signoff/pending`). No
`signoff run --release` was made on r32. r32 is the hand-off, release 1.4; the hand-off set (`make handoff`), the
chain map, the BIST map and the insertion table come from it.

r32 lays out the RTL of e3b6b66, which mends the query lockout of release 1.1 (a query on a bank that takes ticks
at the full rate, and every host access behind it, waited for as long as the burst lasted).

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
| Core clock, partition routed, SS | 943 ps | r32: setup +5.4 ps | signoff, r32 |
| Hold, partition routed, FF | 0 ps | r32: +6.5 ps | signoff, r32 |
| Core clock, engine routed, SS | 943 ps | r32: setup +11.1 ps, the least of them at `u_part3/egress_ready`; flat +5.4 ps (inside `u_part1`), +22.3 ps from `egress_ready` (`[2]` into `u_part2/egress_data[15]`) | signoff, r32; scripts/check_timing.py, r32 |
| Hold, engine, every mode | 0 ps | r32: +7.8 ps at FF, the least of them at `u_part0/egress_ready`; flat +6.5 ps (func, FF) and +8.5 ps (shift, FF), +10.4 ps from `egress_ready` | signoff, r32; scripts/check_timing.py, r32 |
| Feed throughput | 2.0 cycles per message | 2.0 | bench workload, signoff r32 |
| Drain peak | 1 update per cycle per partition | 1.0 | bench drain_peak, signoff r32 |
| BIST run, all 106 macros | 24,000 cycles | 20,632 (START to done) | bench bist, signoff r32 |
| Latency, feed beat to slot write in u_part7 | 11 cycles | 8 | scripts/check_latency.sh, r32 |
| Functional SRAM-path setup slack, SS | 47 ps | +102.3 ps into partition macros, +141.9 ps into the directory | scripts/check_timing.py, r32 |
| Utilization per partition | 52% at RTL freeze | 51.8% as the specification defines it, 54.7% routed | scripts/check_utilization.py and scripts/check_timing.py, r32 |
| Scan chains within 10% | 12 per partition, 4 at the top | 429 to 449 flops (4.7%) | scripts/check_chains.py, r32 |
| SLVT share | 32% | 2.8% of all cells (partition 2.8%, spine 2.6%) | scripts/check_timing.py, r32 |
| Clock insertion and skew | 600 ps, 100 ps | SS 588.2 ps and 80.0 ps, FF 442.9 ps and 81.6 ps | scripts/check_timing.py, r32 |
| Clock slew at TT | 60 ps | partition 44.4 ps, engine 34.1 ps | signoff clocks, r32 |
| Port skew, engine | 47 ps at SS | 17.6 ps | signoff clocks, r32 |
| Coverage | 90% lines and branches | 98.1% and 98.0% partition; 99.2% and 98.9% top | signoff coverage, r32 at 312e85e |
| Mutants | 85% all, 70% control | partition 96.7% and 95.0%, engine 96.7% and 90.0% (sign-off's samples; the engine's design bench alone 90.0% of all) | signoff mutants, r32 at 312e85e |
| IR drop | 0.75% partition, 2.25% top | partition 0.51%, top 1.18% (8.3 mV) with the committed bump rows; with the rows from y = 45 um 1.90% and from 47.6 um 1.95% (r26, the same grid and 951 mW) | signoff, r32; make ir-bump-rows, r26 |
| DRC and LVS | clean | clean at both levels (the deck's sampled windows) | signoff, r32 |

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
at 8 threads, r29 to r32 at 14. Every legalization goes through `flow/legalize.tcl`, which searches the whole core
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

Every figure above but the drop at other bump offsets (r26) comes from r32 (`runs/runs.rst`), and
`runs/signoff.csv` holds its sign-off figures. r32 built both levels of e3b6b66 at 14 threads with the flow of
c0913eb, whose files for the stages it rebuilt are this commit's. Both levels' `signoff run` were made again at
312e85e, whose testbench adds a BIST run with a bridged mask line; their figures are those of the first runs but
coverage and mutants. It started from a copy of r31's build folder, which
was built from an empty folder: the partition's stages up to the clock gate balance (`5_2_balance`) are r31's, whose
inputs this commit's flow leaves unchanged and which repeat exactly at 14 threads (r30 and r31 built them alike); the
partition from its swap ECO (`5_3_eco`) on and the whole engine from its floorplan on were built again. Release 1.3
(r31) replaced release 1.2 (r28); r32 replaces release 1.3.

Closed: the specification and interface description, the Murphi models, the full RTL at 16 clients, the testbench
with its runs, coverage and mutants in CI, and constraints for every mode at both levels. At both levels every
check of `signoff run` passes in every mode: bench, equivalence, gate-level simulation, crossings, constraints,
slack, clocks, port skew, electrical, power, IR drop, the deck, LVS, routing, mutants, the area goals and the
levels check. The project's own checks (`make own-checks`) pass on r32 but the port budgets: chains, scan shift,
reset X, latency, clock insertion and skew at SS and FF, SRAM-path margin, SLVT share, flat setup and hold in every
mode, the reset-bypass proof, utilization and the BIST injection.

Open, with its figures in `signoff/pending` and the release notes:

- port budgets: the budgets do not hold in the eight placements (`make check-port-budgets`, 21 of 42 entries miss
  in r32, the 23 that r24 missed but the outputs at the outer edge in `func` and `bist`; r31 missed 23). The setup
  excess is spine logic that only has to meet the engine's timing (707.1 ps after `bist_fail` for the OR of all
  fail bits into `partition_fail_any`, 612.2 ps before `rst_n`), and the outer edge's window (472 ps for setup,
  0 ps for hold) is narrower than the port-to-pin path's spread between SS and FF plus the offset between the
  engine's and each partition's mean register clock (hold down to -48.9 ps at `client_ready`). Three attempts
  missed: a partition built to budgets derived from r21's figures did not close in five configurations (r22); the
  shift budgets derived from the feedthroughs (70% of the period, r24) fit, but not the shift hold; an engine
  repaired to budget views (r25) reached 23 of 42 on its routed database (`rst_n` 465.6 ps, `bist_fail` 592.3 ps)
  and stopped at its hold ECO (DRT-1231). The engine's repair now reads budget views for the tick inputs alone,
  which the spine's later registers would otherwise deliver past their budget (442.1 ps at `u_part6/tick_valid` in
  a probe of r30's engine, 387.2 ps in r32). The rest needs a register stage for the fail bits and status counters
  at each pair's tap (an RTL change); `runs/runs.rst` gives the figures and causes.

Figures of r32 that read worse than release 1.2's (r28), each within its limit: the engine's clock slew at TT
(34.1 ps against 30.8 ps) and the clock insertion at SS (588.2 ps against 587.7 ps). The slew is set by one clock
gate's registers in the spine (`u_registers.u_partition_gate`), whose 32 registers the tree stage splits into
groups of 2 and 30 behind two BUFx8 buffers, and by a leaf buffer 21 um from the centre of its 16 station
registers; the insertion by a spine register (`u_registers.row_select[1]`, 588.2 ps) and by `u_part0`'s latest
sink (588.0 ps, the partition's own sinks reaching 334.1 ps after its pin). Mending either needs a change to the
tree stages, whose gated-branch split and tree procedures the partition shares, and a partition tree built again;
r32 made neither.

Known weaknesses, found by probes and not repaired:

- a flush pops its client's list like any other client, avoiding the ticks' P2 and P3 edges on each entry's bank,
  so a flush whose list holds an entry in a bank that takes ticks at the full rate ends only after that burst, and a
  `SUB_ACCESS` to its partition waits with it. The host reads `FLUSH_BUSY` first (interface, Subscriptions); the
  `reset_apb` run uses this wait to hold an access across an APB reset.
- the engine's clock insertion at SS reads 588.2 ps against the 600 ps limit in r32, 11.8 ps to spare: the
  latest sink is a spine register, and `u_part0`'s latest sink, whose clock pin the clock reaches at 253.9 ps,
  follows at 588.0 ps; the partition's own sinks spread over 257.9 to 334.1 ps at SS.
- the partition's clock gate balance (`flow/eco_gate_balance.tcl`) counts 24 ps for each delay buffer, while in
  r31's partition adding or taking away a gate's only buffer moved its registers by 36 to 52 ps: run again on
  r32's routed partition, the stage's own measurement asks to take back 7 of the 14 buffers that it added and to
  put back 4 of the 15 that it took away (gates at 276.5 to 339.4 ps against the ungated registers' 307.1 ps). The
  latest gated registers (326 to 339 ps) are the groups whose line it lengthened.
- eight of the engine's 100 `scan_out` ports read over 300 ps of slew at SS in r32, up to 896.1 ps at
  `scan_out[78]` (a probe with the check's SS session and the `func` constraints; seven in r23 and r24, ten in
  r21); the ports carry no slew limit. The partitions' input pins carry the kit's 320 ps limit in the views.
- flat and hierarchical timing take different reference registers for a port's input delay, since the mean clock
  arrival that picks the register counts the partitions' registers in flat timing only. In r32 flat timing reads
  +22.3 ps of setup at SS and +10.4 ps of hold at FF from the `egress_ready` ports, where the sign-off reads
  +11.1 ps and +7.8 ps at the partitions' pins.
- the ECO stages' detailed routes take the non-default spacing rules off every net that keeps its wires
  (`flow/route_rules.tcl`), since the database keeps a clock net's rule but not the taper to the kit's rules at its
  pins; a net that an ECO routes beside the trunk or a tree root may then come closer than the doubled spacing that
  the routing stage kept, which the kit's rules allow. The coupling that this can add was not measured.
- the placement, tree and global-route stages read the constraints before any parasitics, so the register that
  picks their port reference can differ from sign-off's, which picks it on the extracted wires (17.7 ps later at SS
  at the partition's `scan_in` in r31). The routed ECO stages read the extracted wires first and pick sign-off's
  register.
- the partition's timing views carry the partition's own derates in their setup and hold values and take the top's
  derates on their delay arcs; the engine verdicts of release 1.1 and r24 were timed through views without them and
  were not timed again.

CLIENTS stays 16: the partition maps to 23,775 cells at 16 clients (the estimate is 24,000). Generic synthesis
gives 21,965 cells at 12 clients, 26,556 at 16 and 33,842 at 20, so 16 is the nearest setting. The top holds 7,258
cells against an estimate of 15,000; it is not padded.
