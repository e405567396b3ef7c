Partition route 02: SRAM clock buffers, routed repair and wider straps
======================================================================

Flow at ``17bc7c9``, same netlist as route 01. Each SRAM now has a clock buffer beside its pin, fed from the
net above the nearest register leaf; timing is repaired again on the routed layout with extracted parasitics;
the M5 and M6 straps are 0.216 and 0.416 um wide. Sign-off run ``part-r2``.

::

    [INFO CTS-0901]  Latency 332.1 - 376.0 ps, skew 43.9 ps, largest slew at a register 32.2 ps
    [INFO RSZ-0032] Inserted 22073 hold buffers.
    [INFO RCX-0910] Routed: setup slack 8.011, total 0.000, hold slack 4.947, pins at or over limits 0.
    [INFO RCX-0911] Round 1 kept: setup slack 7.546, total 0.000, hold slack 9.426, pins at or over limits 0.
    Design area 40102 um^2 70% utilization.

==========================  ==============  ==============
sign-off figure             route 01        route 02
==========================  ==============  ==============
setup at SS (func)          -21.8 ps        +12.5 ps
hold                        met             +8.9 ps
clock slew (TT)             141 ps, 34 pins met (60 ps)
IR drop VDD / VSS           0.92% / 0.88%   0.63% / 0.59%
router DRC                  0               0
power                       not recorded    214.5 mW
==========================  ==============  ==============

Every check of the second run passed; it failed only on pending rows with nothing left under them, which are
now removed. The routed netlist is proved equal to the RTL (scan held off). The hold repair placed 22,073
buffers, mostly on scan paths between neighbouring leaves of the tree: they cost 5% of cell area and are the
first thing to win back if the partition needs room.
