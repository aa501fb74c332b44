# Sumbing-TFE

Sumbing-TFE is a market-data tick fan-out and conflation engine in ASAP7 at 943 ps (1.06 GHz at SS, 0.63 V,
100 C). It takes one decoded feed message every two cycles, finds the instrument in a two-way hashed directory, and
broadcasts the tick down a spine to eight partitions of 16 clients each. Every partition keeps the newest payload of
each of 2,048 instruments and a first-pending list per client, and drains up to one conflated update per cycle to its
egress port, so a slow client sees fewer updates but never a stale one. The engine carries memory BIST on all 106
SRAMs and full scan in 100 chains.

![Routed engine: spine in the middle, four pairs of partitions, feed and test pins at the south end](runs/r15_engine_route.png)

**Release 1.0. Neither level is signed off.** Both levels are routed to GDS in r15 and have been through `signoff
run` in every mode. The partition's verdict is SIGNOFF OPEN: every check passes but the deck, which finds two V1
spacing markers between abutting clock gates. The engine's verdict is SIGNOFF FAIL on that rule (six markers), hold
at FF on its feed inputs (-8.6 ps), the clock slew limit at TT on part of the spine's tree, and the levels check,
which follows the partition's open verdict. Every open item stands in `signoff/pending`, and the release notes in `doc/`
lists them with the misses of the project's own checks.

**RTL freeze** is declared at commit 45cd351: the RTL under `rtl/` has not changed since, and after freeze an RTL
change needs a reason from a report, a review or a failing test.

**Outline.** Utilization is defined in the specification (section Floorplan) as the synthesized cells, each flop
counted as its scan twin, plus the SRAM macros, over the core. The floorplan script sizes the partition's core from
it at 52%, which gives a core of 198.828 x 142.020 um and an outline of 200.988 x 144.180 um (28,978 um2, within the
area goal of 29,530 um2). The engine is 2 x (1.08 + 8.1 + 200.988) + 60 um wide at the site grid, 480.384 x 595.080 um
(285,868 um2, within 290,400 um2). `scripts/check_utilization.py` reads 51.8% on the r15 partition. The outline
of 204.768 x 144.180 um that the README gave at freeze came from the placed cell area of r11 (53.0% placed), not from
this definition, and is not built; the locked area goals keep its size as the bound.

## Targets

