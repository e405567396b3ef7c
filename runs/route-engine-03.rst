Top route 03: the SRAM-bay floorplan through a whole sign-off run
=================================================================

Layout from the flow at ``b458049`` (RTL frozen at ``840dec6``, floorplan of ``e5cb3cf``), with the
partition of route-partition-04. Whole sign-off run ``top-r2`` (SIGNOFF FAIL), and a partial run
``top-r2-ir2`` of power and IR on the same layout after the feed points were moved onto the M9 straps'
centre lines (``50d3cb9`` and the commit before it).

::

    Total         15327817  2630076  17.16%   3 /  0 / 32           (global route, no congestion accepted)
    [WARNING DRT-9910] 334 violations are left after 4 rounds; this layout does not close.
    [INFO RCX-0911] Round 5 kept: setup slack -222.805, total -121538.858, hold slack 4.321, pins at or over limits 2.
    PASS  crossings (the reset's first stage now feeds one second stage; only the stale pending row failed)
    PASS  gatesim   (24 of 25, the one failure the stale pending row)
    fail setup/func/SS: -0.21001 ns, u_ingress_s.head_q[57]$_DFF_P_/QN to u_ingress_r.body_fill[1]$_SDFF_PP0_/D; 1923 of 36805 endpoints miss
    fail hold/func/FF: -0.000831 ns, u_partition_2/res_data[102] to u_egress_merge.g_input[2].data_q[102]$_DFF_P_/D; 2 of 36722 endpoints miss
    fail port_skew/func/SS/clk: 0.10941 ns (at most 0.032), u_ingress_s.input_tuple[44]$_DFF_P_/CLK at 0.698, mean 0.5886
    fail drop/VDD: 10.256 % (at most 1.6), 64.6 mV at u_partition_2 (194.643, 109.156)

The floorplan change did what it was for. Global route needs no accepted congestion (32 tracks over, from
10,609), the router leaves 297 violations (from 2,321 in top-r1), and LVS finds 10 shorts (from 174). With
the routed repair now running on a route that nearly closes, hold at FF fell from -64.0 ps to -0.8 ps, and
slew misses from 688 pins to 6. The reset distribution passes the crossings check, and the gate-level
bench passes from a random start state.

What is left has three causes. First, the top's registers are clocked between 482 and 694 ps: the ingress
pop loop launches from a head register at 697 ps and captures in a fill register at 466 ps, in the same
bay, and misses by 210 ps; the same spread puts 2,406 of the 2,600 port registers outside the 32 ps port
skew. A bound of 64 ps on the tree builder's skew was tried and changed nothing, since the builder reports
its tree as balanced; the spread comes from the gated branches of the bay's units, which the next round
must balance by hand (or clone the gates to the leaves). Second, the port paths cross a partition
unbuffered (149 um) and then the SRAM group, which costs the output budgets of pass_e and out and the
input budget of out_tready (design review, case 21). Third, the IR drop, now that it can be measured, is
10% inside the partitions: the top feeds each partition's M6 grid only through the vias under its own M7
straps, and that path was not analysed in this session.

The router's remaining violations sit at the last SRAM of each bay's group (x = 240 and 546 um), against
the macros' own M4 supply stripes, and at the port pins' drops to M6 over the partitions. The sign-off
deck's markers (141,780, of which 113,870 are 'M5 may not bend' and 27,836 'M4 vertical width') are of
the same classes as in top-r1 (139,080).

==============================  ==================  ==================
figure                          top-r1              top-r2
==============================  ==================  ==================
global-route overflow           10,609 (accepted)   32
router violations               2,321               297
LVS shorts                      174                 10
setup, func, SS                 -356.8 ps           -210.0 ps
hold, func, FF                  -64.0 ps            -0.8 ps
worst hold, all modes          -179.6 ps           -231.4 ps (shift)
slew misses at SS               688 pins            6 pins
port skew, SS                   36.9 ps             109.4 ps
register clock skew             94.8 ps             212.5 ps
IR drop (VDD / VSS)             not measured        10.26% / 9.55%
crossings, gate-level bench     fail, fail          pass, pass
power (workload, SS)            964 mW              963 mW
placed cells                    71,630              74,129
==============================  ==================  ==================

Also run on this layout: scan flush through all 72 chains, the four-state reset check (all 8 cases),
RUNBIST on the gates (result 001, pass), hand-off views of both levels, and flat timing (setup -222.7 ps
at SS, -63.2 ps across the boundary; hold -65.3 ps at SS and -46.7 ps at FF on in_s_tdata; shift hold
-221.3 ps to scan_out[7]). The trial with each SRAM group on its bay's inner edge stopped in the
clock-tree step and was not traced.
