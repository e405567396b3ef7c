Release 1.1, fifth build
========================

The fifth build of release 1.1 carries the top's one RTL change after its freeze, the egress's result event
register that follows the handshake in reset as well (``71e39d3``), into the third build's routed top as a
scripted ECO, in place of the fourth build's new placement, tree and routing. The top's layout is synthesized
from its RTL as frozen at ``aba969b``: ``eco/join_engine/after_freeze.patch`` holds the changes after the
freeze, the build takes it back from the RTL before synthesis, and the ECO stage's section RTL changes after
the freeze carries each change on the routed database (the plan's sections RTL freeze and ECO stages). The
partition, the top's floorplan, grid, flow settings and the rest of the ECO stage are those of the fourth
build (runs/release-1.1-4.rst). The join_partition interface now gives ``bist_start`` a low time of at
least 4 cycles before it rises again, which the SRAM models' March check needs at the partition's own pins.

The third build's layout again
------------------------------

The frozen RTL is byte for byte the RTL of ``edb7f0e``, since the patch is that commit's difference to this
build's RTL. Its synthesis gave one netlist (one hash) from the build folder's copy and from a checkout with
the patch taken back in place, and the flow, which is deterministic, gave the third build's routed top
again: the first global route ended 148 tracks over, the router left 1 violation, and its routed
repair read

::

    [INFO RCX-0911] Round 1 kept: setup slack -15.005, total -1186.506, hold slack 10.299, pins at or over limits 0.

as in run rel-1.1-3. Placed setup read -330.0 ps at SS and -202.4 ps at FF, as in the CI run at
``9e38f5b``.

ECO trials
----------

The result event register's D input comes from a three-input AND of ``out_tvalid``, ``out_tready`` and the
datapath reset register's output (through its inverter and a buffer). Sign-off's frozen, parasitics and slack
checks on each trial (SS, func):

======  =====================================================  ========  ========  =========  ================
trial   change of gates                                        WNS ps    TNS ns    endpoints  frozen logic
======  =====================================================  ========  ========  =========  ================
r15a    an AND2 in the AND3's place, register renamed          n/a       n/a       n/a        3 changes
r15b    the same, register keeps its name                      -13.0     -0.583    126        1 change
r15c    the AND3's reset input tied high by a new tie cell     -12.1     -0.478    116        1 change
======  =====================================================  ========  ========  =========  ================

r15a renamed the register to the name that synthesis of the present RTL gives it; sign-off's frozen check
read that as a new register, and its scan neighbour and the counter that it feeds as changed. Replacing the
gate routed its ``out_tready`` input again, a branch that the egress queue's selects share, and r15b came out
0.9 ps worse than the third build. r15c leaves the gate, its other inputs and their wires as routed; only the
reset net, which loses one of its 15 pins, and the tie cell's net are routed again. Its first form gave the
tie cell and its net one name, which stopped sign-off's netlist reader; the net now has a name of its own.
The ECO's netlist is proved equal to the RTL as it stands (``make equiv-join_engine_eco``: EQUIVALENT); the
flow's netlist, without the ECO, did not prove against the same RTL (INCONCLUSIVE, exit 2), and proves equal
to the frozen RTL (section On this build after the run).

The rest of the stage did on this layout what it did in the third build: the west stage's control registers
(-45.2 ps from the mean) got their clock one buffer later, the r ingress's tuple registers (+6.4 ps) did not,
41 head registers on 7 leaves took their clock one buffer later (chosen on the routed parasitics before the
edits; as many as in run r13d), 7 result output detours were removed, and one leaf buffer that drives
nothing was taken out. Its test_mode repeaters and port hold chain trim found nothing to do, and its router
ended clean at its first call each time, so the further calls were not made.

Run rel-1.1-5
-------------

One ``make signoff`` in /work/main at ``fa20d91``, with no other run beside it, took 5,058 s (84.3 minutes). Its
build folder held this build's flow results and ECO, made from the same committed inputs before the run (the
flows were not made again; the content stamps were unchanged).

::

    SIGNOFF PASS join_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN join_engine_eco (not signed off): 28 passed; open: ir, drc, slack; not applicable: antenna, rebuilt, faults
            fail setup/func/SS: -0.012128 ns (at least 0), out_tready to u_egress.head_data[127]$_DFFE_PP_/D;
                 116 of 39231 endpoints miss, by 0.4782 ns in all
            fail drop/VDD: 2.0587 % (at most 1.6), 13 mV at u_partition_2 (194.643, 109.156)
            fail drop/VSS: 2.1 % (at most 1.6), 13.2 mV at u_ingress_s.u_buffer_high.u_macro (277.36, 228.24)
            fail rule/M4.W.3: 27992 of 'M4 vertical width may not be an even integer multiple of its minimum width'
            port_skew/func/SS/clk 0.024706 ns (at most 0.032), u_egress.head_data[231]$_DFFE_PP_/CLK at 0.5066,
                 mean 0.4819; 0 of 2600 port registers over
            frozen: note: logic: frozen.except allows 1 changes

The partition signs off again. The top's verdict is OPEN: every failure is on the pending list (setup, IR and
the 'tool:' DRC row). Its clocks check passes (port skew 24.7 ps at SS, 22.3 ps at TT, 21.5 ps at FF), and
its record check passes against the third build's figures (setup, hold and wire length) with no recording
run. Equivalence with synthesis of the RTL as it stands, the RTL check, the frozen check with its one except,
LVS, routing, electrical, the gate-level bench and mutants (survivor 107, equivalent) pass.

