# Sumbing-TFE

Sumbing-TFE is a market-data tick fan-out and conflation engine in ASAP7 at 943 ps (1.06 GHz at SS, 0.63 V,
100 C). It takes one decoded feed message every two cycles, finds the instrument in a two-way hashed directory, and
broadcasts the tick down a spine to eight partitions of 16 clients each. Every partition keeps the newest payload of
each of 2,048 instruments and a first-pending list per client, and drains up to one conflated update per cycle to its
egress port, so a slow client sees fewer updates but never a stale one. The engine carries memory BIST on all 106
SRAMs and full scan in 100 chains.

![Placed partition, spine edge east](runs/r03_partition_place.png)

**Status: not signed off.** The full RTL, the testbench and both levels through placement exist; clock tree, routing,
GDS and the full sign-off run are in progress. What is open is listed under Status below and, item by item, in
`signoff/pending` and `tb/pending`.

## Targets

Figures name the run (see `runs/runs.rst`) and the commit they come from.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, partition placed | 943 ps | WNS +13.9 ps (ideal clocks) | r03, dd15676 |
| Core clock at SS, engine placed | 943 ps | WNS -82.3 ps, register read path since pipelined | r04, 9745cc1 |
| Feed throughput | 2.0 cycles per message | 2.0 | bench workload, 11401b6 |
| Drain peak | 1 update per cycle per partition | 1.0 | bench drain_peak, 11401b6 |
| BIST run, all 106 macros | 24,000 cycles | 20,636 (START to done) | bench bist, 11401b6 |
| Latency, feed beat to slot write in u_part7 | 11 cycles | 8 | scripts/check_latency.sh, c309a06 |
| Functional SRAM-path setup slack at SS | 47 ps | +207.9 ps (placed, ideal clocks) | r03, dd15676 |
| Utilization per partition | 52% | 53% placed | r03, dd15676 |
| Scan chains within 10% | 12 per partition, 4 at the top | 430 and 448 flops (4.2%) | yosys counts, dd15676 |
| SLVT share | 32% | 2.2% placed | scripts/check_timing.py, c309a06 |
| Clock insertion and skew | 600 ps, 100 ps | not measured yet (no tree) | |
| IR drop | 0.75% partition, 2.25% top | not measured yet | |
| Hold at FF | 0 ps | not measured yet | |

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

Closed: specification and interface description, Murphi models, full RTL at 16 clients (12 to 20 elaborate),
the testbench with twelve runs, constraints for every mode, placement of both levels, own checks and CI.

Open: see `signoff/pending` and `tb/pending`.
