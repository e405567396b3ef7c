Top placement 01: first placement and the reset bypass
======================================================

Top RTL from the working tree at 07:31 (before the datapath's timing commits), against views of partition
run 01. Outline 732.24 x 366.12 um, the SRAM groups beside the channels, hard blockages over both channels
and the spine's wire-only parts, no fences.

::

    FAIL flow_place_setup_slow_join_engine: -1194.3 ps
    FAIL flow_place_setup_fast_join_engine: -701.9 ps
    rst_n (input port) -> pass_w_ready            -825.62 (path delay group)
    u_pass_e.g_entry[0].data_q[137] -> pass_e_data[137]    -1194.27

Two causes. The flow constraints left test_mode free, so the rst_n pin reached every reset input through the
core reset's scan bypass under its one-period bound; and the bus's east stage and the control logic had been
placed in the central region, 360 um from their pins, because nothing held them at the east edge. The bus
output above drove a 42 fF net at a 532 ps slew.

Fixes: the flow constraints hold test_mode low as the functional modes do, the bypass is built from fixed
cells so that synthesis adds no path around the select (the crossing check had failed on it too), and the
bus stages, the AHB slave and the TAP are fenced to the west edge, the centre line and the east edge.
