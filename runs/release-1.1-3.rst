Release 1.1, third build
========================

The third build of release 1.1 changes the top's RTL once more after its freeze, for sign-off's worst setup
paths of the second build: the egress drives ``out_tdata`` straight from a head register, and the other two
prefetch registers form a queue (the RTL is frozen again at ``aba969b``, the plan's sections Top units and RTL
freeze; the design review's cases 36 to 46). ``out_tready`` and ``out_tvalid`` stand in the middle of the
result row, under the egress control registers. The top's ECO stage delays a port register group's clock only
where that group runs early, and gives the head registers whose ``out_tready`` input misses their clock one
buffer later where the port skew bound allows (runs/setup-engine-06.rst). The bumps land on 30 um pads in
place of 20 um (runs/ir-engine-05.rst). The partition's RTL, flow and ECO, the top's floorplan and its grid
are those of the second build (runs/release-1.1-2.rst).

Run rel-1.1-3
-------------

One ``make signoff`` in a clean clone of ``edb7f0e``, build folder empty, with no other run beside it for its
first 40 minutes, took 4,656 s (77.6 minutes). The flow's first global route of the top ended 148 tracks over
(56 in run rel-1.1-2), and the router ended clean at both levels.

::

    SIGNOFF PASS join_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL join_engine_eco (not signed off): 27 passed; failed: record; open: ir, drc, slack; not applicable: antenna, rebuilt, faults
            fail setup_slack_ns: -0.012143, recorded as -0.033875 (within 0.0128)
            fail wire_length_um: 1.4442e+06, recorded as 1.489e+06 (within 2.98e+04)
            fail setup/func/SS: -0.012143 ns (at least 0), out_tready to u_egress.head_data[127]$_DFFE_PP_/D;
                 116 of 39231 endpoints miss, by 0.4797 ns in all
            fail output_setup/capture/SS: -0.000212 ns (at least 0), rst_n to pass_w_ready
            fail drop/VDD: 2.0587 % (at most 1.6), 13 mV at u_partition_2 (194.643, 109.156)
            fail drop/VSS: 2.1 % (at most 1.6), 13.2 mV at u_ingress_s.u_buffer_high.u_macro (277.36, 228.24)

The partition passed again. The top's record failures are the two figures that this build moves: setup 21.7 ps
better and 3.0% less wire. They were renewed after this run by a recording run with ``--only`` on the same
build (below); the top's whole run was not repeated.

Figures
-------

=============================  ===========================  ===========================  ===================
figure                         second build (rel-1.1-2)     third build (rel-1.1-3)      limit
=============================  ===========================  ===========================  ===================
top setup, SS, func            -33.9 ps, 93 endpoints,      -12.1 ps, 116 endpoints,     0
                               1.42 ns                      0.48 ns
top output setup, SS           -4.8 ps, 1 out_tdata bit     met; capture rst_n to        0
                                                            pass_w_ready -0.2 ps
top hold, FF                   +4.9 ps                      +0.6 ps                      0
top static IR, 1x              2.36% / 2.32%                2.06% / 2.10%                1.6%
top's own SRAMs, 1x            1.76% / 2.32%                1.39% / 2.10%                1.6%
top's own cells, 1x            1.49% / 1.72%                0.92% / 1.49%                1.6%
top power                      651.4 mW                     652.6 mW                     n/a
top port skew, SS              31.1 ps                      24.7 ps                      32 ps
top clock skew / slew          n/a                          56.5 ps / 32.5 ps            as set
top routing, LVS, electrical   pass                         pass
top DRC 'M4 vertical width'    28,421 ('tool:')             27,992 ('tool:')             0
partition setup / hold         +18.5 / +9.3 ps              +18.5 / +9.3 ps              0
partition IR, 1x               0.53% / 0.51%                0.53% / 0.52%                0.8%
flat timing, SS, func          -76.2 ps (out_tdata)         -31.2 ps (in_r_tready)       0
flat timing, SS, mbist         -98.9 ps (out_tdata)         -31.8 ps (merge flag)        0
flat timing, FF, hold          +5.7 ps                      -1.5 ps (a scan path)        0
both levels' IR summed, 1.25x  3.60% / 3.54%                3.23% / 3.27%                3%
both levels' IR flat, 1.25x    2.73% / 3.21%                2.33% / 2.87%                3%
top global route, first        56 tracks                    148 tracks                   0
=============================  ===========================  ===========================  ===================

Every setup miss of the top at SS is now ``out_tready`` into the head register (116 of its 256 inputs).
``out_tdata`` leaves its registers with time to spare, and the merge's flags and the passing bus no longer
miss. ``rst_n`` to ``pass_w_ready`` in capture mode misses its 384 ps bound by 0.2 ps through the ECO stage's
repeaters. Sign-off's IR figure on VDD is a partition node of its block model; the top's own instances pass
on VDD and its spine cells on VSS, and one ingress SRAM fails on VSS.

Project checks
--------------

Scan flush at both levels, the four-state reset check, RUNBIST on the final netlists (result 001), both clock
reports and both routed floorplan checks passed. Flat timing failed on setup (-31.2 ps, the top's own
extraction estimate at ``in_r_tready``, which sign-off passes) and on hold at FF (-1.5 ps on a scan path of
the top, which sign-off reads at +0.6 ps). ``ir-figures`` failed on the sum of sign-off's figures (3.23% /
3.27%). ``ir-flat`` solved both levels flat within 3% on both rails for the first time (2.33% / 2.87%) and
failed on its top cells step (the ingress SRAM at 2.10%). ``bench-backlog`` failed on its whole-measure rate
(1.9996), as listed.

SDC audit
---------

The top's sdc, clocks, constrained and exceptions checks ended 2,303 to 2,308 s into the top's run, with the
four modes' audits side by side.

Records, views and CI
---------------------

The top's two moved figures were renewed by one recording run on this build, ``--only routing,slack
--record`` (setup, hold and wire length; about 12 minutes):

::

    join_engine_eco,setup_slack_ns,-0.012143       join_engine_eco,wire_length_um,1.44419e+06
    join_engine_eco,hold_slack_ns,0.000593

``make views`` on this build wrote every hand-off view of both levels, each corner's Liberty in a session of its
own, and its pin, chain-order and GDS checks passed. ``make pictures`` drew the layouts in runs/images/; the
top's global-route overflow lies in two columns of the central region beside the partitions' channel
(x = 365 to 390 um and 420 to 435 um), 1 to 14 tracks a tile.

One ``.ci/run`` in a clean clone of ``9e38f5b`` (this build's code with the bench's later checks and the
pending list of this run) with an empty HOME, after this run and beside the end of the recording run and the hand-off views: 25
of 25 steps passed in 1,920 s. Its flow check read the top's placed setup at -330.0 ps (SS) and -202.4 ps
(FF), and sign-off's mutants of the top left one survivor, 107, which is equivalent (test notes).

Not checked
-----------

* The top's whole sign-off run was not repeated after the records were renewed, so its verdict in this
  record stays FAIL.
* The clocks check was not run on the trial builds r13c and r13d; this run made it (44 of 44 items).
* The bench changes that came after this build (the boundaries run's late pair and the egress run's probes
  behind a stopped output) ran in the simulator and in the CI run below, not in this sign-off run.
