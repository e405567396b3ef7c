Partition route 03: the 389.286 x 149.04 um outline, signed off
===============================================================

Flow at ``1da5bba`` (outline reshaped for the taller spine), same netlist as routes 01 and 02. Whole sign-off
run ``part-r4`` with ``--record``; its figures are in runs/signoff.csv.

::

    [INFO CTS-0901]  Latency 347.7 - 386.6 ps, skew 38.9 ps, largest slew at a register 32.0 ps
    [INFO RSZ-0032] Inserted 22104 hold buffers.
    [INFO RCX-0911] Round 1 kept: setup slack 5.376, total 0.000, hold slack 7.773, pins at or over limits 0.
    Design area 40294 um^2 69% utilization.
    SIGNOFF PASS join_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==========================  ==============  ==============
figure                      route 02        route 03
==========================  ==============  ==============
outline                     368.226 x       389.286 x
                            154.71 um       149.04 um
setup at SS (sign-off)      +12.5 ps        +6.7 ps
hold (sign-off)             +8.9 ps         +6.8 ps
IR drop VDD / VSS           0.63% / 0.59%   0.62% / 0.61%
power                       214.5 mW        214.9 mW
wire length                 864 mm          931 mm
==========================  ==============  ==============

The lower, wider outline lengthens the logic band's east-west wiring (wire +8%), which costs about 6 ps of
setup. The project's own checks on the routed database and netlist also pass: utilization 63.0% of
58,019 um2, SLVT 7.8% of 121,042 cells, 16 chains of 1,433 or 1,434 flops traced, scan flush through every
chain, and register clock skew of 55.5 ps at SS and 39.0 ps at FF (insertion 317 to 373 ps at SS). The
antenna check is not applicable, since the kit has no antenna rules. Not judged here: hold inside the
partition in flat timing with the top, which needs the routed top.
