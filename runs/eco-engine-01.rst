Top ECO 01: release 1.0's top, repaired on its routed database
==============================================================

Release 1.0 (commit ``cac992e``, run rel-1.0) left the top with router violations at the port pins, an
unbuffered test_mode wire, two bare tuple inputs, capture-mode reset paths over their bound, and port skew
over 32 ps. These are repaired by an ECO on the routed database, ``eco/join_engine/eco.tcl``, which
``make eco`` runs on the flow's top in one router session (about 50 s on 8 threads) before the GDS is
streamed. The RTL, the flow's scripts and the partition stay as released. The trials below ran on release
1.0's own database (``/work/release``'s build); their slack and electrical figures are sign-off runs with
``--only slack,electrical`` on each trial's layout.

Causes and fixes
----------------

- **Port pins.** Every north or south pin whose track ran within 0.35 um of the next M7 supply strap (12 of
  520) broke the router: it cannot stay beside the 0.544 um strap on M7 for the partition's length, so it
  dropped to M6 onto the partition's edge strap (17 shorts, 4 cut spacing, the 7 LVS shorts). No pin at
  0.35 um or more failed. The ECO moves each such pin three tracks (0.192 um) west and its west neighbour
  two, so the order along the edge stays (18 pins moved).
- **test_mode.** The flow holds test_mode constant by case analysis, so repair never buffered its 777 um
  wire from the TAP to the west reset select (2.759 ns). Seven repeaters stand in the spine's repeater
  columns. The legalizer takes buffers into those columns whatever place is asked, so every repeater of the
  ECO is asked for there.
- **Bare inputs.** in_r_tdata[51] and [52] met their registers through hold cells only. Each input that
  reaches a cell other than a buffer gets a buffer at the spine's edge.
- **Capture-mode reset.** Under test_mode rst_n reaches pass_w_ready and the ingress registers through the
  reset selects within one core period. The flow never timed these paths. To the ingress, the core reset ran
  from the centre to the configuration handshake gate in the east stage (``u_cfg_sync._1528_``, found by
  query) and back west: a copy of that gate in the centre now drives the ingress side (-98.5 ps to met).
  To pass_w_ready, the west chain was replaced by three strong repeaters fed from the reset input's buffer,
  and the select, the gate and the port buffer were sized up (-142.0 ps to met).
- **Partition scan outputs.** A partition's scan output drives its own inner wire (about 32 fF at its pin),
  so each scan output with a load more than 5 um away gets a buffer at the partition's edge (slew 0.411 ns
  to under 0.32 ns).
- **out_tdata[132].** Its path ran from the register at x = 491 um west to its port buffer at 431 um and
  back east through five repeaters to the pin at 525 um (-6.5 ps). The repeaters went and the port buffer
  moved over the pin.
- **Port skew.** The west stage's port registers and the r ingress's tuple registers were clocked about 37
  ps ahead of the port registers' mean at SS. One buffer after each of their branch points delays them, and
  out_tvalid, 33 ps late at FF, takes its clock one buffer earlier. Hold repair then adds cells where the
  delayed registers' inputs need them.

Trials
------

=========  =================================================  ======  ===========  ============  ==========  =========
trial      change (cumulative)                                router  setup func   output setup  slew pins   hold
                                                                      SS (ps)      capture (ps)  over, SS    (ps)
=========  =================================================  ======  ===========  ============  ==========  =========
rel-1.0    release 1.0                                        28      -75.7        -142.0        16          +1.5
r2         pins, test_mode, inputs, reset paths, port clocks  0       -75.8        -55.0         8           +8.0
r3         scan output buffers (loads over 40 um), stronger   0       -75.7        -15.7         4           +8.8
           west chain
r4         scan output buffers (loads over 5 um)              0       -75.7        -14.6         0           +8.1
r6         out_tdata[132] detour removed                      0       -75.8        -7.0          0           +8.3
r7         west chain fed from the reset input buffer         0       -75.7        met           0           +7.6
r9         every object found by query (same cells as r7)     0       as r7        as r7         as r7       as r7
=========  =================================================  ======  ===========  ============  ==========  =========

The func setup miss is the order log's head position and the ingress pop loop, as in release 1.0. A
repair on the ECO's database gained nothing there (-90.2 ps in the router's own timing before and after,
no move kept): the paths are logic depth and the registers' clock skew, and the logic is frozen.

Two changes followed the first whole run: out_tvalid's clock pin, moved one buffer earlier, stood at
106.7 ps of slew on the long branch net (limit 60 ps), and the port skew at FF was still 34.1 ps at
prefetch_fill's leaf. Taking both late leaf buffers one level higher in the tree fixed the skew but made
them 30 ps earlier at SS, and flat timing then found out_tready to prefetch_fill at -98.0 ps. That was
taken back: the two leaf buffers are now BUFx16f, about 4 ps earlier at FF and 8 ps at SS.

