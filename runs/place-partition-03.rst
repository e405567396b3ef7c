Partition placement 03: six match-buffer entries
================================================

RTL with six match-buffer row entries (``ddebad3``) and the SRAM wrapper's expected bit copied per quarter
word (``ce0f92c``); synthesis now with LVT and SLVT logic cells. 67,438 synthesized cells and 21,806
registers, on the 360.126 x 150.66 um outline of runs 01 and 02.

::

    FAIL utilization: 66.6% of 54257 um2 (target 63% +- 2 at the floorplan)
    PASS slvt_share: 5.8% of 83890 cells
    PASS scan_chains: 16 chains, lengths 1362 to 1363, worst 0.06% from the mean
    FAIL flow_place_setup_slow_join_partition: -77.0 ps
    u_match_buffer.count_valid -> u_match_select.select_lane[0]      -76.97
    u_match_select.select_entry[0] -> u_match_select.result_data[252]   -74.14

Six entries fixed the partition bench's sustained run (0.4900 to 0.5000 tuples a cycle) and the engine's
workload kept 2.000, but the choice of the next result now spans six entries of eight lanes, and the extra
2,100 flops took the floorplan to 66.6%. The outline grows to 368.226 x 154.71 um, which brings utilization
back to 63% and keeps the engine 2:1 (748.44 x 374.22 um); the selection is pipelined in the RTL.
