# Stream-join engine (join_engine, join_partition)

A key-partitioned windowed stream join for ASAP7 at 1.5625 GHz: two 128-bit AXI4-Stream tuple inputs merged in
timestamp order, hashed to four hardened `join_partition` copies (LANES = 8, 16 window SRAMs and 4 result-queue
SRAMs each), results merged back in sequence order onto one 256-bit output, a 512-bit passing bus, AHB-Lite
configuration, and a TAP with INTSCAN and RUNBIST. The specification is doc/plan.rst and doc/interface.rst; the
design review is doc/design_review.rst.

![routed top](runs/images/join_engine-routed.png)

**Release 1.0 and its ECO are not signed off.** Release 1.0 is commit `cac992e` (run `rel-1.0`,
runs/release-1.0.rst): SIGNOFF PASS for `join_partition`, SIGNOFF FAIL for `join_engine`. Later changes to the
top are an ECO on release 1.0's routed database (`eco/join_engine/eco.tcl`, `make eco`, runs/eco-engine-01.rst),
judged by `signoff/join_engine_eco.toml` with a `[frozen]` table against release 1.0's top. `make signoff` now
signs off the partition and the ECO's top. The ECO closes the top's routing, LVS shorts, slew, port buffers,
port skew and the capture-mode reset paths. Setup in func (-75.8 ps) and the static IR drop (4.26%) stay open,
with two DRC classes: one that sign-off judges wrongly at the top ('tool:' row), and 46 M4 spacing markers in
the partitions' layout. RTL is frozen at `840dec6` and unchanged.

The figures below come from these runs (runs/eco-engine-01.rst):

- `eco-1`: one `make signoff` from a clean checkout of `2e0ef43`. It rebuilt release 1.0's top database bit for
  bit and gave SIGNOFF PASS for the partition. Two make faults that it found were fixed (`0c5bb12`, the
  frozen check's start file; `910dadc` and `c0e86b7`, the GDS stream's macro placement), and the ECO was changed
  twice (`2eae220`, `4c76743`).
- `eco-3`: the checks that read the final ECO's database and netlist (`4c76743`): frozen, equivalence, RTL,
  parasitics, electrical, routing, slack.
- `eco-4`: the checks that read its GDS or its clock tree, on the GDS of `c0e86b7`: LVS, DRC, clocks.
- Project checks at `4c76743` in the clean clone. Checks on the RTL, the bench and power (bench, coverage,
  mutants, gate-level bench, power, IR, crossings) come from `eco-1`; the later ECO changes touched only clock
  leaves and the netlist's cell list.

One full `.ci/run` in a clean clone at `4c76743`, with an empty HOME, passed all 25 steps in 2,781 s (46 minutes,
against an aim of 30; sign-off runs shared the machine). The later commits change the GDS stream, which no
CI step reads, and the records.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput | 2.0 tuples a cycle | 2.000 | eco-1, bench (RTL) |
| first result latency | 24 cycles | 24 (worst case, with the straggler corner) | eco-1, bench (RTL) |
| RUNBIST | < 50,000 cycles | 10,423 (bench, RTL); passes on the final netlists, result 001 | eco-1, `make netlist-bist` at `4c76743` |
| partition sign-off | SIGNOFF PASS | **PASS**: setup +18.5 ps, hold +9.3 ps, IR 0.62%, 0 DRC, 214.4 mW | eco-1 (as rel-1.0) |
| top sign-off (ECO) | SIGNOFF PASS | **FAIL**: setup -75.8 ps in func, capture and mbist at SS (283 endpoints, 6.75 ns), IR 4.26% / 3.91% (1.6%), DRC classes 'M4 vertical width' (sign-off's fault, 'tool:') and M4 spacing (46); routing (0 violations), LVS, electrical, port skew (31.2 ps FF, 28.8 ps SS), clock slew (29.6 ps), hold (+8.5 ps), crossings, equivalence, frozen, bench, coverage, mutants, gate-level bench, power (961.1 mW) pass | eco-1, eco-3, eco-4 |
| top global route | no overflow | 25 tracks over in the flow, without accepting congestion (the ECO reroutes incrementally) | rel-1.0 layout |
| top setup at SS, placed | >= -32 ps | not measured again (about -94 ps in the earlier bay floorplan) | runs/place-engine-10.rst |
| static IR drop, 1.25x workload | 3% per rail | partition 0.77% / 0.76% (share 1.0%); top read flat 5.32% / 4.89% | eco-1, `make ir-figures` |
| utilization at floorplan | 63% partition, 64% top regions | 63.0%, 62.6% | routed floorplan check at `4c76743` |
| SLVT share | <= 28% | 11.1% partition, 11.5% top | routed floorplan check at `4c76743` |
| scan chains within 5% of mean | 16 and 8 chains | 0.07%, 0.03%; flush passes through all 72 chains | `make scan-flush` at `4c76743` |
| four-state reset check | no unknown control output | passes all 8 cases on the top netlist | `make netlist-xcheck` at `4c76743` |
| flat timing | met | setup -90.1 ps SS in func and capture, -96.3 ps in mbist (+95.1 ps across the boundary), hold +3.4 ps, shift met | `make flat-timing` at `4c76743` |

## Open items

- **Top setup.** 75.8 ps at SS in u_order_log's head-position logic, 68.5 ps from out_tready to the egress
  output register's clock gate, up to 54.0 ps on the ingress pop loop (283 endpoints, 6.75 ns in all; func,
  and the same paths in capture and mbist). The paths are logic depth and the clock tree's skew between the
  registers; a repair on the ECO's database gained nothing, and useful skew has no room (the capture
  registers' own outputs miss too). Attempts: a bound on the tree's skew (no effect), clock gates copied by
  the tree builder (none copied), the fences taken off before the tree (-210.0 to -75.7 ps, kept), a load
  enable and eight gates for the output register (both reverted), routed repair on the ECO (no move kept).
  The next step is in the RTL, which is frozen.
