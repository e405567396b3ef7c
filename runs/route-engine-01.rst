Top route 01: global route of the 64.8 um spine fails
=====================================================

Flow at ``17bc7c9`` to ``385dfd6`` (the top's placement rounds 05 to 08), partition views from the routed
partition (route 02). Clock tree, timing repair after the tree, then global route, which stopped with
GRT-0116 in every trial.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2             1422777        387209           27.22%             6 /  0 / 30689
    M4             1345388        613711           45.62%             5 /  0 / 38746
    M6              827836        529385           63.95%             7 /  0 / 45979
    M7             4482933        496958           11.09%             0 /  4 / 762
    Total         11103685       2636368           23.74%            18 / 13 / 117802
    [ERROR GRT-0116] Global routing finished with congestion.

=======================================  ===================  ==========================
trial                                    overflow (tracks)    worst gcell
=======================================  ===================  ==========================
central region +-101 um, density 0.68    194,767              1,189%
central region +-200 um                  210,732              1,053%
central region +-200 um, density 0.45    187,631              1,055%
placement round 08 (+-119.6 um, fences)  117,802              402%
=======================================  ===================  ==========================

The overflow sits on the horizontal layers over the central spine, x = 300 to 520 um, and barely moves with
the central region's width or density, while M3, M5 and M7 stay near 20% used. Of the 3,000 nets most often
found in overflowing gcells, 140 touch a partition pin; the rest are the central logic's own nets (4.3 pins
each on average). The track count of the specification had covered only the wires that cross the centre
line, and the central logic's own east-west wiring in a region 65 um tall does not fit beside them.

The spine was raised to 97.2 um (50% more horizontal tracks) and the partitions reshaped to 389.286 x
149.04 um, which keeps the outline at 2:1 and the partitions at 63%. Not kept: trials of a lower layer
adjustment, which left the overflow unchanged.
