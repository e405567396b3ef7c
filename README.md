# Stream-join engine (join_engine, join_partition)

A key-partitioned windowed stream join for ASAP7 at 1.5625 GHz: two 128-bit AXI4-Stream tuple inputs merged in
timestamp order, hashed to four hardened `join_partition` copies (LANES = 8, 16 window SRAMs and 4 result-queue
SRAMs each), results merged back in sequence order onto one 256-bit output, a 512-bit passing bus, AHB-Lite
configuration, and a TAP with INTSCAN and RUNBIST. The specification is doc/plan.rst and doc/interface.rst; the
design review is doc/design_review.rst.

![routed top](runs/images/join_engine-routed.png)

**Not signed off.** `join_partition` is routed at full size and passes a whole sign-off run (SIGNOFF PASS,
run records in runs/route-partition-03.rst and runs/signoff.csv). `join_engine` is routed with the four
partition copies, but its detailed route does not close: 2,676 entries remain in the router's DRC report in
the central spine, and its whole sign-off run fails; every miss stands in signoff/pending. RTL is not frozen.
The partition's figures come from its layout at commit `1da5bba` (run part-r4), the top's from its layout at
`1601848` (run top-r1); the run records under runs/ name each figure's run. The last full `.ci/run`, in a clean
clone at `d78945a`, passed 22 steps and failed two (the partition's placed-slack check, whose row was then
listed, and a crash in the synchronizer fault script, then fixed); those two steps passed when re-run in the
clone at `75e604a`, and the whole script was not run again after that.

| target | limit | measured | source |
|---|---|---|---|
| sustained throughput | 2.0 tuples a cycle | 2.000 | top bench, workload run (RTL) |
| first result latency | 24 cycles | 22 (a 25-cycle case is open, see below) | top bench, latency run (RTL) |
| RUNBIST | < 50,000 cycles | 10,423 (RTL), passes on the routed netlists | top bench; `make netlist-bist` |
| partition sign-off | SIGNOFF PASS | PASS: setup +6.7 ps, hold +6.8 ps, IR 0.62%, 0 DRC | run part-r4, runs/route-partition-03.rst |
| top sign-off | SIGNOFF PASS | **FAIL**: setup -356.8 ps and hold -72.8 ps at SS, 688 slew misses, routing, DRC and LVS, port skew, crossings, gate-level bench, IR feed points; equivalence, RTL, bench, coverage, mutants, power, SDC pass | run top-r1, runs/route-engine-02.rst |
| top router DRC | 0 | **2,676 report entries** (463 shorts, 2 opens) | runs/route-engine-02.rst |
| top setup at SS, placed | >= -32 ps (milestone) | **-590.1 ps** in the 97.2 um spine (-61.4 ps in the 64.8 um spine, which did not route) | runs/place-engine-08.rst, route-engine-01/02 |
| utilization at floorplan | 63% partition, 64% top regions | 63.0%, 63.7% | routed floorplan check |
| SLVT share | <= 28% | 7.8% partition, 11.6% top (routed) | routed floorplan check |
| scan chains within 5% of mean | 16 and 8 chains | 0.07%, 0.03%; flush passes through all 72 chains | `make scan-flush` on the routed netlists |
| register clock skew | | 55.5 ps partition, 94.8 ps top (SS) | `make clock-report-LEVEL` |
| mutants, coverage | signoff bars | pass at both levels (top 27 of 30), coverage 100% with listed exclusions | signoff --only mutants,coverage |
| equivalence of the routed netlists | equal | equal at both levels (scan held off) | `make equiv-join_partition`; sign-off equiv, top-r1 |

## Open items

- **Top routing.** The first global route of the 64.8 um spine overflowed by 117,802 tracks on the
  horizontal layers, so the spine was raised to 97.2 um and the partitions reshaped to 389.286 x 149.04 um,
  keeping the 2:1 outline (runs/route-engine-01.rst). Overflow fell to about 10,600 tracks, all where the two
  channels cross the middle bus stage and beside the ingress SRAM group; the detailed route keeps 2,676 report
  entries there, and the routed repair does not run on a route that does not close. Next: move the middle
  stage and the order log off the channel axis.
- **Top placement.** The reshaped spine has not had its own placement round: -590.1 ps at SS from one key_hash
  inverter placed in a repeater column, and to -246.6 ps on dispatch to partition 2 and the middle bus stage.
- **Top sign-off misses (run top-r1).** The reset synchronizer's first stage feeds both of its output stages
  (the west copy of the core reset added for `pass_w_ready`), which the crossings check rejects, and the wire
  to the west copy is unbuffered (2.7 ns of slew). The gate-level bench of the synthesized top trips
  `part_inq`'s one-hot select assertion in every run; not yet traced. The top's M9 straps start 33 um above
  the die edge, so the IR feed points of the bottom bump row lie on no wire. LVS finds 174 shorts among the
  router's violations, one of them VDD to VSS on M5 in the east corridor, and port skew is 36.9 ps against
  32 ps on five ingress port registers. Power is 964 mW with the four partitions (figures in
  runs/signoff.csv).
- **Four-state reset check on the top netlist** (`make netlist-xcheck`): case 3, `trst_n` alone after power-up,
  leaves `in_r_tready` and `in_s_tready` unknown, because the unknown TAP state reaches the BIST running flag
  and the reset hold counter; the RTL passes all eight cases. Listed as a miss.
- **Latency corner.** When the other stream's last tuple arrives one cycle later with an earlier timestamp,
  the first result can leave after 25 cycles (doc/plan.rst, latency); the bench does not cover the case, and
  the requirement's 24 cycles is not met there.
- **Flat timing** across the hierarchy (`make flat-timing`) reads the top's extraction, which is kept despite
  the router's shorts and opens, so its figures are estimates until the top routes clean.
- Mutant survivors 11, 22, 25, 92 and 107 (top) have no test yet.
- RTL freeze is not declared, since the top's routing and placement may still call for RTL changes.

## Tools

`signoff` (the project's sign-off command) is required. Synthesis, place and route, simulation and equivalence
tools, their versions and the step each runs are in tools/README.rst. `make model` needs the apt package rumur.

## Build and test

- `make build/LEVEL/final.def`: a level from RTL to its routed layout, netlist, parasitics and GDS (the top
  builds the partition and its views first). build/ may be a link to a cache folder.
- `make signoff`: a whole sign-off run of each level, one at a time, then the project's own checks on the final
  netlists (scan flush, four-state reset check, RUNBIST on gates, flat timing, clock reports, routed floorplan
  checks). It runs every step and fails at the end if any failed.
- `make ci` (what `.ci/run` calls): function sign-off with coverage and mutants, the four-state reset check and
  its planted fault, both levels through detailed routing, the floorplan, flow and routed-result checks with
  their fault runs, the early sign-off, equivalence of the routed netlists, scan flush and RUNBIST on gates.
- `make model`, `make xcheck`, `make pictures`.
