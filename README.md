# Sumbing-TFE

Sumbing-TFE is a market-data tick fan-out and conflation engine in ASAP7 at 943 ps (1.06 GHz at SS, 0.63 V,
100 C). It takes one decoded feed message every two cycles, finds the instrument in a two-way hashed directory, and
broadcasts the tick down a spine to eight partitions of 16 clients each. Every partition keeps the newest payload of
each of 2,048 instruments and a first-pending list per client, and drains up to one conflated update per cycle to its
egress port, so a slow client sees fewer updates but never a stale one. The engine carries memory BIST on all 106
SRAMs and full scan in 100 chains.

![Routed partition, spine edge east, outer edge west](runs/r05_partition_route.png)

**Status: not signed off.** The full RTL, its testbench and both levels exist at full size. The partition is routed
to GDS and has had its first full sign-off run; the engine is routed to GDS with no DRC marker but has not been
through sign-off yet. What is open is listed item by item in `signoff/pending` and `tb/pending`, and summarised under Status.

## Targets

Figures name the run (see `runs/runs.rst`) or the check and the commit they come from. Figures from routed or
placed databases rest on typical-only SRAM views with a 10% derate, so they are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, partition routed, SS | 943 ps | setup +9.6 ps | signoff r05, 5991edc |
| Hold, partition routed, FF | 0 ps | -6.7 ps at one SRAM pin | signoff r05, 5991edc |
| Core clock, engine routed, SS | 943 ps | setup -16.4 ps, FF hold -1.3 ps, no DRC marker | r07, 5991edc |
| Feed throughput | 2.0 cycles per message | 2.0 | bench workload, 074b515 |
| Drain peak | 1 update per cycle per partition | 1.0 | bench drain_peak, 074b515 |
| BIST run, all 106 macros | 24,000 cycles | 20,636 (START to done) | bench bist, 074b515 |
| Latency, feed beat to slot write in u_part7 | 11 cycles | 8 | scripts/check_latency.sh, c309a06 |
| Functional SRAM-path setup slack, SS | 47 ps | +207.9 ps placed, ideal clocks | r03, dd15676 |
| Utilization per partition | 52% at RTL freeze | 53.0% placed, 56.1% routed | r03, r05 |
| Scan chains within 10% | 12 per partition, 4 at the top | 430 and 449 flops (4.4%) | flow scan reports, r05 and r06 |
| SLVT share | 32% | 0.6% partition, 0.4% top | r05, r06 |
| Clock insertion and skew | 600 ps, 100 ps | about 704 ps to partition registers; spine 589 to 810 ps | r07 (missed) |
| Coverage | 90% lines and branches | 98.8% and 98.3% top, 97.7% and 97.7% partition | signoff coverage, 074b515 |
| Mutants | 85% all, 70% control | top 90% and 90%; partition 80% (missed) and 95% | signoff mutants, 4cd59bf |
| IR drop | 0.75% partition, 2.25% top | not measured: the final netlist does not read yet | r05 |
| Partition DRC and LVS | clean | clean | signoff r05 |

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
RTL at 16 clients (12 to 20 elaborate and pass the bench's smoke run), the testbench with twelve runs that all
pass, constraints for every mode at both levels, placement of both levels within the period, the routed
partition with clean DRC and LVS, the own checks and CI.

Open, with their figures in `signoff/pending` and `tb/pending`:

- the final partition netlist names its SRAM clock buffers like their nets, which blocks equivalence, structure,
  crossings, power, IR drop and gate-level simulation; an ECO stage renames them
- gate-level simulation from a random start trips the RTL assertions in the two cycles before the synchronized
  reset arrives
- hold at FF (one SRAM pin, -6.7 ps), slew at 11 to 27 pins, port buffers on 7 partition ports
- clock insertion: the partition's tree alone takes 318 to 479 ps against a 250 ps budget
- the partition's mutation bar (80% against 85%)
- the engine's setup (-16.4 ps) and hold (-1.3 ps), which follow from the clock insertion, and its sign-off run
- flat timing and IR drop at both levels.

CLIENTS stays 16: the partition maps to 23,775 cells at 16 clients (the estimate is 24,000). Generic synthesis
gives 21,965 cells at 12 clients, 26,556 at 16 and 33,842 at 20, so 16 is the nearest setting. The top holds 7,258 cells against an estimate of 15,000; it is not padded.
