# Stream-join engine (join_engine, join_partition)

A key-partitioned windowed stream join for ASAP7 at 1.5625 GHz: two 128-bit AXI4-Stream tuple inputs merged in
timestamp order, hashed to four hardened `join_partition` copies (LANES = 8, 16 window SRAMs and 4 result-queue
SRAMs each), results merged back in sequence order onto one 256-bit output, a 512-bit passing bus, AHB-Lite
configuration, and a TAP with INTSCAN and RUNBIST. The specification is doc/plan.rst and doc/interface.rst; the
design review is doc/design_review.rst.

![routed top](runs/images/join_engine-routed.png)

**Release 1.1 is not signed off at the top.** Its fourth build is commit `ce1792e` (run `rel-1.1-4`,
runs/release-1.1-4.rst); its third, second and first builds, `edb7f0e` (run `rel-1.1-3`), `5168ff3` (run
`rel-1.1-2`) and `46bd866` (run `rel-1.1`), stay buildable, each with the ECO stage of its own commit. The top
RTL takes apart the register loops that set release 1.0's setup miss: the order log's heads and counts are
computed a cycle ahead, the timestamp merge's flags are registers, the ingress holds ten prefetch registers,
and the egress drives `out_tdata` straight from a head register (the plan's sections Top units and RTL
freeze; review cases 36 to 46). The fourth build adds one change: the egress's result event register follows
the handshake at `out` in reset too, so `CNT_RESULTS` counts a result taken at the first edge of the datapath
reset that RUNBIST starts (`71e39d3`, where the RTL is frozen again). The handshake pins stand under the
egress control registers, the bumps land on 30 um pads, and the top's ECO stage trims the hold buffers after
the input ports, delays a port register group's clock only where it runs early, gives the head registers
whose `out_tready` input misses their clock one buffer later, and routes again around a violation at the pin
rows. The partition's RTL and layout are release 1.0's. Each level's routed database passes a scripted ECO
stage (`make eco`) and is judged as `join_partition_eco` and `join_engine_eco`. Release 1.0 and its ECOs stay
buildable from `03d29e9`; release 1.0 itself is `cac992e`.

The flow gives the same layout from the same inputs, but the fourth build's netlist, which differs from the
third's only in that one register, placed and clocked differently, and its top came out worse than the
third's: setup -38.1 ps in place of -12.1 ps, and port skew 51.1 ps against 32 ps, a check that the third
build passed. The third build's layout is rebuilt by `edb7f0e` with that commit's ECO stage; the ECO stage
here keeps every section it had, chooses the head registers to delay before its edits, and routes again where
its router ends with violations.

Run `rel-1.1-4`, one `make signoff` in a clone of `ce1792e` (77.6 minutes), gave **SIGNOFF PASS for
`join_partition_eco`** (30 passed) and SIGNOFF FAIL for `join_engine_eco`: 26 checks passed, clocks failed on
port skew, the record failed on the two figures that this build moves (setup and wire length), and setup,
static IR drop (2.10%) and the 'M4 vertical width' class of sign-off's own fault stay open. The two figures
were renewed after the run by a recording run with `--only routing,slack` on the same build; the top's whole
run was not repeated, so its verdict in the record stays FAIL.

