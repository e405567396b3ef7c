Partition placement 04: six entries on the 368 x 155 um outline
================================================================

RTL at ``7c8d847`` (far lanes' row hits kept off the select, grant and result paths), 70,440 synthesized cells,
22,929 registers, outline 368.226 x 154.71 um.

::

    PASS utilization: 64.2% of 56968 um2
    PASS slvt_share: 6.0% of 86052 cells
    PASS scan_chains: 16 chains of 1,433 or 1,434 flops, worst 0.07% from the mean
    FAIL flow_place_setup_slow_join_partition: -10.5 ps   (listed in signoff/pending)
    PASS flow_place_setup_fast_join_partition: 138.6 ps
    FAIL flow_place_hold_fast_join_partition: -0.6 ps     (ideal clocks, before hold repair)

Worst path: u_match_buffer.match_q -> entry decision -> the lanes' row multiplexers. The placed netlist is proved
equal to the RTL with scan held off. Not run: clock tree, routing, sign-off.
