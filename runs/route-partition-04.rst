Partition route 04: chains restitched by clock-tree leaf
=======================================================

Flow at ``9ea58ce`` (RTL frozen at ``840dec6``), whole sign-off run ``part-r5``. The partition's RTL
changed only in its assertions, which synthesis does not see, and its flow gained the second stitch of
the scan chains in clock-tree leaf order after the tree is built.

::

    scan restitch: 22929 flops in 16 chains, 21271 steps within a leaf, 1642 between leaves, 0 lockup latches
    [INFO RSZ-0032] Inserted 5777 hold buffers.
    PASS  slack        72 of 72 items passed
    PASS  ir           2 of 2 items passed
    FAIL  record       17 of 19 items passed
            fail cell_area_um2: 14678, recorded as 16650 (within 333)
            fail wire_length_um: 8.9313e+05, recorded as 9.3103e+05 (within 1.86e+04)

Every check passed except ``record``, which compares the run's main figures with runs/signoff.csv. Cell
area fell by 12% and wire length by 4% with the 15,000 hold buffers that the partition no longer needs, so
the recorded figures were renewed (run ``part-r5-rec``, placement and routing only). A second whole run,
``part-r6``, on the same layout then gave SIGNOFF PASS, with record passing 19 of 19.

==============================  ================  ================
figure                          part-r4           part-r5
==============================  ================  ================
setup, func, SS                 +6.7 ps           +18.5 ps
hold, func, FF                  +6.8 ps           +9.3 ps
hold, shift, SS and FF          +21.5 / +6.8 ps   +17.0 / +9.3 ps
hold buffers in the layout      30,880            7,112
placed cells                    121,042           87,270
cell area                       16,650 um2        14,678 um2
routed wire                     931,026 um        893,126 um
register clock skew             55.5 ps           51.6 ps
port skew                       not recorded      14.0 ps
static IR drop                  0.62%             0.62%
power (workload, SS)            214.9 mW          214.4 mW
router DRC, sign-off DRC        0, pass           0, pass
==============================  ================  ================

Also run on this layout: scan flush through all 16 chains (1,433 and 1,434 flops), equivalence of the
routed netlist, the routed floorplan check (63.0%, SLVT 11.1%), and the clock report. The whole run took
36 minutes.
