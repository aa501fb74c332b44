# Sumbing-TFE

Sumbing-TFE is a market-data tick fan-out and conflation engine in ASAP7 at 943 ps (1.06 GHz at SS, 0.63 V,
100 C). It takes one decoded feed message every two cycles, finds the instrument in a two-way hashed directory, and
broadcasts the tick down a spine to eight partitions of 16 clients each. Every partition keeps the newest payload of
each of 2,048 instruments and a first-pending list per client, and drains up to one conflated update per cycle to its
egress port, so a slow client sees fewer updates but never a stale one. The engine carries memory BIST on all 106
SRAMs and full scan in 100 chains.

![Routed partition, spine edge east, outer edge west](runs/r13_partition_route.png)

**Status: the partition is signed off; the engine is not.** Both levels are routed to GDS (r13) and have been
through `signoff run` in every mode. The partition's run is SIGNOFF PASS, with its figures in `runs/signoff.csv`.
The engine's second run on r13, with the bump model of f6ae81d, misses one check: setup at SS, by 10.3 ps at
six endpoints into partition 6's `egress_ready`. Every open item stands in `signoff/pending`, and is
summarised under Status.

**RTL freeze** is declared at commit 45cd351: the RTL under `rtl/` has not changed since, and after freeze an RTL
change needs a reason from a report, a review or a failing test. At freeze the placed partition holds 4,009 um2 of
cells and 10,955 um2 of SRAM (`make floorplan-check` on the rebuilt partition of r11), 53.0% of its core of
198.828 x 142.020 um. At the plan's 52% the core is 28,777 um2: with the partition's height kept at 144.180 um
(the four pairs stack along the spine), the partition outline is 204.768 x 144.180 um (core 202.608 x 142.020 um),
and the die, 2 x (1.08 + 8.1 + 204.768) + 60 um wide at the site grid, is 487.944 x 595.080 um (0.290 mm2),
against 480.384 x 595.080 um in r08 to r11.

## Targets

Figures name the run (see `runs/runs.rst`) or the check and the commit they come from. Figures from routed or
placed databases rest on typical-only SRAM views with a 10% derate, so they are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, partition routed, SS | 943 ps | setup +13.8 ps | signoff, r13 |
| Hold, partition routed, FF | 0 ps | +7.3 ps | signoff, r13 |
| Core clock, engine routed, SS | 943 ps | setup -10.3 ps (6 endpoints into u_part6); flat -39.5 ps (missed) | signoff r13; scripts/check_timing.py, r13 |
| Hold, engine, every mode | 0 ps | +10.6 ps at FF; flat +2.9 ps (shift, FF) | signoff r13; scripts/check_timing.py, r13 |
| Feed throughput | 2.0 cycles per message | 2.0 | bench workload, signoff r13 |
| Drain peak | 1 update per cycle per partition | 1.0 | bench drain_peak, signoff r13 |
| BIST run, all 106 macros | 24,000 cycles | 20,636 (START to done) | bench bist, signoff r13 |
| Latency, feed beat to slot write in u_part7 | 11 cycles | 8 | scripts/check_latency.sh, r13 |
| Functional SRAM-path setup slack, SS | 47 ps | +111.1 ps into partition macros, +76.2 ps into the directory | scripts/check_timing.py, r13 |
| Utilization per partition | 52% at RTL freeze | 51.9% synthesized, 56.8% routed | scripts/check_timing.py and signoff, r13 |
| Scan chains within 10% | 12 per partition, 4 at the top | 429 to 449 flops (4.7%) | scripts/check_chains.py, r13 |
| SLVT share | 32% | 4.0% of all cells (partition 4.0%, spine 3.1%) | scripts/check_timing.py, r13 |
| Clock insertion and skew | 600 ps, 100 ps | SS 742.5 ps and 125.5 ps (missed); FF 515.5 ps and 87.0 ps | scripts/check_timing.py, r13 |
| Port skew, engine | 47 ps at SS | 46.6 ps | signoff clocks, r13 |
| Coverage | 90% lines and branches | 97.7% and 97.7% partition; 98.8% and 98.3% top | signoff coverage, r13; 074b515 |
| Mutants | 85% all, 70% control | partition 93.3% and 95.0%, engine 90.0% and 90.0% (sign-off's samples) | signoff mutants, r13 |
| IR drop | 0.75% partition, 2.25% top | partition 0.49%; top 1.64% on VSS and 1.24% on VDD (2.59% on VSS with the earlier bump rows) | signoff, r13 |
| DRC and LVS | clean | clean at both levels | signoff, r13 |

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
| `make own-checks` | the project's own checks: chains, scan shift, reset X, latency, timing and SRAM margin |
| `make check-clients` | lint and a short run at CLIENTS = 12 and 20 |
| `make signoff` | every level to GDS, the sign-off command and the own checks |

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

Figures come from r13 (commit 674aec7 for the layout, f6ae81d for the bump model; see `runs/runs.rst`).

Closed: the specification and interface description, the Murphi models of the tick and pop ordering, the full
RTL at 16 clients (12 to 20 elaborate and pass the bench's smoke run), the testbench with its runs, coverage in CI,
constraints for every mode at both levels, the partition's sign-off (SIGNOFF PASS in every mode, r13), and at the
engine every sign-off check but slack: bench, equivalence, gate-level simulation, crossings, constraints, clocks
and port skew, electrical, power, IR drop, DRC, LVS, routing, levels and mutants (r13). The project's own
checks ran on r13 (`make own-checks`): chains, scan shift, reset X, latency, SRAM-path margin, SLVT share,
utilization and the reset-bypass proof pass; clock insertion and flat setup miss.

Open, with their figures in `signoff/pending`:

- engine setup at SS, -10.3 ps at six endpoints from `egress_ready[6]` into partition 6, -39.5 ps in flat timing
- clock insertion: 742.5 ps at SS at the spine's `hash1_rows[17]` against 600 ps, skew 125.5 ps against 100 ps;
  the partition's own tree takes a mean of 320 ps (up to 349 ps) from its pin against a budget of about 250 ps.
  Two attempts to shorten it (SLVT buffers in r08, an own balancing of the tree in r09) and the engine's lead
  buffers (r11) are recorded in `runs/runs.rst`
- surviving mutants that pass the sign-off's rates but still want a better test: `bist_local` stuck at 0 in an
  SRAM port (both levels), `tick_type == TYPE_UPDATE` stuck at 1 in the tick stage, a partition's reset stuck
  inactive at `u_config.subscribed`, a bit of the register files' march mask, an SRAM write enable stuck at 1,
  `is_flush` stuck at 1 in the configuration sequencer, and `apb_rst_n` stuck low at the APB slave's data load.

CLIENTS stays 16: the partition maps to 23,775 cells at 16 clients (the estimate is 24,000). Generic synthesis
gives 21,965 cells at 12 clients, 26,556 at 16 and 33,842 at 20, so 16 is the nearest setting. The top holds 7,258 cells against an estimate of 15,000; it is not padded.
