Partition placement 02: per-lane registers and grouped lookups
==============================================================

Seven rounds of RTL changes on the paths of run 01, each judged at placement (commits ``eeb9049``,
``4a623e6``, ``cbae17d``, ``5d9375b``). Same outline and flow settings. Ports, latencies and throughput did
not change; the partition bench gave the same log before and after, and a lock-step comparison of the old and
new partition (48,000 cycles on six seeds, scratch only) showed no difference at the ports.

=====  =====================================================  =======  ========  =======
round  change                                                 WNS ps   TNS ps    failing
=====  =====================================================  =======  ========  =======
base   run 01                                                 -122.8   -3,438    185
1-3    per-lane BIST and insert registers, grouped valid       -165.3   -191      3
       lookup, parallel lane search in match select
4      valid bit applied in the match buffer                  -77.3    -1,658    38
5      pointer lookup by bucket group                         -26.0    -515      38
6-7    valid bit registered beside the fit, insert lane       -34.0    -52       3
       decoded per group
=====  =====================================================  =======  ========  =======

Rounds 1 to 3 fixed their targets but pulled the lanes' match flops to the SRAM side, so the match-select loop
crossed the partition twice; round 3 left lane 7's compare dragged 150 um towards the window control, because
synthesis merged the valid-row select into the compare. Keeping the valid bit out of the compare cone (rounds
4 to 7) ended both.

Remaining at round 7:

::

    -34.0  g_lane[0].u_lane.u_ram_s.bist_err   one expected-bit flop drives 128 comparators
    -14.8  u_win_ctrl.insert_en[5]/SE           scan enable tree, input delay 0 in the flow constraints
     -2.9  u_inq.read_select[3][6]

Hold at the fast corner was -9.1 ps (ideal clocks, before hold repair). The expected bit is now copied for
each quarter of the word (``ce0f92c``), and the flow constraints bound scan_en by the 5 ns shift period.
Synthesis grew from 58,911 to 63,794 cells.
