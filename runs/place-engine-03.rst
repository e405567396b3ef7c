Top placement 03: datapath loops shortened, bus logic still loose
=================================================================

Top RTL at ``1f041f0`` with the control fixes up to ``5690e6d`` and the fixed-cell reset bypass
(``106bc05``), SLVT allowed in synthesis (43,683 cells, 17,476 registers), placed against the views of
partition run 03.

::

    FAIL utilization: 60.1% of 19050 um2 (target 64% +- 2 at the floorplan)
    PASS slvt_share: 14.5% of 65808 cells
    PASS scan_chains: 8 chains of 2,177 or 2,178 flops, one lockup latch
    FAIL flow_place_setup_slow_join_engine: -284.8 ps
    u_pass_e.ready_q -> u_pass_e.ready_q                 -284.79
    u_pass_e.read_select[8] -> pass_e_data[283]          -280.33
    u_order_log.head_fill[0] -> u_cfg_sync.seed_q[14]    -237.63

The reset paths of runs 01 and 02 are gone. Failing endpoints by unit: pass_e_data 255, ingress 474,
order log 160, cfg_sync 106, ts_merge 103. The east stage's registers sat in their fence, but its logic
did not: only registers carry a unit's name in a flat netlist, and the output multiplexers and the ready
logic were placed up to 200 um away (the output buffer above drives 35 fF). Synthesis now keeps the borders
of pass_stage, ahb_regs and jtag_tap and names their cells by instance, so the fences hold all of their
logic; the central region shrinks to 101 um each side of the centre line for 64%. The order log's idle term
into the configuration apply and the ingress and merge loops go to the RTL.
