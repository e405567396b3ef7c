# Stream-join engine (join_engine, join_partition)

A key-partitioned windowed stream join for ASAP7 at 1.5625 GHz: two 128-bit AXI4-Stream tuple inputs merged in
timestamp order, hashed to four hardened `join_partition` copies (LANES = 8, 16 window SRAMs and 4 result-queue
SRAMs each), results merged back in sequence order onto one 256-bit output, a 512-bit passing bus, AHB-Lite
configuration, and a TAP with INTSCAN and RUNBIST. The specification is doc/plan.rst and doc/interface.rst; the
design review is doc/design_review.rst.

![routed top](runs/images/join_engine-routed.png)

**Release 1.1, fifth build: the partition is signed off, the top is not.** The figures below come from run
`rel-1.1-5`, one `make signoff` at commit `fa20d91` (runs/release-1.1-5.rst): SIGNOFF PASS for
`join_partition_eco`, and SIGNOFF OPEN for `join_engine_eco`, whose open items are setup, static IR drop and
one DRC class that is sign-off's fault ('tool:'). The commits after `fa20d91` change documents, pictures, run
records and the pending list's text only. One `.ci/run` in a clean clone of `2e09400` with an empty HOME passed all 27 steps in 2,694 s
(45 minutes, against an aim of 30).

