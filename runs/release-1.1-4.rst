Release 1.1, fourth build
=========================

The fourth build of release 1.1 carries one change of the top's RTL: the egress's result event register now
follows the handshake at ``out`` in reset as well, so that ``CNT_RESULTS`` counts the result taken at the
first edge of the datapath reset that RUNBIST starts (``71e39d3``). The SRAM models' March check, the benches,
the routed-result and flow checks and the documents changed too, but none of them reaches the layout. The
partition's RTL, flow and ECO, and the top's floorplan, grid and flow settings are those of the third build
(runs/release-1.1-3.rst).

New top layout
--------------

The flow is deterministic: two builds from the same inputs gave the same figures to the last digit. The new
netlist differs from the third build's in the event register and its reset gate, and placement and the clock
tree came out differently from there:

::

    [INFO RCX-0911] Round 3 kept: setup slack -64.083, total -9957.417, hold slack 5.557, pins at or over limits 1.

against -15.0 ps in run rel-1.1-3. Both ends of the result port miss. The egress head registers stand 160 to
200 um above the result pins, across the south partitions, and the tree clocks them from 10 ps before to
51 ps after the mean register clock arrival (sign-off's sinks). Those clocked early miss their input from
``out_tready``; those clocked late leave their output paths little room. Beyond the port, 145 endpoints in the
ingress, the merge and the dispatch miss by up to 38 ps, none of which missed in the third build.

The first global route ended 98 tracks over (148 in run rel-1.1-3), and the router left 3 violations, a short
and a cut spacing between ``in_r_tdata[103]`` and ``in_r_tdata[110]`` at the north pin row, and one M6
spacing at ``u_partition_3``'s edge.

One trial bounded the tree's deliberate skew (``clock_tree_synthesis -may_skew 25``, since port registers must
stand within 32 ps of the mean): the tree and the routed figures were the same as without it, so the setting
was not kept.

ECO stage
---------

The ECO stage's router met the same short at the north pins. The two tuple inputs, 0.256 um apart on M7, both
turned west on the topmost M6 track under their pins; the router's further calls on the same wires, and new
wires for the two nets alone, left it, and extraction then refused the layout (RCX-0577). Where a call ends
with violations, the named nets and every net with a port pin within 10 um now lose their wires, M6 is closed
in the pin row's strip within 5 um of a violation at the die's edge, and the router runs again. The stage's
router now ends clean after its second call.

The head registers whose clock the stage delays were chosen after the result output detours had been
unrouted, when their output slack read up to 117 ps below sign-off's, and on the router's extraction, which
reads these 200 um result wires about 48 ps slower than sign-off's (``out_tdata[38]``: -58.2 against
-10.0 ps). They are now chosen on the routed parasitics before any edit, with that gap allowed for. A trial
that read the constraints again in the stage, so that the port budgets count from the routed tree's mean,
moved the reference by 4.7 ps and changed nothing; it was not kept.

Sign-off's parasitics and slack checks on each step (SS, func):

======  ==========================================  =========  =========  =========  =========
trial   ECO stage                                   WNS ps     TNS ns     endpoints  hold ps
======  ==========================================  =========  =========  =========  =========
r14a    nets beside the pins routed again (a)       -51.4      -3.274     263        +1.6
r14b    constraints read again (not kept)           -50.1      -3.162     265        +1.6
r14c    head registers chosen before the edits      -51.7      -3.354     267        +1.5
r14d    and with the output gap allowed for         -38.1      -3.108     264        +1.5
======  ==========================================  =========  =========  =========  =========

(a) the second routing call of r14a, after the stage's buffer removal, ended clean by chance; the same
script left the short in the next build of the stage, and r14b to r14d close M6 in the pin strip.

In r14d the worst path is ``out_tready`` to ``u_egress.queue_tail[1]``; four ``out_tdata`` bits miss by up to
9.5 ps.

Run rel-1.1-4
-------------

One ``make signoff`` in a clone of ``ce1792e`` took 4,655 s (77.6 minutes). Its build folder held this
build's flow results, made from the same inputs before, so the flows were not made again; the top's ECO
stage ran again on the same inputs, since its script's date had changed.

::

    SIGNOFF PASS join_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL join_engine_eco (not signed off): 26 passed; failed: clocks, record; open: ir, drc, slack; not applicable: antenna, rebuilt, faults
            fail setup/func/SS: -0.038062 ns (at least 0), out_tready to u_egress.queue_tail[1]$_SDFFE_PP0P_/D;
                 264 of 39231 endpoints miss, by 3.108 ns in all
            fail output_setup/func/SS: -0.009521 ns (at least 0), u_egress.head_data[38]$_DFFE_PP_/QN to out_tdata[38];
                 4 of 880 endpoints miss, by 0.02349 ns in all
            fail port_skew/func/SS/clk: 0.051078 ns (at most 0.032), u_egress.head_data[11]$_DFFE_PP_/CLK at 0.5311,
                 mean 0.48; 93 of 2600 port registers over
            fail drop/VDD: 2.0586 % (at most 1.6), 13 mV at u_partition_2 (194.643, 109.156)
            fail drop/VSS: 2.0973 % (at most 1.6), 13.2 mV at u_ingress_s.u_buffer_high.u_macro (277.36, 228.24)
            fail rule/M4.W.3: 27836 of 'M4 vertical width may not be an even integer multiple of its minimum width'
            fail setup_slack_ns: -0.038062, recorded as -0.012143 (within 0.0128)
            fail wire_length_um: 1.4783e+06, recorded as 1.4442e+06 (within 2.89e+04)

