Top placement 06: control and datapath loops in the RTL
=======================================================

Floorplan of run 05, with the RTL steps ``a78d694`` to ``2f37ab0`` synthesized one after another.

* The passing bus's west stage takes its own copy of the core reset, a second output stage of the reset
  synchronizer fenced at the west edge (pass_w_ready -199.4 ps to met).
* The event counters are a low byte and a high part fed by a registered carry; the snapshot keeps the carry
  and adds it on the path to the fabric (counters -137.2 ps to met).
* The order log's read pointer became one-hot, writes reach the heads through the store only, and the used
  count and log_ready are prepared for every retire and write count and registered.
* The merge sends its pops one-hot, each ingress prepares its next heads per pop, and the late count is
  summed after its register.

==============================  =======  =========  =========  ==========
run                             WNS ps   TNS ps     failing    hold FF ps
==============================  =======  =========  =========  ==========
05 (RTL of run 04)              -216.0   -76,500    928        -3.4
west reset copy                 -408.8   -93,685    1,495      -3.6
one-hot log pointer, counters   -372.1   -123,640   1,363      -3.1
log writes through the store    -303.9   -76,526    1,301      -1.6
log counts, one-hot pops        -298.5   -66,395    910        -2.8
==============================  =======  =========  =========  ==========

::

    u_order_log.store_read_onehot[34] <- u_order_log.head_fill[1]   -298.52
    u_ts_merge.lane1_tuple_q           <- u_ingress_r.head_q          -169.6
    u_ingress_r.head_q                 <- u_ts_merge.s_watermark      -163.8

Each step removed the path that it was aimed at, but from one netlist to the next the worst paths moved by
100 to 200 ps with no change in their logic. The order log, the egress merge's waiting queue and the
dispatch and ingress stores landed in the repeater columns in turn, and whichever did set the worst path.
The west stage's fence pattern missed the reset copy in these runs, because the database keeps the
brackets of a register's index escaped; run 07 fixes the pattern. The bench passed after every step (17 of
17, 2.000 tuples a cycle, first result 22 cycles).
