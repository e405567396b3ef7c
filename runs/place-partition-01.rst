Partition placement 01: first placement at full size
====================================================

RTL at commit ``edd444b`` (LANES = 8, four match-buffer row entries), 58,911 synthesized cells, outline
360.126 x 150.66 um. Placement with ideal clocks, slow corner (SS, 0.63 V, 100 C), 5% derates and 20 ps
setup uncertainty.

The floorplan held: utilization 63.6% of the core at the floorplan, 75,855 placed cells with taps and repair
buffers, SLVT 11.3%, sixteen chains of 1,145 or 1,146 flops. Timing did not:

::

    FAIL flow_place_setup_slow_join_partition: -122.8 ps
    PASS flow_place_setup_fast_join_partition: 82.6 ps
    Startpoint: u_bist.start_q    Endpoint: g_lane[0].u_lane.u_ram_s.u_macro   -122.82 slack (VIOLATED)
    Startpoint: u_win_ctrl.current_bucket[2]   Endpoint: g_lane[4].u_lane.slot_valid_q[0]   -73.47

Of 185 failing endpoints, 93 were SRAM write-data pins of the lanes farthest from the pins. One BIST-enable
flop selected the write-data multiplexer of all sixteen window SRAMs, and one register broadcast the insert
data to all of them, so the last wire to lane 0 alone took 221 ps at a 500 ps slew. The rest were the bucket
decode into the valid tables and the SRAM-to-compare stage.

Fix: the BIST controls and the insert data are registered in each lane, the valid and pointer lookups are
split into eight bucket groups with their own select copies, and the valid bit is kept out of the compare
cone. Run 02 has the figures.
