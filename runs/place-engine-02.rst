Top placement 02: fenced stages and repeater columns
====================================================

Same netlist as run 01, with the passing-bus stages fenced and the control registers of the AHB slave and
the TAP fenced to the east band. The first try failed detailed placement by 589 sites, because repair buffers
for the 360 um bus hops had nowhere to stand in the blocked corridor; two 5.4 um repeater columns in each
corridor half and wider west and east regions fixed that.

::

    PASS placement: check_placement clean
    FAIL flow_place_setup_slow_join_engine: -438.5 ps
    u_order_log.store_read[24]/D      -438.49
    pass_e_data[323] (output)         -352.12   u_pass_e.read_select[10] -> 9 buffers -> output mux

The order log and the merge and retire loops were still being reworked in the RTL, and the bus's output
multiplexer sat behind a chain of slew buffers. The datapath commits ``8cc57e4`` to ``1f041f0`` shorten the
loops; runs 03 and later use them.