One full `.ci/run` in a clean clone of `6f174b1` (this build's code, records and pending list), with an
empty HOME and beside a trial sign-off run for part of its time, passed all 27 steps in 2,512 s (42 minutes,
against an aim of 30); its routed-result check read the top's routed setup at -64.083 ps within the listed
-64.1 ps, and sign-off's mutants of the top left one survivor, 107, which is equivalent (test notes). The
commits after it change documents, the pending list's text, run records and pictures only; a bench change
among them (`b3a8014`) failed the partition's bench runs in a second CI run and was reverted.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput | 2.0 tuples a cycle | 2.000 on the workload; after a long output stop 2.000 once no result waits, 1.9996 from the release | rel-1.1-4 bench; `make bench-backlog` |
| first result latency | 24 cycles | 24 (worst case, with the straggler corner) | rel-1.1-4, bench (RTL) |
| RUNBIST | < 50,000 cycles | 10,423 (bench, RTL); passes on the final netlists, result 001 | rel-1.1-4, `make netlist-bist` |
| partition sign-off (ECO) | SIGNOFF PASS | **PASS**: setup +18.5 ps, hold +9.3 ps, IR 0.53% / 0.52%, 0 DRC, 139.0 mW | rel-1.1-4 |
| top sign-off (ECO) | SIGNOFF PASS | **not signed off**: setup -38.1 ps in func, capture and mbist at SS (264 endpoints, 3.11 ns: `out_tready` into the egress queue and head registers, and ingress, merge and dispatch paths) and `out_tdata` output setup -9.5 ps (4 bits); **port skew 51.1 ps** (32 ps; 93 egress head registers clocked late); IR 2.06% / 2.10% (1.6%); DRC class 'M4 vertical width' 27,836 (sign-off's fault, 'tool:'); routing (0 violations), LVS, electrical, clock skew (81.4 ps) and slew (34.3 ps), hold (+1.5 ps), crossings, equivalence, frozen, bench, coverage, mutants, gate-level bench, SDC, levels and power (652.0 mW) pass; record failed as above | rel-1.1-4 |
| top global route | no overflow | 98 tracks over at the first route in the flow (148 in rel-1.1-3); the router leaves 3 violations at the north pins and a partition's edge, which the ECO stage's router clears | rel-1.1-4 |
| top setup at SS, placed | >= -32 ps | -366.9 ps (ideal clocks, before the tree and repair; -330.0 ps in rel-1.1-3's flow): port paths whose budgets follow the tree and long wires not yet buffered | rel-1.1-4's flow, flow check |
| static IR drop, 1.25x workload | 3% per rail | partition 0.66% / 0.64% (share 1.0%); top 2.57% / 2.62% (share 2.0%); both levels 3.23% / 3.27% | rel-1.1-4, `make ir-figures` |
| static IR drop, 1.25x, both levels flat | 3% per rail | VDD 2.33% (a partition's result-queue SRAM), VSS 2.86% (an ingress SRAM of the top), both pass; at 1x the top's own cells pass (1.24% / 1.50%), its SRAMs pass on VDD (1.39%) and **fail on VSS (2.10%)** against 1.6% | rel-1.1-4, `make ir-flat` (runs/ir-engine-05.rst) |
| utilization at floorplan | 63% partition, 64% top regions | 63.0%; top 64.7% of its logic regions (20,048 um2) | rel-1.1-4, routed floorplan check |
| SLVT share | <= 28% | 11.1% partition, 14.8% top | rel-1.1-4, routed floorplan check |
| scan chains within 5% of mean | 16 and 8 chains | 1,433 each; 2,339 to 2,340; flush passes through all 72 chains | rel-1.1-4, `make scan-flush` |
| four-state reset check | no unknown control output | passes all 8 cases on the top netlist | rel-1.1-4, `make netlist-xcheck` |
| flat timing | met | setup -83.6 ps SS in func and capture (`out_tdata[38]`, the top's own extraction; sign-off -9.5 ps), -96.6 ps in mbist (ingress backlog count to `body_ts`), +55.1 ps across the boundary; hold met (+0.1 ps) | rel-1.1-4, `make flat-timing` |
| clock reports | no clock pin without parasitics, slew and skew as set | pass at both levels | rel-1.1-4 |

The top's logic is held in regions because most of the spine is passing-bus corridor and partition channel,
which carry wires only, and because the SRAM bays must hold their units beside their SRAMs; spread over the
whole free area the same cells stood 100 to 200 um from their users (the plan's section Top logic regions).

## Open items

- **Top setup** (-38.1 ps at SS in func, capture and mbist, 264 endpoints, 3.11 ns, and `out_tdata` output
  setup -9.5 ps on 4 bits; -12.1 ps and 116 endpoints in release 1.1's third build). The fourth build's tree
  clocks the egress head registers from 10 ps before to 51 ps after the mean: those clocked early miss their
  input from `out_tready`, whose pin's wire over the south-east partition takes about 90 ps of its 320 ps
  budget, and those clocked late leave their 200 um output wires little room. 145 endpoints in the ingress,
  the merge and the dispatch miss by up to 38 ps where launch and capture clocks lie up to 60 ps apart; none
  of them missed in the third build. Attempts at the register loops and port paths: useful skew on release
  1.0 (runs/setup-engine-01.rst), the order log's loops precomputed (runs/setup-engine-02.rst), the merge's
  flags registered and the egress output register replaced by registered selects (runs/setup-engine-03.rst),
  the r ingress's input gate moved and the merge flags' clock delayed (runs/setup-engine-04.rst, not kept),
  the trim of the hold buffers after the input ports (runs/setup-engine-05.rst, kept), the egress head
  register with the handshake pins under the egress control registers and the head register clocks one
  buffer later where the skew bound allows (runs/setup-engine-06.rst, kept: -33.9 to -12.1 ps in the third
  build), and in the fourth build the head registers to delay chosen on routed parasitics (-51.7 to
  -38.1 ps) and a bound on the tree's deliberate skew (the same tree; runs/release-1.1-4.rst).
- **Top port skew** (51.1 ps at SS against 32 ps, 93 of 2,600 port registers over, all egress head
  registers; 24.7 ps in the third build). The ECO stage delays port registers that run early and has no step
  that clocks late ones earlier. Bounding the tree's deliberate skew left the tree as it was, and a trial
  that fed the late leaves' head registers from a new buffer one level up left 32 of them over the bound
  (37.6 ps) and setup at -40.7 ps (not kept; runs/release-1.1-4.rst).
- **Throughput after an output stop.** The backlog run (review case 29, `make bench-backlog`, apart from
  sign-off's bench list) traced release 1.1's first build's steady-state losses (1.976 tuples a cycle) to
  the ingress read register, which took one of the eight prefetch registers that carry a run of one stream
  while the buffer holds a backlog. The ingress now has ten, and the rate once no result waits at the output
  is 2.000 (a new check, seen failing on eight). The run's whole-measure check from the release still fails
  at 1.9996: both ingress buffers are full at the release, so a run of one stream in timestamp order makes
  the other stream's full buffer refuse its port once (test notes, section Ingress backlog runs).
- **Top IR drop**: 2.06% on VDD at a partition's node and 2.10% on VSS at an ingress SRAM (limit 1.6%), the
  same in the third and fourth builds.
  Sign-off reads each partition as one block whose current enters each M6 supply pin at its centre and ends,
  and those pins' last few um held 8.4 of the 14.8 mV at the worst node (runs/ir-engine-02.rst). Solved
  flat with the partitions' own grids and cells (`make ir-flat`), both levels together pass 3% at 1.25x
  on both rails (2.33% / 2.86%), and the top's own cells (1.24% / 1.50%) and its SRAMs on VDD (1.39%) pass
  1.6% at 1x. One SRAM, `u_ingress_s.u_buffer_high`, fails on VSS at 2.10% with no block model involved, so
  the item is not listed as the command's fault: it sits under a VDD bump, 50 um from its nearest VSS bumps,
  and has no VSS M7 strap over it. Attempts: straps as dense as M8 and M9 allow, a checkerboard of bumps
  (kept), M7 straps every 5.4 um in six trials (none routed without more overflow), two M7 pairs with their
  cuts over each spine SRAM (runs/ir-engine-03.rst: SRAMs 1.93%, but setup -76.0 ps and hold broken, taken
  out), bump pads of 30 um in place of 20 um (runs/ir-engine-05.rst, kept: 2.36% / 2.32% to
  2.06% / 2.10%), and one VSS M7 strap over that SRAM alone (global route then stopped, 108 tracks over, not
  kept). Both levels at 1.25x sum to 3.23% / 3.27% against 3% (`make ir-figures`, sign-off's
  figures).
- **DRC at the top** (runs/drc-engine-01.rst): 'M4 vertical width' (27,836 markers, all inside the partitions'
  outlines) stands in signoff/pending as a fault of the command: sign-off draws the SRAMs' pins when it
  judges the partition, not inside the partition's GDS at the top, where the partition's via landings then
  stand alone. Tried again with sign-off 1.6d in runs eco-5, final-1, final-2, rel-1.1, rel-1.1-2,
  rel-1.1-3 and rel-1.1-4, unchanged. The deck runs on a fifth of the windows at each level, so faults of that kind may stand in
  windows not drawn.
- **Floorplan goal**: the first global route ends 98 tracks over (the goal is none; 26 with release 1.0's
  RTL, 77, 56 and 148 in release 1.1's first three builds, and the figure moves with every change of the
  first placement); the flow's router leaves 3 violations, which the ECO stage's router clears. Repair on global-route parasitics runs. Placed
  setup misses the -32 ps gate at both levels: the top's worst placed paths are port paths whose budgets
  follow the tree and long wires before repair, the partition's the result queue's count loop (-111.9 ps);
  the partition's trials routed worse and were not kept (runs/place-partition-05.rst). Attempts on the
  overflow: bays, fences and region sizes (runs/place-engine-09.rst to 11), less capacity held back on M4 to
  M7, the spine's M5 straps at twice the pitch (runs/route-engine-05.rst), and eleven SRAM strap patterns,
  whose overflow moved with every change of the first placement (runs/ir-engine-03.rst).
- **Own checks**: flat timing fails on the top's setup (-83.6 ps at `out_tdata[38]`, whose 200 um wire the
  top's own extraction reads about 48 ps slower than sign-off's -9.5 ps, and -96.6 ps in mbist on an ingress
  path), the IR figures on the sum of sign-off's figures, and the flat IR check on its top cells step, as
  above. Flat hold now passes. Until run rel-1.1-2, `make ir-figures` passed whatever its script said, since its table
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
- The SRAM models' March check takes a March that stops as aborted when the macro's next operation comes 6 or
  more cycles after its last one. The partition bench's first access after an abort comes 8 cycles after, so
  a partition released from reset as `bist_start` falls would meet the limit with nothing to spare. A
  result-queue RAM idles for 192 to 768 cycles between its parts of an element, so a lost or added element
  there reads as an abort at that RAM (the window RAMs and the partition bench's cycle count still catch it),
  and a sequencer stall of 6 cycles or more reads as an abort, which the top bench, polling every 156 cycles,
  may miss. The power-up case itself (stray writes from the BIST registers' power-up state) was not
  reproduced in 18 random start states; zero writes by traffic stand in for it and give the same failure
  on the old check.
- The partition bench's BIST runs pass in Verilator, as sign-off runs them, and fail in the simulator on
  `March C- took 2566 cycles, not 2565`: the bench reads `bist_done` just after a clock edge, where the two
  simulators differ by one edge. Reading at the falling edge kept them one edge apart (Verilator then failed
  at 2564, in CI at `b3a8014`, reverted), so the difference lies where the bench drives `bist_start`. This
  was so before this build and stays a listed miss.
- The routed-result check reads the router's last slack line: if a repair round printed none, it reads the
  round before. A DRC report cut short or left from an earlier run reads as its own count, and a listed
  figure passes whatever path sets it.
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