The partition's RTL and layout are release 1.0's. The top's layout is synthesized from its RTL as frozen at
`aba969b`; the one RTL change after that freeze (the egress's result event register follows the handshake
in reset as well, so that `CNT_RESULTS` counts a result taken at the first edge of the datapath reset that
RUNBIST starts) reaches the routed top as a change of gates in the top's ECO stage; the plan's sections RTL
freeze and ECO stages say how. The ECO's netlist is proved equal to the RTL as it stands, and the flow's
netlist to the frozen RTL (`make equiv-join_engine` on run rel-1.1-5's build). Each level's routed database
passes a scripted ECO stage (`make eco`) and is judged as `join_partition_eco` and `join_engine_eco`.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput | 2.0 tuples a cycle | 2.000 on the workload; after a long output stop 2.000 once no result waits, 1.9996 from the release | rel-1.1-5 bench; `make bench-backlog` |
| first result latency | 24 cycles | 24 (worst case, with the straggler corner) | rel-1.1-5, bench (RTL) |
| RUNBIST | < 50,000 cycles | 10,423 (bench, RTL); passes on the final netlists, result 001 | rel-1.1-5, `make netlist-bist` |
| partition sign-off (ECO) | SIGNOFF PASS | **PASS**: setup +18.5 ps, hold +9.3 ps, IR 0.53% / 0.52%, 0 DRC, 139.0 mW | rel-1.1-5 |
| top sign-off (ECO) | SIGNOFF PASS | **not signed off**: setup -12.1 ps at SS in func, capture and mbist (116 endpoints, 0.48 ns, `out_tready` into the egress head register); IR 2.06% / 2.10% (1.6%); DRC class 'M4 vertical width' 27,992 ('tool:'). Pass: port skew (24.7 / 22.3 / 21.5 ps at SS / TT / FF, bound 32 ps), output setup, hold (+9.9 ps), clock skew (56.5 ps) and slew (32.5 ps), routing, LVS, electrical, crossings, equivalence, frozen (one except: the RTL change after the freeze), bench, coverage, mutants, gate-level bench, SDC, record and power (652.6 mW) | rel-1.1-5 |
| top global route | no overflow | 148 tracks over at the first route in the flow; the router leaves 1 violation, which the ECO stage's router clears | rel-1.1-5 |
| top setup at SS, placed | >= -32 ps | -330.0 ps (ideal clocks, before the tree and repair): port paths whose budgets follow the tree and long wires not yet buffered | rel-1.1-5's flow, flow check |
| static IR drop, 1.25x workload | 3% per rail | partition 0.66% / 0.64% (share 1.0%); top 2.57% / 2.63% (share 2.0%); both levels 3.23% / 3.27% | rel-1.1-5, `make ir-figures` |
| static IR drop, 1.25x, both levels flat | 3% per rail | VDD 2.33% (a partition's result-queue SRAM), VSS 2.87% (an ingress SRAM of the top), both pass; at 1x the top's own cells pass (0.92% / 1.49%), its SRAMs pass on VDD (1.39%) and **fail on VSS (2.10%)** against 1.6% | rel-1.1-5, `make ir-flat` |
| utilization at floorplan | 63% partition, 64% top regions | 63.0%; top 64.8% of its logic regions (20,048 um2) | rel-1.1-5, routed floorplan check |
| SLVT share | <= 28% | 11.1% partition, 18.8% top | rel-1.1-5, routed floorplan check |
| scan chains within 5% of mean | 16 and 8 chains | 1,433 to 1,434; 2,339 to 2,340; flush passes through all 72 chains | rel-1.1-5, `make scan-flush` |
| four-state reset check | no unknown control output | passes all 8 cases on the top netlist | rel-1.1-5, `make netlist-xcheck` |
| flat timing | met | setup -31.2 ps SS in func and capture (`in_r_tready`, which sign-off reads at +36.2 ps), -31.8 ps in mbist (an s ingress tuple register to a merge flag), +73.8 ps across the boundary; hold met (+5.2 ps SS, +9.9 ps FF) | rel-1.1-5, `make flat-timing` |
| clock reports | no clock pin without parasitics, slew and skew as set | pass at both levels | rel-1.1-5 |

The top's logic is held in regions because most of the spine is passing-bus corridor and partition channel,
which carry wires only, and because the SRAM bays must hold their units beside their SRAMs (the plan's
section Top logic regions).

## Open items

- **Top setup**: -12.1 ps at SS in func, capture and mbist (116 endpoints, 0.48 ns). `out_tready` reaches
  the egress head register's 256 selects with about 255 ps of its 320 ps budget, since the pin's wire over
  the south-east partition takes about 90 ps of it. The ECO stage gives the head registers clocked no later
  than the mean their clock one buffer later; those clocked after it have no room left within the port skew
  bound. Attempts are listed in signoff/pending and in runs/setup-engine-01.rst to setup-engine-06.rst.
- **Top IR drop**: 2.06% on VDD at a partition's node and 2.10% on VSS at the ingress SRAM
  `u_ingress_s.u_buffer_high` (limit 1.6%). Sign-off reads each partition as one block fed at its M6 supply
  pins (runs/ir-engine-02.rst); solved flat with the partitions' own grids (`make ir-flat`) both levels pass
  3% at 1.25x, but that SRAM fails 1.6% on VSS at 1x with no block model involved: it sits under a VDD bump,
  50 um from its nearest VSS bumps, with no VSS M7 strap over it. Both levels' figures summed at 1.25x are
  3.23% / 3.27% against 3% (`make ir-figures`). Attempts: runs/ir-engine-02.rst to ir-engine-05.rst.
- **DRC at the top**: 'M4 vertical width' (27,992 markers, all inside the partitions' outlines) stands in
  signoff/pending as a fault of the command: sign-off draws the SRAMs' pins when it judges the partition, not
  inside the partition's GDS at the top (runs/drc-engine-01.rst). Sign-off 1.6d's drc check, run again alone
  on this build (run rel-1.1-5-drc), gave the same count. The deck runs on a fifth of the windows at
  each level, so faults of that kind may stand in windows not drawn.
- **Floorplan goal**: the first global route ends 148 tracks over (the goal is none) at the ingress bay and
  the centre, and the flow's router leaves 1 violation, which the ECO stage's router clears. Placed setup
  misses the -32 ps gate at both levels (the partition's result queue count loop at -111.9 ps). Attempts:
  runs/place-engine-09.rst to place-engine-11.rst, runs/route-engine-05.rst, runs/ir-engine-03.rst and
  runs/place-partition-05.rst.
- **Own checks that fail**: flat timing on setup (above), `make ir-figures` and the top cells step of
  `make ir-flat` (above), and `make bench-backlog`: after a long output stop with both ingress buffers full,
  a run of one stream in timestamp order makes the other stream's full buffer refuse its port once, 1.9996
  tuples a cycle from the release against 2.0 (test notes, section Ingress backlog runs).
- **Review weaknesses** (doc/design_review.rst, cases 25 to 46): repeated stragglers leave the first-result
  latency unbounded, the 24-cycle latency holds only at the reset value of `MERGE_WAIT`, and the first tuple
  after a `MERGE_WAIT` write meets its flags with no cycle to spare, with no run at that edge. A result that
  reaches the egress while its last buffered result is being read is written into the buffer and leaves one
  cycle late (case 39; no rate is lost). No run drives a strictly alternating `out_tready`, raises `scan_en`
  around the egress, or resets with exactly one result in the egress queue.
- **Mutants**: sign-off's survivor 107 (a partition's BIST queue read) is equivalent, since a partition's
  `bist_start` stays low for at least 4 cycles (test notes). Partition mutant 93 survives: it lets the March
  element counter step from 5 to 6 as the drain starts, with no output changed; a proof of `part_bist`
  against it passes, sign-off's own proof on the whole partition stops undecided. Hand mutants of the egress
  (two ready thresholds lowered by one, the lost reset of `result_ready`) pass every bench run: the first
  only delay the egress by a cycle near full, which the specification leaves free, and the second is
  equivalent (test notes).
- The backlog run's missing-result check and review cases 30 and 31 have not been seen to fail on a planted
  fault. The top has one fault run for its own eight SRAMs.
- **March check weak spots**: a result-queue RAM idles for 192 to 768 cycles between its parts of an
  element, so a lost or added element there reads as an abort at that RAM (the window RAMs and the partition
  bench's cycle count still catch it); a sequencer stall of 6 cycles or more reads as an abort, which the top
  bench, polling every 156 cycles, may miss; the partition bench's first access after an abort comes 8
  cycles after, 2 more than the check needs. A `bist_start` low for fewer than 4 cycles at the partition's
  pins is outside its interface, and the check may stop a simulation of it.
- The partition bench's BIST runs pass in Verilator, as sign-off runs them, and fail in the simulator on
  `March C- took 2566 cycles, not 2565`: the two simulators differ by one edge where the bench drives
  `bist_start`. A listed miss.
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
  builds the partition and its views first, and is synthesized from its frozen RTL: the RTL with
  eco/join_engine/after_freeze.patch taken back). build/ may be a link to a cache folder.
- `make eco`: the ECO stages on the flow's routed partition and top, into build/join_partition_eco/ (with the
  partition's views) and build/join_engine_eco/ (database, DEF, netlist, SPEF, SDC and the GDS with the
  partition's ECO merged). The top's stage first carries the RTL changes after the freeze;
  `make equiv-join_engine_eco` proves its netlist against the RTL as it stands.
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