- **Top IR drop**: 4.26% / 3.91% at a partition's node (limit 1.6%), from 10.26% before the M8 and M9 mesh
  was made as dense as the layers' rules allow. The partitions draw 214 mW each on 58,020 um2 (3.7 W/mm2),
  and their feed through M9 and M8 from bumps 50 um apart sets the drop. The top is read flat, so its figure
  includes the partitions' own 0.62%; the plan's split of the 3% (1.0% and 2.0% at 1.25x) would allow 2.4% at
  1x for the whole. Both bars are missed. Attempts: feed points on the straps' centre lines, 8 um straps
  (refused by the grid generator, 2 um maximum), straps 2 um wide every 6 um with 16 um bump pads (kept).
- **DRC at the top** (runs/drc-engine-01.rst): 'M5 may not bend' is gone; the flow's GDS merge had put the
  partition's wider via into the top's via cell of the same name. 'M4 vertical width' (29,071 markers) stands
  in signoff/pending as a fault of the command: sign-off draws the SRAMs' pins when it judges the partition,
  not inside the partition's GDS at the top, where the partition's via landings then stand alone. M4 spacing
  (46 markers) is a real fault of the partitions' layout: M4 line ends 34 nm from another net's via, in
  windows that the partition's sampled deck run did not draw; it needs the partition's next layout. The
  deck runs on a fifth of the windows at each level, so more of that kind may stand unseen.
- The project's views check (`scripts/check_views.py gds`) counts the partitions in the top's GDS but not
  their places: it passed the GDS in which the stream had put three partitions out of place.
- **Own checks**: the top's clock report fails because the tree builder left one leaf buffer
  (clkbuf_leaf_106_clk) driving nothing, so its net has no parasitics; flat timing and the IR figures fail as
  above.
- **Floorplan goal**: global route keeps 25 tracks of overflow; repair on global-route parasitics stays off
  (it inserted 54,123 buffers that could not be legalized); placed setup at SS is not measured again.
- Mutants 11 and 22 of the top survive (93.3%, as in release 1.0): 11 only rewrites a value already held,
  inside partition 0's longer BIST run; 22 inverts bit 29 of the seed that the configuration synchronizer
  carries into the core (rtl/cfg_sync.sv, the launch load), and no case of the bench yet tells that bit
  apart. Neither has a better test yet.
- The bench's fault patch tests/faults/west_reset_early.patch (the west reset copy one cycle early) was run
  once by hand on a copy of the tree: every run of the bench failed ("pass_w_ready not low in reset"). No
  make target runs it.
- The specification's BIST cycle count is now the derived 10,279 cycles; the bench measures 10,423 from the
  TAP with a polling resolution of about 156 cycles.

## Tools

`signoff` (the project's sign-off command) is required. Synthesis, place and route, simulation and equivalence
tools, their versions and the step each runs are in tools/README.rst. `make model` needs the apt package rumur.

## Build and test

- `make build/LEVEL/final.def`: a level from RTL to its routed layout, netlist, parasitics and GDS (the top
  builds the partition and its views first). build/ may be a link to a cache folder.
- `make eco`: the ECO on release 1.0's routed top, into build/join_engine_eco/ (database, DEF, netlist, SPEF,
  SDC and the GDS with the partitions merged).
- `make signoff`: a whole sign-off run of the partition and of the ECO's top, one at a time, then the project's
  own checks on the final netlists (scan flush, four-state reset check, RUNBIST on gates, flat timing, clock reports, routed floorplan
  checks, and both levels' static IR drop at 1x and 1.25x the workload's power, `make ir-figures`). It runs
  every step and fails at the end if any failed.
- `make ci` (what `.ci/run` calls): function sign-off with coverage and mutants, the four-state reset check and
  its planted fault, both levels through detailed routing, the floorplan, flow and routed-result checks with
  their fault runs, the early sign-off, the ECO on the routed top, equivalence of the partition's routed netlist
  and of the ECO's, scan flush and RUNBIST on gates.
- `make views`: the hand-off views of the partition and of the ECO's top into build/LEVEL/handoff/ (GDS with the partitions
  merged, abstract LEF, Liberty at SS and FF each from a session of its own, netlist, SPEF per corner, the
  SDC of each mode, and the scan-chain order); `make views-fault` shows its checks failing on planted faults.
- `make model`, `make xcheck`, `make pictures`.
