# Stream-join engine (join_engine, join_partition)

A key-partitioned windowed stream join for ASAP7 at 1.5625 GHz: two 128-bit AXI4-Stream tuple inputs merged in
timestamp order, hashed to four hardened `join_partition` copies (LANES = 8, 16 window SRAMs and 4 result-queue
SRAMs each), results merged back in sequence order onto one 256-bit output, a 512-bit passing bus, AHB-Lite
configuration, and a TAP with INTSCAN and RUNBIST. The specification is doc/plan.rst and doc/interface.rst; the
design review is doc/design_review.rst.

![routed top](runs/images/join_engine-routed.png)

**Release 1.1 is not signed off at the top.** Its third build is commit `edb7f0e` (run `rel-1.1-3`,
runs/release-1.1-3.rst); its second build, `5168ff3` (run `rel-1.1-2`, runs/release-1.1-2.rst), and its first,
`46bd866` (run `rel-1.1`, runs/release-1.1.rst), stay buildable. The top RTL takes apart the register loops that
set release 1.0's setup miss: the order log's heads and counts are computed a cycle ahead, the timestamp merge's
flags are registers, the ingress holds ten prefetch registers, and the egress drives `out_tdata` straight from a
head register (RTL frozen again at `aba969b`, the plan's sections Top units and RTL freeze; review cases 36 to
46). The handshake pins stand under the egress control registers, the bumps land on 30 um pads, and the top's
ECO stage trims the hold buffers after the input ports, delays a port register group's clock only where it runs
early, and gives the head registers whose `out_tready` input misses their clock one buffer later. The
partition's RTL and layout are release 1.0's. Each level's routed database passes a scripted ECO stage (`make
eco`) and is judged as `join_partition_eco` and `join_engine_eco`. Release 1.0 and its ECOs stay buildable from
`03d29e9`; release 1.0 itself is `cac992e`.

Run `rel-1.1-3`, one `make signoff` from a clean clone of `edb7f0e` (77.6 minutes), gave **SIGNOFF PASS for
`join_partition_eco`** (30 passed) and SIGNOFF FAIL for `join_engine_eco`: 27 checks passed, the record failed
on the two figures that this build moves (setup and wire length), and setup (-12.1 ps), static IR drop (2.10%)
and the 'M4 vertical width' class of sign-off's own fault stay open. The two figures were renewed after the run
by a recording run with `--only routing,slack` on the same build; the top's whole run was not repeated, so its
verdict in the record stays FAIL, and with the records renewed its remaining failures are the open items on the
pending list.

One full `.ci/run` in a clean clone of `9e38f5b` (this build's code with the bench's later checks and the
pending list of run rel-1.1-3), with an empty HOME, beside the last minutes of a recording run and the hand-off views, passed all 25 steps in
1,920 s (32 minutes, against an aim of 30). The commits after it change documents, the pending list's text, run records, pictures and
the recorded figures only.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput | 2.0 tuples a cycle | 2.000 on the workload; after a long output stop 2.000 once no result waits, 1.9996 from the release | rel-1.1-3 bench; `make bench-backlog` |
| first result latency | 24 cycles | 24 (worst case, with the straggler corner) | rel-1.1-3, bench (RTL) |
| RUNBIST | < 50,000 cycles | 10,423 (bench, RTL); passes on the final netlists, result 001 | rel-1.1-3, `make netlist-bist` |
| partition sign-off (ECO) | SIGNOFF PASS | **PASS**: setup +18.5 ps, hold +9.3 ps, IR 0.53% / 0.52%, 0 DRC, 138.96 mW | rel-1.1-3 |
| top sign-off (ECO) | SIGNOFF PASS | **not signed off**: setup -12.1 ps in func, capture and mbist at SS (116 endpoints, 0.48 ns, all out_tready into the egress head register) and rst_n to pass_w_ready in capture -0.2 ps, IR 2.06% / 2.10% (1.6%), DRC class 'M4 vertical width' 27,992 (sign-off's fault, 'tool:'); routing (0 violations), LVS, electrical, port skew (24.7 ps), clock slew (32.5 ps), hold (+0.6 ps), crossings, equivalence, frozen, bench, coverage, mutants, gate-level bench, SDC, levels and power (652.6 mW) pass; record failed as above | rel-1.1-3 |
| top global route | no overflow | 148 tracks over at the first route in the flow, in the central region beside the partitions' channel (56 in rel-1.1-2); the router ends clean | rel-1.1-3 |
| top setup at SS, placed | >= -32 ps | -330.0 ps (ideal clocks, before the tree and repair; -445.5 ps in rel-1.1-2): port paths whose budgets follow the tree and long wires not yet buffered | CI at `9e38f5b` (rel-1.1-3's flow), flow check |
| static IR drop, 1.25x workload | 3% per rail | partition 0.66% / 0.64% (share 1.0%); top 2.57% / 2.63% (share 2.0%); both levels 3.23% / 3.27% | rel-1.1-3, `make ir-figures` |
| static IR drop, 1.25x, both levels flat | 3% per rail | VDD 2.33% (a partition's result-queue SRAM), VSS 2.87% (an ingress SRAM of the top), both pass; at 1x the top's own cells pass (0.92% / 1.49%), its SRAMs pass on VDD (1.39%) and **fail on VSS (2.10%)** against 1.6% | rel-1.1-3, `make ir-flat` (runs/ir-engine-05.rst) |
| utilization at floorplan | 63% partition, 64% top regions | 63.0%; top 64.8% of its logic regions (20,048 um2), about 16% of its whole free area (80,420 um2) | rel-1.1-3, routed floorplan check |
| SLVT share | <= 28% | 11.1% partition, 18.8% top | rel-1.1-3, routed floorplan check |
| scan chains within 5% of mean | 16 and 8 chains | 0.07%, 0.03%; flush passes through all 72 chains | rel-1.1-3, `make scan-flush` |
| four-state reset check | no unknown control output | passes all 8 cases on the top netlist | rel-1.1-3, `make netlist-xcheck` |
| flat timing | met | setup -31.2 ps SS in func and capture (in_r_tready, which sign-off passes), -31.8 ps in mbist (+62.0 ps across the boundary), **hold -1.5 ps** at FF on a scan path of the top (sign-off +0.6 ps), shift setup met | rel-1.1-3, `make flat-timing` |
| clock reports | no clock pin without parasitics, slew and skew as set | pass at both levels | rel-1.1-3 |

The top's logic is held in regions because most of the spine is passing-bus corridor and partition channel,
which carry wires only, and because the SRAM bays must hold their units beside their SRAMs; spread over the
whole free area the same cells stood 100 to 200 um from their users (the plan's section Top logic regions).

## Open items

- **Top setup** (-12.1 ps at SS in func, capture and mbist, 116 endpoints, 0.48 ns; from -33.9 ps and
  1.42 ns in release 1.1's second build). Every miss is `out_tready` into the egress head register's 256
  selects. That input has about 255 ps of its 320 ps budget, because the capture clock counts early at SS
  while the budget counts from the mean register's late arrival, and its pin's wire over the south-east
  partition takes 90 ps; the head registers clocked after the mean have no room left under the port skew
  bound (runs/setup-engine-06.rst). `rst_n` to `pass_w_ready` in capture mode misses its 384 ps bound by
  0.2 ps. Attempts at the register loops and port paths: useful skew on release 1.0 (runs/setup-engine-01.rst),
  the order log's loops precomputed (runs/setup-engine-02.rst), the merge's flags registered and the egress
  output register replaced by registered selects (runs/setup-engine-03.rst), the r ingress's input gate
  moved and the merge flags' clock delayed (runs/setup-engine-04.rst, not kept), the trim of the hold
  buffers after the input ports (runs/setup-engine-05.rst, kept), and the egress head register with the
  handshake pins under the egress control registers and the head register clocks one buffer later where the
  skew bound allows (runs/setup-engine-06.rst, kept: -33.9 to -12.1 ps). The merge's flags, the order log,
  the watermarks, the ingress heads and `out_tdata` no longer miss.
- **Throughput after an output stop.** The backlog run (review case 29, `make bench-backlog`, apart from
  sign-off's bench list) traced release 1.1's first build's steady-state losses (1.976 tuples a cycle) to
  the ingress read register, which took one of the eight prefetch registers that carry a run of one stream
  while the buffer holds a backlog. The ingress now has ten, and the rate once no result waits at the output
  is 2.000 (a new check, seen failing on eight). The run's whole-measure check from the release still fails
  at 1.9996: both ingress buffers are full at the release, so a run of one stream in timestamp order makes
  the other stream's full buffer refuse its port once (test notes, section Ingress backlog runs).
- **Top IR drop**: 2.06% on VDD at a partition's node and 2.10% on VSS at an ingress SRAM (limit 1.6%).
  Sign-off reads each partition as one block whose current enters each M6 supply pin at its centre and ends,
  and those pins' last few um held 8.4 of the 14.8 mV at the worst node (runs/ir-engine-02.rst). Solved
  flat with the partitions' own grids and cells (`make ir-flat`), both levels together now pass 3% at 1.25x
  on both rails (2.33% / 2.87%), and the top's own cells (0.92% / 1.49%) and its SRAMs on VDD (1.39%) pass
  1.6% at 1x. One SRAM, `u_ingress_s.u_buffer_high`, fails on VSS at 2.10% with no block model involved, so
  the item is not listed as the command's fault: it sits under a VDD bump, 50 um from its nearest VSS bumps,
  and has no VSS M7 strap over it. Attempts: straps as dense as M8 and M9 allow, a checkerboard of bumps
  (kept), M7 straps every 5.4 um in six trials (none routed without more overflow), two M7 pairs with their
  cuts over each spine SRAM (runs/ir-engine-03.rst: SRAMs 1.93%, but setup -76.0 ps and hold broken, taken
  out), bump pads of 30 um in place of 20 um (runs/ir-engine-05.rst, kept: 2.36% / 2.32% to
  2.06% / 2.10%), and one VSS M7 strap over that SRAM alone (global route then stopped, 108 tracks over, not
  kept). Both levels at 1.25x sum to 3.23% / 3.27% against 3% (`make ir-figures`, sign-off's
  figures).
- **DRC at the top** (runs/drc-engine-01.rst): 'M4 vertical width' (27,992 markers, all inside the partitions'
  outlines) stands in signoff/pending as a fault of the command: sign-off draws the SRAMs' pins when it
  judges the partition, not inside the partition's GDS at the top, where the partition's via landings then
  stand alone. Tried again with sign-off 1.6d in runs eco-5, final-1, final-2, rel-1.1, rel-1.1-2 and
  rel-1.1-3, unchanged. The deck runs on a fifth of the windows at each level, so faults of that kind may stand in
  windows not drawn.
- **Floorplan goal**: the first global route ends 148 tracks over, in two columns of the central region
  beside the partitions' channel (the goal is none; 26 with release 1.0's RTL, 77 and 56 in release 1.1's
  first and second builds, and the figure moves with every change of the first placement); the router ends
  clean. Repair on global-route parasitics runs. Placed
  setup misses the -32 ps gate at both levels: the top's worst placed paths are port paths whose budgets
  follow the tree and long wires before repair, the partition's the result queue's count loop (-111.9 ps);
  the partition's trials routed worse and were not kept (runs/place-partition-05.rst). Attempts on the
  overflow: bays, fences and region sizes (runs/place-engine-09.rst to 11), less capacity held back on M4 to
  M7, the spine's M5 straps at twice the pitch (runs/route-engine-05.rst), and eleven SRAM strap patterns,
  whose overflow moved with every change of the first placement (runs/ir-engine-03.rst).
- **Own checks**: flat timing fails on the top's setup (-31.2 ps at `in_r_tready`, which sign-off passes)
  and on hold at FF (-1.5 ps on a scan path of the top, where sign-off reads +0.6 ps), the IR figures on the
  sum of sign-off's figures, and the flat IR check on its top cells step, as above. Until run rel-1.1-2, `make ir-figures` passed whatever its script said, since its table
  went through `tee`; it now fails with its script.
- **Review weaknesses** (doc/design_review.rst, cases 25 to 46): repeated stragglers leave the first-result
  latency unbounded, the 24-cycle latency holds only at the reset value of `MERGE_WAIT`, and the first tuple
  after a `MERGE_WAIT` write meets its flags with no cycle to spare, with no run at that edge. A result that
  reaches the egress while its last buffered result is being read is written into the buffer and leaves one
  cycle late (case 39, older than the head register; no rate is lost). No run drives a strictly alternating
  `out_tready`, raises `scan_en` around the egress, or resets with exactly one result in the egress queue.
- Hand mutants of the egress: two of the four ready thresholds lowered by one, and the lost reset of
  `result_ready`, pass every bench run. The thresholds only delay the egress taking in a result by a cycle
  near full, which the specification leaves free at the ports, and the reset mutant is equivalent (test
  notes). Sign-off's survivors 11 (the merge's watermark compare) and 107 (a partition's BIST queue read) of
  this draw: a new case of the boundaries run catches 11 (sign-off's mutants in the CI run below); 107
  survives and is equivalent, since a partition's BIST start stays low for six cycles at least (test notes).
- Mutant 93 of the partition survives (mutants pass). It lets the March element counter step from 5 to 6
  as the drain starts, and no output changes, since the counter is cleared before it is read again. A proof
  of `part_bist` against the mutant, from zeros with every output compared, passes; sign-off's own proof
  on the whole partition stops undecided. Release 1.0's top mutant 11 and the partition's mutants 8 and 32 are caught
  since the SRAM models check March C- at their ports and the partition's fault runs walk through all 20
  macros (test notes, section Memory BIST in simulation).
- The backlog run's steady-state rate check was seen to fail on eight prefetch registers; its missing-result
  check and cases 30 and 31 have not yet been seen to fail on a planted fault. The top has one fault run for
  its own eight SRAMs.
- The bench's fault patches tests/faults/west_reset_early.patch and tests/faults/march_extra_element.patch
  were run once by hand on a copy of the tree, and each made the bench fail. No make target runs them.
- The specification's BIST cycle count is the derived 10,279 cycles; the bench measures 10,423 from the TAP
  with a polling resolution of about 156 cycles.

## Tools

`signoff` (the project's sign-off command) is required. Synthesis, place and route, simulation and equivalence
tools, their versions and the step each runs are in tools/README.rst. `make model` needs the apt package rumur.

## Build and test

- `make build/LEVEL/final.def`: a level from RTL to its routed layout, netlist, parasitics and GDS (the top
  builds the partition and its views first). build/ may be a link to a cache folder.
- `make eco`: the ECO stages on the flow's routed partition and top, into build/join_partition_eco/ (with the
  partition's views) and build/join_engine_eco/ (database, DEF, netlist, SPEF, SDC and the GDS with the
  partition's ECO merged).
- `make signoff`: a whole sign-off run of each level's ECO, one at a time, then the project's
  own checks on the final netlists (scan flush, four-state reset check, RUNBIST on gates, flat timing, clock reports, routed floorplan
  checks, and both levels' static IR drop at 1x and 1.25x the workload's power, summed by `make ir-figures` and
  solved flat by `make ir-flat`). It runs
  every step and fails at the end if any failed.
- `make ci` (what `.ci/run` calls): function sign-off with coverage and mutants, the four-state reset check and
  its planted fault, both levels through detailed routing, the floorplan, flow and routed-result checks with
  their fault runs, the early sign-off, both ECOs, equivalence of the partition's routed netlist
  and of the ECO's, scan flush and RUNBIST on gates.
- `make views`: the hand-off views of both ECOs into build/LEVEL/handoff/ (GDS with the partitions merged and
  each copy checked against the top's DEF placement, abstract LEF, Liberty at SS and FF each from a session of
  its own, netlist, SPEF per corner, the SDC of each mode, and the scan-chain order); `make views-fault` shows
  its checks failing on planted faults.
- `make bench-backlog`: the top bench's backlog run in the simulator; it fails on the rate after an output
  stop, a listed miss.
- `make ir-flat`: static IR drop of both levels in one network, from each level's ECO database and sign-off's
  instance power, per rail at 1x and 1.25x against 3% of 0.63 V; `IR_FLAT_FROM` names another build folder to
  read. It installs scipy from PyPI into build/ir_flat/python. `make ir-flat-fault` takes half the top's cuts
  over one partition out and must fail.
- `make model`, `make xcheck`, `make pictures`.
