# Stream-join engine (join_engine, join_partition)

A key-partitioned windowed stream join for ASAP7 at 1.5625 GHz: two 128-bit AXI4-Stream tuple inputs merged in
timestamp order, hashed to four hardened `join_partition` copies (LANES = 8, 16 window SRAMs and 4 result-queue
SRAMs each), results merged back in sequence order onto one 256-bit output, a 512-bit passing bus, AHB-Lite
configuration, and a TAP with INTSCAN and RUNBIST. The specification is doc/plan.rst and doc/interface.rst; the
design review is doc/design_review.rst.

![routed top](runs/images/join_engine-routed.png)

**Not signed off; release 1.0 is not made.** RTL is frozen at `840dec6`. `join_partition` is signed off: its whole sign-off run `part-r6` at `50d3cb9` gives SIGNOFF PASS (runs/route-partition-04.rst). `join_engine` now routes with 297 router
violations in its SRAM-bay floorplan and fails its whole sign-off run `top-r2` on setup, port skew, IR drop,
routing, DRC and LVS; every miss stands in signoff/pending with its figure. The top's figures come from its
layout at `b458049` (flow at `e5cb3cf`), the partition's from `9ea58ce`. The last full `.ci/run`, in a clean
clone at `5c2b981`, passed all 24 steps in 3,794 s (63 minutes, while a sign-off run used the same machine); the
commits after it change records, documents, the pending list and the top's IR feed points.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput | 2.0 tuples a cycle | 2.000 | top bench, workload (RTL), so-bench-int2 |
| first result latency | 24 cycles | 24 (worst case, with the straggler corner) | top bench, latency (RTL) |
| RUNBIST | < 50,000 cycles | 10,423 (RTL); passes on the routed netlists, result 001 | top bench; `make netlist-bist` |
| partition sign-off | SIGNOFF PASS | **PASS**: setup +18.5 ps, hold +9.3 ps, IR 0.62%, 0 DRC | part-r6 (figures of part-r5, same layout), runs/route-partition-04.rst |
| top sign-off | SIGNOFF PASS | **FAIL**: setup -210.0 ps SS, hold -0.8 ps FF, shift output hold -231.4 ps, port skew 109.4 ps (32), 6 slew pins, IR 10.26% (1.6%), 297 router violations, 10 LVS shorts; crossings, gate-level bench, equivalence, bench, coverage, mutants (93%), power pass | top-r2, top-r2-ir2, runs/route-engine-03.rst |
| top global route | no overflow | 32 tracks over, without accepting congestion (was 10,609) | top-r2 layout |
| top setup at SS, placed | >= -32 ps | about -94 ps (trial of the bay floorplan) | runs/place-engine-10.rst |
| utilization at floorplan | 63% partition, 64% top regions | 63.0%, 62.2% | routed floorplan check |
| SLVT share | <= 28% | 11.1% partition, 9.0% top | routed floorplan check |
| scan chains within 5% of mean | 16 and 8 chains | 0.07%, 0.03%; flush passes through all 72 chains | `make scan-flush` on the routed netlists |
| four-state reset check | no unknown control output | passes all 8 cases on the top netlist | `make netlist-xcheck` |
| partition hold buffers | | 7,112 in the layout (30,880 before the leaf-order restitch) | part-r5 |
| flat timing | met | setup -222.7 ps SS (-63.2 ps across the boundary), hold -46.7 ps FF, shift hold -221.3 ps | `make flat-timing` |

## Open items

- **Top timing.** The registers of the top are clocked between 482 and 694 ps. In the ingress bay the pop
  loop launches at 697 ps and captures at 466 ps, and misses by 210 ps; the same spread puts 2,406 of 2,600
  port registers outside the 32 ps port skew. A bound on the tree builder's skew changed nothing; the gated
  branches of the bay's units need balancing by hand or clock gates cloned to the leaves. The port paths
  cross a partition unbuffered and then the SRAM group (design review, case 21): pass_e and out output
  setup, out_tready to the output clock gate, rst_n to pass_w_ready in capture. The shift hold at
  scan_out[7] (-231 ps) is still open.
- **Top IR drop**: 10.26% / 9.55% inside the partitions (limit 1.6% for the top's share), not yet analysed.
  The M8 and M9 straps are at the layers' 2 um maximum width on a 20 um pitch, so a denser mesh is the
  first candidate; wider straps were tried and refused by the grid generator (PDN-0107, 2 um maximum).
- **Top routing, DRC, LVS**: 297 router violations at the last SRAM of each bay's group and at the port
  pins' drops to M6; 10 LVS shorts among them, one VDD to signal; the deck's markers are of the same
  classes as before (141,780).
- **Floorplan goal**: the top's global route keeps 32 tracks of overflow and the router 297 violations; of the
  floorplan attempts (runs/place-engine-09.rst and -10.rst) the SRAM bays are the first that route nearly
  clean. Repair on global-route parasitics stays off (it inserted 54,123 buffers that could not be legalized).
- Mutant 11 of the top survives: it only rewrites a value already held, inside partition 0's longer BIST run.
- The specification's BIST cycle count (10,246) differs from the count derived from the RTL in doc/bist.rst
  (10,279 from the request to done); the bench measures 10,423 from the TAP. Not reconciled.
- The bench's fault patch tests/faults/west_reset_early.patch (the west reset copy one cycle early) was run
  once by hand on a copy of the tree: every run of the bench failed ("pass_w_ready not low in reset"). No
  make target runs it.
- Release 1.0 is not made: no `make signoff` from a clean checkout has been run at
  this commit.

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
- `make views`: the hand-off views of both levels into build/LEVEL/handoff/ (GDS with the partitions
  merged, abstract LEF, Liberty at SS and FF each from a session of its own, netlist, SPEF per corner, the
  SDC of each mode, and the scan-chain order); `make views-fault` shows its checks failing on planted faults.
- `make model`, `make xcheck`, `make pictures`.
