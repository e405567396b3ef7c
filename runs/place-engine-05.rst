Top placement 05: free area moved into the central region
==========================================================

Top RTL at ``def6e6e`` (the netlist of run 04), placed against the views of partition run 04, with the
logic regions rebalanced (commit ``5879ce8``).

Run 04 had about 9,340 um2 of cells for 8,770 um2 of rows in the central region, so placement spilled the
order log, the egress merge and the control logic into the four repeater columns, 80 to 250 um from the
centre. The other regions were far from full: the west column held its stage at 39%, the east band its
stage, the AHB slave and the TAP at 28%, and the middle fence its stage at about 46%. We moved that area into
the central region and kept the total, so utilization stays in its band:

==========================  ===========  ===========
region                      run 04       run 05
==========================  ===========  ===========
central, each side (um)     101.196      117.936
west column (um)            18.036       11.988
east band (um)              34.02        17.01
repeater columns (um)       5.4          3.78
middle fence, each side     16.0         12.0
==========================  ===========  ===========

Each edge fence also stops 1.62 um short of its pins. The port buffers belong to no fence, and in run 04 the
pass_e_data buffers had been placed in the nearest repeater column, about 80 um from their pins.

::

    PASS utilization: 63.3% of 18143 um2 (target 64% +- 2 at the floorplan)
    u_ingress_r.head_q[109] <- u_key_hash.hash_valid[0]   -215.97

==========  =======  =========  =========  ==============
run         WNS ps   TNS ps     failing    hold FF ps
==========  =======  =========  =========  ==============
04          -451.9   -186,321   2,186      -1.5
05          -216.0   -76,500    928        -3.4
==========  =======  =========  =========  ==============

Figures here and in the later top runs are for the clk group at the slow corner after placement, with ideal
clocks. The 508 pass_e_data misses are gone; the merge loop into the ingress heads and pass_w_ready (-199 ps,
the core reset from the centre) lead. A trial that only raised the placement density to 0.78 on the old
regions placed at -1,363.6 ps and was not kept.
