# Sumbing-TFE

Sumbing-TFE is a market-data tick fan-out and conflation engine in ASAP7 at 943 ps (1.06 GHz at SS, 0.63 V,
100 C). It takes one decoded feed message every two cycles, finds the instrument in a two-way hashed directory, and
broadcasts the tick down a spine to eight partitions of 16 clients each. Every partition keeps the newest payload of
each of 2,048 instruments and a first-pending list per client, and drains up to one conflated update per cycle to its
egress port, so a slow client sees fewer updates but never a stale one. The engine carries memory BIST on all 106
SRAMs and full scan in 100 chains.

![Routed partition, spine edge east, outer edge west](runs/r08_partition_route.png)

**Status: not signed off.** Both levels are routed to GDS and have been through `signoff run` in every mode. The
partition's run (r08, rebuilt as r11's partition) is OPEN on its IR drop only, besides the record; the engine's
first run (r10) failed slack, clocks, constraint, crossing, structure and power checks, whose fixes have not yet been
through sign-off. Every open item stands in `signoff/pending`, and is summarised under Status.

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
| Core clock, partition routed, SS | 943 ps | setup +4.3 ps | signoff, r08 and its rebuild in r11 |
| Hold, partition routed, FF | 0 ps | +1.3 ps after one threshold swap | signoff, r08 and r11 |
| Core clock, engine routed, SS | 943 ps | setup -3.5 ps (2 endpoints); +5.6 ps at global route in r11 | signoff r10; r11 |
| Hold, engine, FF and shift | 0 ps | shift -472 ps at 43 copy registers, scan_out[99] -247 ps (constraints changed since) | signoff r10 |
| Feed throughput | 2.0 cycles per message | 2.0 | bench workload, 074b515 |
| Drain peak | 1 update per cycle per partition | 1.0 | bench drain_peak, 074b515 |
| BIST run, all 106 macros | 24,000 cycles | 20,636 (START to done) | bench bist, 074b515 |
| Latency, feed beat to slot write in u_part7 | 11 cycles | 8 | scripts/check_latency.sh, c309a06 |
| Functional SRAM-path setup slack, SS | 47 ps | +207.9 ps placed, ideal clocks | r03, dd15676 |
| Utilization per partition | 52% at RTL freeze | 53.0% placed, 56.7% routed | floorplan check and signoff, r11 |
| Scan chains within 10% | 12 per partition, 4 at the top | 429 to 449 flops (4.5%) | floorplan check, r11 |
| SLVT share | 32% | 3.7% partition after global route | flow report, r11 |
| Clock insertion and skew | 600 ps, 100 ps | partition registers about 641 ps; spine 640 to 727 ps at the tree stage | r11 (missed) |
| Port skew, engine | 47 ps at SS | 69.6 ps; feed registers moved from 739.5 to 640.1 ps at the tree stage since | signoff r10; r11 |
| Coverage | 90% lines and branches | 97.7% and 97.7% partition; 98.8% and 98.3% top | signoff coverage, r11; 074b515 |
| Mutants | 85% all, 70% control | partition 93.3% and 95.0% (sign-off's sample) | signoff mutants, r11 |
| IR drop | 0.75% partition, 2.25% top | partition 1.23% (missed); top not measured | signoff, r08 and r11 |
| Partition DRC and LVS | clean | clean | signoff, r11 |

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

Closed: the specification and interface description, the Murphi models of the tick and pop ordering, the full
RTL at 16 clients (12 to 20 elaborate and pass the bench's smoke run), the testbench with its runs, coverage in CI,
constraints for every mode at both levels, and the partition's sign-off checks other than IR drop: timing at every
corner and mode, electrical, DRC, LVS, equivalence, crossings, power, gate-level simulation and mutants (r11).
The project's own checks (`make own-checks`) last ran on the engine of r10; their log was lost with that machine.

Open, with their figures in `signoff/pending`:

- the partition's IR drop, 1.23% against 0.75%, highest at the PEND register files on its south edge
- clock insertion: the partition's tree takes 297 to 399 ps from its pin (mean 315 ps) against a budget of about
  250 ps, so its registers sit about 641 ps from the engine's clock port against 600 ps; two attempts to shorten it
  (SLVT buffers in r08, an own balancing of the tree in r09) are recorded in `runs/runs.rst`
- the engine's sign-off: r10's misses in slack, clocks, constrained, crossings, structure and power have fixes
  in the constraints, the chain order, the tree and the sign-off configuration that have not been through a
  sign-off run; IR drop at the top has not been measured
- the register block's 34 clock gates, 60 to 85 ps behind the free registers of their pair (r11).

CLIENTS stays 16: the partition maps to 23,775 cells at 16 clients (the estimate is 24,000). Generic synthesis
gives 21,965 cells at 12 clients, 26,556 at 16 and 33,842 at 20, so 16 is the nearest setting. The top holds 7,258 cells against an estimate of 15,000; it is not padded.