Sign-off runs
-------------

``eco-1`` is one ``make signoff`` from a clean checkout of ``2e0ef43``, started again at its partition's
sign-off after that run was killed for memory by a partial run started beside it (the flows were not
redone). The flow rebuilt release 1.0's top DEF bit for bit, and the ECO gave the same DEF as on release
1.0's own database. The partition signed off again. The top's run found two faults of the build, fixed
since: the frozen check's start DEF was not made (``0c5bb12``), and the GDS stream placed the three mirrored
or rotated partitions without their size (``910dadc``, and ``c0e86b7`` for a relative LEF path that hid it
again), so its LVS and DRC read a wrong GDS::

    ERROR frozen       error run: frozen.start: there is no file build/join_engine/final.def
    FAIL  lvs          fail gds/cells: 6 cells differ between the GDS and the database: u_partition_1
                       (join_partition) is not at its place in the GDS, ...
    FAIL  clocks       fail slew/func/TT: 106.73 ps (at most 60), u_egress.out_tvalid$_SDFF_PP0_/CLK
                       fail port_skew/func/FF/clk: 0.034131 ns (at most 0.032), u_egress.prefetch_fill[1]...
    FAIL  ir           fail drop/VDD: 4.2571 % (at most 1.6), 26.8 mV at u_partition_2 (194.643, 109.156)
    PASS  routing      6 of 6 items passed
    PASS  electrical   25 of 25 items passed

``eco-3`` ran the checks that read the final ECO's database and netlist (``4c76743``): frozen (ports,
logic, pin order and outline unchanged), equivalence and RTL, parasitics, electrical and routing pass; slack
fails at -75.8 ps (283 endpoints, 6.748 ns in func). It was stopped when its LVS showed the stream's second
fault. ``eco-4`` ran LVS, DRC and the clocks on the GDS streamed again at ``c0e86b7``::

    PASS  lvs          7 of 7 items passed
    FAIL  drc          fail rule/M4.S.2: 46 of 'Min. horizontal spacing between M4 : 40nm' ...
                       fail rule/M4.W.3: 29071 of 'M4 vertical width may not be an even integer multiple ...'
    PASS  clocks       44 of 44 items passed
                       port_skew/func/FF/clk 0.031226 ns (at most 0.032), u_egress.out_tvalid$_SDFF_PP0_/CLK
                       port_skew/func/SS/clk 0.028796 ns (at most 0.032), u_pass_e.entry_valid[1]$_SDFF_PP0_/CLK

The two DRC classes are traced in runs/drc-engine-01.rst.

=======  =========================================  ==========  =========  =========  ======  ========  =======
run      checks                                     setup (ps)  hold (ps)  port skew  router  LVS       DRC
=======  =========================================  ==========  =========  =========  ======  ========  =======
rel-1.0  whole run, release 1.0                     -142.0      +1.5       36.7 SS    28      7 shorts  2 classes
eco-1    whole run, first ECO                       -75.7       +7.9       34.1 FF    0       (a)       (a)
eco-3    database and netlist checks, final ECO     -75.8       +8.5 (b)   n/a        0       n/a       n/a
eco-4    LVS, DRC and clocks, final ECO             n/a         n/a        31.2 FF    n/a     clean     2 classes
=======  =========================================  ==========  =========  =========  ======  ========  =======

(a) read a GDS with three partitions out of place.
(b) the first path of each mode's hold report at FF; the run stopped before its figures line.

Not checked again on the final ECO: bench, coverage, mutants, gate-level bench, power, IR and crossings,
which come from eco-1; the later changes touched clock leaves and the netlist's list of cells only.

Dangling leaf buffer
--------------------

The top's clock report failed on ``clkbuf_leaf_106_clk``, a leaf buffer of the tree that drives nothing, so
its net has no parasitics. Three trials ran the ECO on release 1.0's database with 8 threads:

=============================================================  ======================================
trial                                                          result
=============================================================  ======================================
buffer and its output net removed before routing               42 router violations at the port pins
                                                               (the same ECO without it: none)
removed after routing, the routed stub of its input left       router clean; sign-off's routing check:
                                                               M1 minimum area at the old input pin
removed after routing, input net routed again alone, plain     router clean in 4 rounds; sign-off's
fill cells in its place                                        routing and frozen checks pass (kept)
=============================================================  ======================================

Runs final-1 and final-2 confirm the kept form: the top's clock report passes, and routing, LVS and DRC show
nothing new.
