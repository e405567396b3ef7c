Top placement 04: landing figure
================================

Top RTL at ``a70b94f`` plus the control fixes, regions of the best earlier placement (centre 101.196 um each side
of the centre line, west 18.036 um, east 34.02 um), placed against the views of partition run 04.

::

    PASS utilization: 64.2% of 17888 um2
    PASS slvt_share: 13.0% of 64838 cells
    PASS scan_chains: 8 chains of 2,178 or 2,179 flops, one lockup latch
    FAIL flow_place_setup_slow_join_engine: -451.9 ps, TNS -186,737 ps, 2,216 endpoints
    FAIL flow_place_setup_fast_join_engine: -64.6 ps (pass_w_ready)
    u_order_log.store_count[6] -> u_order_log.head_position[5]   -451.91

Between netlists the retire and merge loops moved by 300 to 800 ps, because the central region runs at about 80%
of its rows and cells spill into the repeater columns. A trial that rebalanced the regions, blocked the columns
partially and fenced the port buffers placed at -1287.9 ps and was taken back. The placed netlist is proved equal
to the RTL. The top does not meet the -32 ps aim for placement; this is listed in signoff/pending.
