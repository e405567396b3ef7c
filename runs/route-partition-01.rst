Partition route 01: first clock tree, routing and whole sign-off
================================================================

Flow at ``2c61ffb`` on the netlist of placement 04 (70,440 synthesized cells). The tree was built on M5 wire
estimates with the SRAMs' clock pins taken off and hung on the nearest register leaf net afterwards; timing
repair ran after the tree on constraints read again with the tree's latency. Sign-off run ``part-r1``.

::

    [INFO CTS-0901]  Latency 339.0 - 379.5 ps, skew 40.5 ps, largest slew at a register 32.1 ps
    final | ... | -55.694 | -320.8 | 23 | g_lane\[7\].u_lane.fit_q$_DFF_P_/D
    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 17343 buffers
    [INFO GRT-0012] Found 0 antenna violations.          (detailed route: empty DRC report)

Sign-off misses:

::

    fail setup/func/SS: -0.021816 ns, g_lane[7].u_lane.u_ram_r.u_macro/rd_out[77] to g_lane[7].u_lane.fit_q$_DFF_P_/D; 3 of 48707 endpoints
    fail slew/func/TT: 140.95 ps (at most 60), g_lane[7].u_lane.row_window_field[3]$_DFF_P_/CLK; 34 of 22929 pins over
    fail drop/VDD: 0.91841 % (at most 0.8), 5.79 mV at u_res_queue.g_ram[1].u_ram.u_macro
    fail drop/VSS: 0.88032 % (at most 0.8), 5.55 mV at u_res_queue.g_ram[2].u_ram.u_macro

Everything else passed; the remaining failures were pending rows with nothing left under them.

Causes. The SRAM clock pins of lane 7 hung on a leaf net whose driver stood 40 to 52 um away, so the SRAMs were
clocked about 80 ps after their registers (463 ps against 380 at SS) and the same wire slowed the leaf's own
registers (the 34 clock pins over the slew limit). The drop is worst at the result-queue SRAMs, whose M4 supplies
reach the grid only through the vias under the 0.12 um M5 straps.

Fixes for the next run: a clock buffer of its own beside each SRAM clock pin, fed from the net above the nearest
register leaf; timing repair on the routed layout with extracted parasitics; M5 and M6 straps at 0.216 and
0.416 um. Hold repair after the tree gets a larger buffer budget.
