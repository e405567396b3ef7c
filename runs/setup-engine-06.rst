Top setup 06: the egress head register and the handshake pins
==============================================================

Release 1.1's second build missed setup at SS by 33.9 ps (run rel-1.1-2). Its worst paths ran from
``out_tready`` into the 16 copies of the egress head select, and the same copies steered ``out_tdata``
through an AND-OR of the three prefetch registers, so the input path, the copies' clock-to-output and the
output path shared one period less the setup time (runs/setup-engine-05.rst). Sign-off read this part of
the output path from the head select's clock pin:

::

    rel-1.1-2  head_select[38] CLK 520.5  QN 565.6  rebuffer 588.4  OA222 630.9  buffer 652.1  INV 698.6
               buffer 722.6  buffer 795.3  out_tdata[194] 818.8 (required 814.1, slack -4.8 ps)

Fix
---

- RTL (section Top units of the plan): the first prefetch register is a head register that drives
  ``out_tdata`` with no logic after it. The other two form a queue with one-hot head and tail pointers,
  and the queue's tail entry is written on every push, so no clock gate waits for ``out_tready``.
  ``out_tready`` selects the head register's next value between two prepared from registers. Latency
  (24 cycles) and the workload rate (2.000) are unchanged in the top bench.
- Pins: ``out_tready`` stood at the east end of the result row (x = 609 um), 85 um east of the egress
  control registers, and climbed over the south-east partition from there. It and ``out_tvalid`` now stand
  in the middle of the row, under those registers.

Each step was built through the flow and the ECO stage on the release build's partition and judged with
``signoff run signoff/join_engine_eco.toml --only parasitics,slack``:

::

    r13   fail setup/func/SS: -0.046453 ns, u_ingress_r.input_tuple[51]$_DFF_P_/QN to u_ts_merge.r0_late$_DFF_P_/D;
          311 of 39231 endpoints miss, by 5.904 ns in all
    r13b  fail setup/func/SS: -0.01321 ns, out_tready to u_egress.head_data[127]$_DFFE_PP_/D;
          170 of 39231 endpoints miss, by 0.7646 ns in all

================================  ============  ============  ============
figure (sign-off, SS and FF)      rel-1.1-2     r13           r13b
================================  ============  ============  ============
setup WNS, func                   -33.9 ps      -46.5 ps      -13.2 ps
endpoints that miss, func         93            311           170
TNS, func                         -1.419 ns     -5.904 ns     -0.765 ns
out_tdata output setup            -4.8 ps       +15.5 ps      met
hold WNS, every mode              +4.9 ps       +2.7 ps       +0.4 ps
first global route overflow       56            n/a           148
================================  ============  ============  ============

In r13 the output paths passed with 15 ps to spare, but the head register's 256 inputs from ``out_tready``
missed by up to 32 ps, and the placement had moved the merge's flag registers to an earlier clock branch,
so the r ingress's tuple paths into them, whose launch the ECO stage delays for port skew, missed by 46 ps.
With the handshake pins in the middle of the row (r13b) the merge's paths pass, and only ``out_tready``
into the head register misses:

::

    r13b  out_tready 886.9  port buffer 923.6  OR2x6 974.3 (fanout 7)  buffer 1005.5  buffer 1034.9
          AO32 1064.2  head_data[127]/D 1064.3 (required 1051.1: clock 450.6 early, setup 19.6)

The OR merges ``out_tready`` with the empty head's load, and the tree to 256 selects takes three levels.
The capture clock counts early at SS (450.6 ps) while the port budget counts from the mean register's late
arrival (514.0 ps), so this input has about 255 ps, not 320, of which the pin's wire over the partition
takes 90.

ECO stage
---------

``signoff run signoff/join_engine_eco.toml --only clocks`` on r13b failed port skew: 34.8 ps against
32 ps at ``u_ingress_r.input_tuple[55]`` (0.5169 ns against a mean of 0.4821 ns, 109 of 2,600 port
registers over). The ECO stage had delayed the r ingress's tuple registers by one buffer, since they ran
35 ps early in release 1.1's first build; in this placement they were on time without it. The ECO stage
now measures each group against the mean clock arrival of all registers and delays it only where it runs
more than 25 ps early (r13c: the west stage's control registers at -45.2 ps are delayed, the tuple
registers at +6.4 ps are not).

A head register whose input from ``out_tready`` misses, whose clock arrives no later than the mean and
whose outputs have 30 ps to spare now takes its clock from one buffer after its leaf (r13d: 41 registers
on 7 leaves). The rest of the misses are head registers clocked after the mean, where the port skew bound
leaves no room.

================================  ============  ============
figure (sign-off, SS and FF)      r13c          r13d
================================  ============  ============
setup WNS, func                   -12.4 ps      -12.1 ps
endpoints that miss, func         156           116
TNS, func                         -0.628 ns     -0.480 ns
rst_n to pass_w_ready, capture    -6.2 ps       -0.2 ps
hold WNS, every mode              +9.9 ps       +0.6 ps
================================  ============  ============

``rst_n`` to ``pass_w_ready`` in capture mode (a 384 ps bound over about 590 um, through the ECO stage's
three repeaters) moves by a few ps with every route.

Not checked here: the clocks check on r13c and r13d (the release run makes it), and the first global route
of r13b, which ended 148 tracks over at the ingress bay (274.7, 173.3 um), where the first placement moved;
the router ended clean.
