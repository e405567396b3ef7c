Top route 02: the 97.2 um spine routes, but does not close
==========================================================

Flow at ``1601848``: spine 97.2 um, partitions 389.286 x 149.04 um with the views of route-partition-03,
global route accepting its overflow, no repair on global-route parasitics, final extraction kept despite
connection faults. The same layout went to the whole sign-off run ``top-r1``.

::

    [INFO CTS-0901]  Latency 189.1 - 575.8 ps, skew 386.8 ps        (partition clock pins early, by design)
    [INFO RSZ-0032] Inserted 3476 hold buffers.
    Total         15335164       2617086           17.07%            10 / 10 / 10609
    [INFO GRT-9011] Tightest area (365.9, 233.7) (368.2, 236.0) um: 137% of what detailed routing can fill
    [WARNING DRT-9910] 2145 violations are left after 1 rounds; this layout does not close.
    [WARNING RCX-0943] The route is far from closing, so nothing is repaired on it.

The router's DRC report holds 2,676 entries: 700 end-of-line keep-out, 547 end-of-line spacing, 543 metal
spacing, 463 shorts, 194 corner spacing, 161 cut spacing and the rest. They lie in two places: the column
x = 375 to 395 um over the full spine, where the north and south channels meet the middle bus stage and the
order log, and beside the ingress SRAM group below the north-west partition's pins.

==============================  ===============  ================
figure                          route 01         route 02
==============================  ===============  ================
spine                           64.8 um          97.2 um
global-route overflow           117,802 tracks   10,609 tracks
die above capacity              5.1%             1.2%
router DRC report entries       not routed       2,676
placed setup at SS              -61.4 ps         -590.1 ps
==============================  ===============  ================

The clock tree puts the partitions' clock pins at 176 to 203 ps and the top's registers at 477 to 572 ps (SS),
so that the partitions' own 300 to 390 ps of insertion lands their registers with the top's. The top's
register skew is 94.8 ps at SS (clock report).

Also tried, not kept: the SRAM groups 8 um from the region's ends (2,325 violations), a middle fence of
21.6 um (1,998), and a detailed-route time limit of 1,500 s (2,401). The placement of the reshaped spine has
not had its own round: one key_hash inverter sits in a repeater column 105 um from its registers (-590.1 ps),
and dispatch to partition 2 and the middle stage miss by up to -246.6 ps.

Whole sign-off run ``top-r1`` (``--record``, figures in runs/signoff.csv): SIGNOFF FAIL. Passed: lock, size,
design, bench, coverage, mutants, goals, and (with their pending rows since removed) equivalence, RTL,
structure, placement, macros, grid, antenna, power, corners, parasitics, SDC, constraints, exceptions and
levels. Open in signoff/pending:

::

    fail setup/func/SS: -0.35677 ns, u_key_hash.g_lane[1].tuple1_q[94] to u_key_hash.g_lane[1].tuple2_q[94]; 1432 of 36803 endpoints miss
    fail hold/func/FF: -0.064013 ns, u_dispatch.g_queue[0].g_entry[0].message_q[126] to u_part_ctrl_0.band_q[11]/SI; 5080 of 36720 endpoints miss
    fail slew/func/SS: 688 pins over; worst u_rst_ctrl.u_reset_mux_west.u_mux/A1 2.727 ns (at most 0.32)
    fail reset/rst_n: stage 1 of 2 (u_rst_ctrl.u_rst_sync.meta) must feed one flip-flop of its own clock and nothing else
    fail port_skew/func/SS/clk: 0.03688 ns (at most 0.032); 5 of 2600 port registers over
    fail shorts: 174 shorts: VDD to VSS to _14332_ to _14358_ ...
    error drop/VDD: power.sources: ['M9', 25.0, 18.0] lies on no wire of VDD
    fail synth/test=workload: part_inq.sv:148: Assertion failed in ...u_u_partition_2.u_inq.a_select_one_hot
