Top placement 08: ingress body stores fenced, narrower middle fence
===================================================================

RTL at ``94370b1``, constraints ``58317a8``, floorplan ``d7a2a92``. Synthesis: 45,144 cells, 17,565
registers.

The two ingress body stores (six tuples each behind the heads) were the next register arrays to land in the
west repeater columns. Their registers now stand in a fence under the ingress SRAMs. The middle fence, 24 um
wide when the SRAM groups stood in it, held its stage, the order log and the waiting queue at 39%; at 14 um
it holds them at 66% and gives the hub of the loops about 650 um2 of rows. The flow constraints now bound
scan_in by the shift period, as the functional sign-off mode does, instead of timing the wire to the
partitions' chain inputs at 640 ps.

::

    PASS utilization: 64.8% of 17933 um2 (target 64% +- 2 at the floorplan)
    PASS slvt_share: 14.4% of 64767 cells
    PASS scan_chains: 8 chains, lengths 2188 2188 2188 2189 2188 2188 2188 2189
    u_ingress_r.input_tuple[95] <- in_r_tdata[95]              -61.45
    u_ts_merge.lane1_tuple_q[120] <- u_ingress_r.head_q[33]    -43.68

=====================================  =======  =========  =========  ==========
run                                    WNS ps   TNS ps     failing    hold FF ps
=====================================  =======  =========  =========  ==========
07                                     -203.8   -20,853    491        0.0
body stores fenced, scan_in bounded    -410.1   -14,276    523        0.0
and the middle fence at 14 um          -61.4    -6,019     330        0.0
=====================================  =======  =========  =========  ==========

The middle row's worst path was one dispatch queue placed in a west repeater column, 300 um from its
partition. A trial that fenced each dispatch queue beside the middle fence placed at -780.0 ps and was not
kept. The last row was placed twice, from a fresh synthesis of the committed tree, with the same figures.

What is left, by unit: the ingress input registers (211 endpoints, to -61.5 ps), where the tuple pins sit
on the die's north edge over the partitions and the port buffers stand in the spine behind a chain of
repair buffers; the merge loop into both ingress heads and the merge lanes (to -43.7 ps); one dispatch queue
(-38.4 ps); the order log's counts (-34.7 ps); the egress merge's forwarding (-30.1 ps). The fast corner has
no setup or hold miss with ideal clocks. No clock tree or routing was run, so congestion in the narrower
middle and the fenced stores is not checked yet.