Figures
-------

=============================  ===========================  ===========================  ===================
figure                         third build (rel-1.1-3)      fifth build (rel-1.1-5)      limit
=============================  ===========================  ===========================  ===================
top setup, SS, func            -12.1 ps, 116 endpoints,     -12.1 ps, 116 endpoints,     0
                               0.480 ns                     0.478 ns
top output setup, SS           met; capture rst_n to        met in every mode            0
                               pass_w_ready -0.2 ps
top hold                       +0.6 ps                      +9.9 ps (FF)                 0
top port skew, SS / TT / FF    24.7 ps at SS                24.7 / 22.3 / 21.5 ps        32 ps
top clock skew / slew          56.5 ps / 32.5 ps            56.5 ps / 32.5 ps            as set
top static IR, 1x              2.06% / 2.10%                2.06% / 2.10%                1.6%
top's own cells, 1x            0.92% / 1.49%                0.92% / 1.49%                1.6%
top power                      652.6 mW                     652.6 mW                     n/a
top routing, LVS, electrical   pass                         pass
top DRC 'M4 vertical width'    27,992 ('tool:')             27,992 ('tool:')             0
top SLVT share                 18.8%                        18.8%                        28%
top wire length                1.444 m                      1.444 m                      n/a
partition setup / hold         +18.5 / +9.3 ps              +18.5 / +9.3 ps              0
flat timing, SS, func          -31.2 ps (in_r_tready)       -31.2 ps (in_r_tready)       0
flat timing, SS, mbist         -31.8 ps (merge flag)        -31.8 ps (merge flag)        0
flat timing, hold              -1.5 ps (a scan path)        +5.2 ps SS, +9.9 ps FF       0
both levels' IR summed, 1.25x  3.23% / 3.27%                3.23% / 3.27%                3%
both levels' IR flat, 1.25x    2.33% / 2.87%                2.33% / 2.87%                3%
top global route, first        148 tracks                   148 tracks                   0
top routed setup, router       -15.0 ps                     -15.0 ps                     n/a
=============================  ===========================  ===========================  ===================

Hold is +9.9 ps at FF (a scan path from ``u_ingress_s.backlog_count[5]`` to ``backlog_count[4]``) against
+0.6 ps in the third build. The cause was not traced: the stage now chooses the head registers to delay
before its edits, and as many (41 on 7 leaves) were chosen as in the third build, but the two sets were not
compared. The fourth build's figures are in runs/release-1.1-4.rst.

Views and pictures
------------------

``make views`` on this build wrote every hand-off view of both levels, each corner's Liberty in a session of its
own, and its pin, chain-order and GDS checks passed. ``make pictures`` drew the layouts in runs/images/.

Project checks
--------------

Scan flush at both levels, the four-state reset check (8 of 8 cases), RUNBIST on the final netlists (result
001), both clock reports and both routed floorplan checks passed. Flat timing failed on setup: -31.2 ps from
``u_ingress_r.open_q`` to ``in_r_tready`` in func and capture (sign-off reads that output at +36.2 ps) and
-31.8 ps in mbist from ``u_ingress_s.input_tuple[37]`` to ``u_ts_merge.s1_late``; its hold passes (+5.2 ps at
SS, +9.9 ps at FF). ``ir-figures`` failed on the sum of sign-off's figures (3.23% / 3.27%), ``ir-flat``
passed its flat solve (2.33% / 2.87%) and failed its top cells step (the ingress SRAM at 2.10% on VSS), and
``bench-backlog`` failed on its whole-measure rate (1.9996), each as listed.

CI
--

One ``.ci/run`` in a clean clone of ``2e09400`` with an empty HOME, after this run and with no other run beside
it: 27 of 27 steps passed in 2,694 s. It synthesized the top's layout from the frozen RTL and its routed-result
check read the top's routed setup at -15.005 ps against the listed -15.01 ps; its flow checks read the
placed setup at the pending list's figures, the planted faults of both checks failed as they must, and the
ECO's netlist proved equal to the RTL as it stands.

On this build after the run
---------------------------

Both on the run's build folder, with no file of the build changed but the one named below.

* ``make equiv-join_engine`` (the flow's netlist against the frozen RTL): EQUIVALENT (exit 0) in 20 s. Its
  first call in this folder compared the netlist with the RTL as it stands instead, since the folder's
  synthesis file list was the one written when the frozen RTL was synthesized in a patched checkout, whose
  paths name the checkout's own RTL; that call ended INCONCLUSIVE (exit 2) after 10 minutes, as in the ECO
  trials above, and not with a counterexample, although the two differ at the result event register. The list
  was then replaced by the frozen copy's (the synthesis stamp, a hash of the files' content, matched), and
  the second call passed. A clean build writes that list from the frozen copy.
* Sign-off's drc check alone on the ECO's top (run rel-1.1-5-drc, sign-off 1.6d, ``--only drc``, 37 minutes):
  'M4 vertical width' is unchanged at 27,992 markers on the same 640 of 3,200 windows; the other three items
  pass. The 'tool:' row stays.

Not checked
-----------

* Why hold rose from +0.6 to +9.9 ps (above).