The partition signs off again, with its new bench runs (15 of 15) and the new March check in its gate-level
bench. The top fails one check more than in run rel-1.1-3: port skew, which the egress head registers clocked
late in this tree set at 51.1 ps against 32 ps. Its setup miss is three times that of the third build.

Figures
-------

=============================  ===========================  ===========================  ===================
figure                         third build (rel-1.1-3)      fourth build (rel-1.1-4)     limit
=============================  ===========================  ===========================  ===================
top setup, SS, func            -12.1 ps, 116 endpoints,     -38.1 ps, 264 endpoints,     0
                               0.48 ns                      3.11 ns
top output setup, SS           met; capture rst_n to        -9.5 ps, 4 out_tdata bits    0
                               pass_w_ready -0.2 ps         (rst_n to pass_w_ready met)
top hold, FF                   +0.6 ps                      +1.5 ps                      0
top port skew, SS              24.7 ps                      51.1 ps (93 registers)       32 ps
top clock skew / slew          56.5 ps / 32.5 ps            81.4 ps / 34.3 ps            as set
top static IR, 1x              2.06% / 2.10%                2.06% / 2.10%                1.6%
top's own cells, 1x            0.92% / 1.49%                1.24% / 1.50%                1.6%
top power                      652.6 mW                     652.0 mW                     n/a
top routing, LVS, electrical   pass                         pass
top DRC 'M4 vertical width'    27,992 ('tool:')             27,836 ('tool:')             0
top SLVT share                 18.8%                        14.8%                        28%
partition setup / hold         +18.5 / +9.3 ps              +18.5 / +9.3 ps              0
flat timing, SS, func          -31.2 ps (in_r_tready)       -83.6 ps (out_tdata[38])     0
flat timing, SS, mbist         -31.8 ps (merge flag)        -96.6 ps (ingress body_ts)   0
flat timing, FF, hold          -1.5 ps (a scan path)        +0.1 ps                      0
both levels' IR summed, 1.25x  3.23% / 3.27%                3.23% / 3.27%                3%
both levels' IR flat, 1.25x    2.33% / 2.87%                2.33% / 2.86%                3%
top global route, first        148 tracks                   98 tracks                    0
top routed setup, router       -15.0 ps                     -64.1 ps                     n/a
=============================  ===========================  ===========================  ===================

Project checks
--------------

Scan flush at both levels, the four-state reset check (8 of 8 cases), RUNBIST on the final netlists (result
001), both clock reports and both routed floorplan checks passed. Flat timing failed on setup: -83.6 ps at
``out_tdata[38]`` in func and capture, the top's own extraction of a 200 um result wire that sign-off reads at
-9.5 ps, and -96.6 ps in mbist from ``u_ingress_r.backlog_count[5]`` to ``u_ingress_r.body_ts[43]``; its hold
passes (+0.1 ps at SS, +5.6 ps at FF). ``ir-figures`` failed on the sum of sign-off's figures (3.23% /
3.27%), ``ir-flat`` passed its flat solve (2.33% / 2.86%) and failed its top cells step (the ingress SRAM at
2.10% on VSS), and ``bench-backlog`` failed on its whole-measure rate (1.9996), each as listed.

Records
-------

The top's two moved figures were renewed by one recording run on this build, ``--only routing,slack
--record`` (14 minutes):

::

    join_engine_eco,setup_slack_ns,-0.038062       join_engine_eco,wire_length_um,1.47831e+06
    join_engine_eco,hold_slack_ns,0.001539

Port skew trial
---------------

After the run, one trial on the same build gave each late egress leaf's head registers (74 registers on 6
leaves, those clocked more than 28 ps after the mean at the stage's own late arrivals) a new buffer driven
from the net that feeds their leaf buffer. Sign-off's parasitics and slack checks (r14e): the head registers'
latest clock fell from 51.1 to 37.6 ps after the reference register (sign-off's sinks; 32 registers still
over 32 ps, against 91), and setup went from -38.1 ps / 3.11 ns (264 endpoints) to -40.7 ps / 4.84 ns (385),
since the registers moved earlier now miss their input from ``out_tready``. Its clocks check was not run. The
trial is not in the ECO stage: it leaves the port skew miss and costs setup.

Views and pictures
------------------

``make views`` on this build wrote every hand-off view of both levels, each corner's Liberty in a session of its
own, and its pin, chain-order and GDS checks passed. ``make pictures`` drew the layouts in runs/images/.

CI
--

One ``.ci/run`` in a clean clone of ``6f174b1`` with an empty HOME, after this run and beside the port skew
trial's sign-off run: 27 of 27 steps passed in 2,512 s. Its flow checks read the placed setup at the pending
list's figures, its routed-result check read the top's routed setup at -64.083 ps against the listed -64.1 ps,
and its planted faults of both checks failed as they must. Sign-off's mutants of the top left survivor 107,
which is equivalent.

Not checked
-----------

* The top's whole sign-off run was not repeated after its records were renewed, so its verdict in this record
  stays FAIL.
* No step of the ECO stage clocks a late port register earlier; the port skew miss is open, and the one trial
  above left 32 head registers over the bound.