Figures name the run (see `runs/runs.rst`) and the check that gave them. Figures from routed databases rest on
typical-only SRAM views with a 10% derate, so they are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, partition routed, SS | 943 ps | setup +0.2 ps | signoff, r15 |
| Hold, partition routed, FF | 0 ps | +2.0 ps | signoff, r15 |
| Core clock, engine routed, SS | 943 ps | setup +2.5 ps; flat -18.5 ps (missed) | signoff r15; scripts/check_timing.py, r15 |
| Hold, engine, every mode | 0 ps | hold -8.6 ps at FF on the feed inputs (missed); flat +1.1 ps (func, FF) | signoff r15; scripts/check_timing.py, r15 |
| Feed throughput | 2.0 cycles per message | 2.0 | bench workload, signoff r15 |
| Drain peak | 1 update per cycle per partition | 1.0 | bench drain_peak, signoff r15 |
| BIST run, all 106 macros | 24,000 cycles | 20,632 (START to done) | bench bist, signoff r15 |
| Latency, feed beat to slot write in u_part7 | 11 cycles | 8 | scripts/check_latency.sh, r15 |
| Functional SRAM-path setup slack, SS | 47 ps | +89.1 ps into partition macros, +98.4 ps into the directory | scripts/check_timing.py, r15 |
| Utilization per partition | 52% at RTL freeze | 51.8% as the specification defines it, 54.8% routed | scripts/check_utilization.py and signoff, r15 |
| Scan chains within 10% | 12 per partition, 4 at the top | 429 to 449 flops (4.7%) | scripts/check_chains.py, r15 |
| SLVT share | 32% | 3.1% of all cells (partition 3.2%, spine 2.2%) | scripts/check_timing.py, r15 |
| Clock insertion and skew | 600 ps, 100 ps | SS 559.3 ps and 98.3 ps; FF 433.2 ps and 104.6 ps (skew missed) | scripts/check_timing.py, r15 |
| Port skew, engine | 47 ps at SS | 35.4 ps | signoff clocks, r15 |
| Coverage | 90% lines and branches | 98.1% and 98.0% partition; 99.0% and 98.5% top | signoff coverage, r15 |
| Mutants | 85% all, 70% control | partition 96.7% and 95.0%, engine 93.3% and 90.0% (sign-off's samples) | signoff mutants, r15 |
| IR drop | 0.75% partition, 2.25% top | partition 0.63%; top 1.64% (11.5 mV) | signoff, r15 |
| DRC and LVS | clean | partition 2 DRC markers (V1.S.2), LVS clean; engine 6 DRC markers (V1.S.2), LVS clean | signoff, r15 |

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

Figures come from r15 (see `runs/runs.rst`), built at 8 threads from a clean checkout; the engine's layout comes from
commit a88a372, and the partition's from 8c90861 with the later changes of its scripts leaving its result as it was.

Closed in r15: the specification and interface description, the Murphi models, the full RTL at 16 clients, the
testbench with its runs, coverage and mutants in CI, constraints for every mode at both levels, and at the partition
every sign-off check but the deck: bench, equivalence, gate-level simulation, crossings, constraints, clocks and port
skew, electrical, setup and hold in every mode, power, IR drop, LVS, routing and mutants. At the engine, setup at SS,
bench, equivalence, gate-level simulation, crossings, constraints, port skew, electrical, power, IR drop, LVS,
routing, mutants and the area goals pass. The designed clock tree brings insertion from 742.5 ps (r13) to 559.3 ps
at SS and skew from 125.5 ps to 98.3 ps, and hold buffers in the partition from 9,582 to 2,403.

The project's own checks on r15 (`make own-checks`): chains, scan shift (after the clock gate model fix of 1ba4777),
reset X, latency, SRAM-path margin, SLVT share, utilization, the reset-bypass proof, the BIST injection and clock
insertion at SS and FF pass. Clock skew at FF (104.6 ps), flat setup at SS in func and bist (-18.5 ps) and 25 of the
42 port-budget entries miss.

Open, with their figures in `signoff/pending` and the release notes:

- deck: V1.S.2 markers between abutting ICGx8DC clock gates, 2 in the partition's sampled windows and 6 in the
  engine's; the gate cell wants padding at placement
- engine hold at FF, -8.6 ps at 51 endpoints from the feed inputs, and clock slew at TT, 84.5 ps against 60 ps at 37
  of the spine's clock pins
- flat setup at SS, -18.5 ps from `egress_ready[6]` into partition 6: the partition's timing model leaves out the
  timing derate inside the partition and the port delays' reference register differs between the hierarchical and
  the flat netlist (r14 splits 51.6 ps into 29.0 and 22.6 ps); neither is corrected
- clock skew at FF, 104.6 ps, from the spine's delay lines of BUFx4 (L) against the partitions' SLVT trees
- port budgets: the hand-set budgets do not hold in the eight placements (`make check-port-budgets`, 25 of 42
  entries), and the partition is not yet rebuilt to budgets derived from them
- r15 kept the partition's stages across three fixes of the engine's tree, so a build of the final commit from
  an empty folder has not been run

CLIENTS stays 16: the partition maps to 23,775 cells at 16 clients (the estimate is 24,000). Generic synthesis
gives 21,965 cells at 12 clients, 26,556 at 16 and 33,842 at 20, so 16 is the nearest setting. The top holds 7,258
cells against an estimate of 15,000; it is not padded.
