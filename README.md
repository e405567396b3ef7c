# Stream-join engine (join_engine, join_partition)

A key-partitioned windowed stream join for ASAP7 at 1.5625 GHz: two 128-bit AXI4-Stream tuple inputs merged in
timestamp order, hashed to four hardened `join_partition` copies (LANES = 8, 16 window SRAMs and 4 result-queue
SRAMs each), results merged back in sequence order onto one 256-bit output, a 512-bit passing bus, AHB-Lite
configuration, and a TAP with INTSCAN and RUNBIST. The specification is doc/plan.rst and doc/interface.rst; the
design review is doc/design_review.rst.

![placed top](runs/images/join_engine-placed.png)

**Not signed off.** The design is placed at full size at both levels; clock tree, routing and a whole sign-off
run are not done yet. Figures below are from commit `def6e6e` (runs/ has the records).

| target | limit | measured | source |
|---|---|---|---|
| sustained throughput | 2.0 tuples a cycle | 2.000 | top bench, workload run (RTL) |
| first result latency | 24 cycles | 22 | top bench, latency run (RTL) |
| RUNBIST | < 50,000 cycles | 10,423 | top bench, bist run (RTL) |
| partition setup at SS, placed | >= -32 ps (milestone) | -10.5 ps | runs/place-partition-04.rst |
| top setup at SS, placed | >= -32 ps (milestone) | **-451.9 ps, open** | runs/place-engine-04.rst |
| utilization at floorplan | 63% partition, 64% top regions | 64.2%, 64.2% | floorplan check |
| SLVT share | <= 28% | 6.0% partition, 13.0% top | floorplan check |
| scan chains within 5% of mean | 16 and 8 chains | 0.07%, 0.03% | floorplan check |
| mutants, coverage | signoff bars, 90% | pass at both levels, 100% with listed exclusions | signoff --only coverage,mutants |
| equivalence of the placed netlists | equal | equal at both levels | make equiv-LEVEL |
| hold at FF, IR drop, DRC, LVS | | not run (no clock tree or routing yet) | signoff/pending |

Open items stand in signoff/pending with their figures.

## Tools

`signoff` (the project's sign-off command) is required. Synthesis, place and route, simulation and equivalence
tools, their versions and the step each runs are in tools/README.rst. `make model` needs the apt package rumur.

## Build and test

- `make place`: both levels from RTL to placement (build/ may be a link to a cache folder).
- `make ci` (what `.ci/run` calls): function sign-off with coverage and mutants, the four-state reset check and its
  planted fault, the flow, the floorplan and flow checks, the early sign-off and equivalence at each level.
- `make model`, `make xcheck`, `make pictures`.
