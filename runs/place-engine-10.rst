Top place 10: SRAM bays in the corridors
========================================

Trials of the floorplan of ``e5cb3cf`` on the RTL before the freeze (``96f41fc``), with the partition
views of route-partition-03, 8 threads. The five attempts of place-engine-09 kept the SRAMs in the
central region or moved only them. Here the SRAMs leave the central region together with the units that
they serve, into bays in the passing-bus corridors beyond the partitions' pin fields.

The first bay trial kept the flat synthesis, and overflowed by 219,284 tracks between the ingress bay and
the centre: only the units' registers carry their names in a flat netlist, so the fence held the
registers, and their logic spread between the bay and the centre. With the borders of ``ingress`` and
``egress`` kept through synthesis, every cell of theirs went into its bay and the overflow fell to 11
tracks. The pop loop between the ingress heads and the timestamp merge then ran twice across 130 um and
missed by 276 ps at placement, so the merge joined the ingress bay.

::

    bays, flat synthesis          Total  15327797  4264534  27.82%  28 / 14 / 219284
    bays, units kept              Total  15299482  2586147  16.90%   2 /  1 / 11
    bays, merge in the ingress bay Total 15296284  2520927  16.48%   3 /  3 / 22
    final trial (utilization 62%) Total  15327817  2630076  17.16%   3 /  0 / 32

Detailed routing of the first routed trial left 1,289 router violations, 1,009 of them on M4 at the SRAMs'
pins against their own M4 supply stripes, in the 6 um channels of facing pairs, and 86 V6 cut-spacing
faults at the result pins, one every four tracks at the die edge over a partition. Each SRAM now faces
the same way with a 7 um channel of its own (as in the partition's queue group), and the result pins
stand one every eight tracks. The router then left 287 violations after the routed repair.

Two more faults showed on the way. Repair on global-route parasitics inserted 54,123 buffers in 27,351
nets (RSZ-9976: wires over the partitions) and could not legalize them (DPL-0036), so it stays off. And the
detailed placer keeps cells of no fence out of every fence, so the passing bus's repeaters could not
stand in a bay, and the west hop missed by 817 to 956 ps after the tree, once when a repeater column
fell inside the bay. Buffers that repair drops inside a fence now join it before each detailed placement,
and a column that would fall in a bay moves beside it.

=========================  ===========  =============  ============  ===========
figure                     reference    bays (routed)  final trial   limit
=========================  ===========  =============  ============  ===========
global-route overflow      10,609       8              32            0
router violations          2,145        287            not routed    0
setup after the tree, SS   -611.0 ps    -188.0 ps      -210.7 ps     0
hold after the tree, FF    -71.3 ps     -72.7 ps       -54.6 ps      0
routed setup (router)      not run      -102.0 ps      not routed    0
floorplan utilization      63.7%        50.5%          62.0%         64 +- 2%
=========================  ===========  =============  ============  ===========

The reference is route-engine-02. "bays (routed)" is the trial with 81.0 x 65.44 um and 54.0 x 65.44 um
bays and a 116.64 um central region; the final trial shrank the central region to 95.04 um and the
ingress bay to 75.6 um, with the pin channels blocked, to bring the floorplan utilization into the band.
The worst path after the tree in the final trial runs from ``out_tready`` to the egress output clock gate's
enable: the gate's clock arrives about 200 ps ahead of the port's reference, and the port leaves half
the period. Not run on the trials: sign-off, and detailed routing of the final trial.
