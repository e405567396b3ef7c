Runs
====

Setup (WNS, TNS) at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner. Placement rows have ideal
clocks and no routing; routed rows give sign-off's figures where a whole run was made, else the router's own.

==================  =====  ============  =========  ============  =========  ==========  ======  ==============================
run                 level  stage         WNS ps     TNS ps        hold ps    overflow    DRC     cells, utilization
==================  =====  ============  =========  ============  =========  ==========  ======  ==============================
place-partition-01  part   placement     -122.8     -3,438        -0.0       n/a         n/a     75,855, 63.6%
place-partition-02  part   placement     -34.0      -52           -9.1       n/a         n/a     (rounds of RTL work)
place-partition-03  part   placement     -77.0      -1,328        -9.8       n/a         n/a     83,890, 66.6%
place-partition-04  part   placement     -10.5      -26           -0.6       n/a         n/a     86,052, 64.2%
route-partition-01  part   sign-off      -21.8      -25           met        0           0       68.7%
route-partition-02  part   sign-off      +12.5      0             +8.9       0           0       70%
route-partition-03  part   sign-off      +6.7       0             +6.8       0           0       121,042, 69% (63.0%)
route-partition-04  part   sign-off      +18.5      0             +9.3       0           0       87,270, 66% (63.0%)
place-engine-01     top    placement     -1,194.3   n/a           n/a        n/a         n/a     reset bypass
place-engine-02     top    placement     -438.5     -340,715      -1.6       n/a         n/a     fenced stages
place-engine-03     top    placement     -284.8     -78,071       -0.7       n/a         n/a     60.1%
place-engine-04     top    placement     -451.9     -186,737      -1.5       n/a         n/a     64,838, 64.2%
place-engine-05     top    placement     -216.0     -76,500       -3.4       n/a         n/a     63.3%
place-engine-06     top    placement     -298.5     -66,395       -2.8       n/a         n/a     (rounds of RTL work)
place-engine-07     top    placement     -203.8     -20,853       0.0        n/a         n/a     64.8%
place-engine-08     top    placement     -61.4      -6,019        0.0        n/a         n/a     64,767, 64.8%
route-engine-01     top    global route  -89.2 (a)  -12,619 (a)   -54.1 (a)  117,802     n/a     64.8%, failed
route-engine-02     top    sign-off      (b)        (b)           (b)        10,609      2,676   71,630, 63.7%
place-engine-09     top    global route  (c)        (c)           n/a        10,609 (c)  n/a     five floorplan attempts
place-engine-10     top    route (d)     -102.0     -29,853       -41.3      8           287     SRAM bays, 50.5%
route-engine-03     top    sign-off      -210.0     -87,280       -0.8       32          297     74,129, 62.2%
route-engine-04     top    route (e)     -90.1      -11,780       +5.1       25          37      trials r3 to r9
release-1.0         top    sign-off      -142.0     (f)           +1.5       25          28      65,397, 62.6%
release-1.0         part   sign-off      +18.5      0             +9.3       0           0       87,270, 63.0%
eco-engine-01       top    ECO (g)       -75.7      -6,748        +7.6       n/a         0       trials r2 to r9
eco-1               part   sign-off      +18.5      0             +9.3       0           0       as release-1.0
eco-1               top    sign-off      -75.7      -6,740        +7.9       n/a         0       first ECO (h)
eco-3, eco-4        top    sign-off (i)  -75.8      -6,748        +8.5       n/a         0       final ECO, LVS clean
eco-5               top    DRC only (j)  n/a        n/a           n/a        n/a         n/a     sign-off 1.6d
eco-partition-01    part   ECO (k)       +18.5      0             +9.3       n/a         0       34 supply vias off
final-1             part   sign-off      +18.5      0             +9.3       0           0       as release-1.0 (l)
final-1             top    sign-off      -75.8      -6,748        +8.0       n/a         0       both ECOs (m)
final-2             part   sign-off      +18.5      0             +9.3       0           0       SIGNOFF PASS (n)
final-2             top    sign-off      -75.8      -6,748        +8.0       n/a         0       SIGNOFF OPEN (n)
setup-engine-03     top    placement     -354.2     -68,064       +0.8       n/a         n/a     48,749 (o)
ir-engine-02        top    IR only (p)   n/a        n/a           n/a        25          35 (p)  2.35% / 2.31% IR
place-partition-05  part   placement     -63.6      -828          -0.1       n/a         n/a     82,925, 62.8%
place-partition-05  part   route (q)     -39.2      -331          +10.2      333         0       as placed, not kept
pq-1                part   route (q)     -13.2      n/a           +10.5      n/a         0       result queue only, not kept
setup-engine-02     top    placed (r)    -317.7     -54,481       +0.9       n/a         n/a     71,550, 64.2%
route-engine-05     top    route (s)     -80.0      -3,941        +7.2       26          0       repair at global route
place-engine-11     top    route (t)     -61.7      -9,903        +6.1       80          5       release 1.1's floorplan (e6)
rel-1.1             part   sign-off      +18.5      0             +9.3       0           0       as release-1.0 (u)
rel-1.1             top    sign-off      -68.6      -3,407        +6.7       77          0       81,571, 63.0% (u)
ir-engine-03        top    IR only (y)   -65.4      -5,029        +9.2       55          0       2.35% / 2.25% IR
ir-engine-04        both   IR only (v)   n/a        n/a           n/a        n/a         n/a     2.18% / 2.58% flat IR
setup-engine-04     top    timing (x)    -63.7      -2,956        +6.7       n/a         0       input gate moved, flags skewed
r12-1               top    sign-off (w)  -34.9      -5,282        +5.0       56          0       54,338 synthesized
r12-2               top    sign-off (w)  -33.9      -1,419        +4.9       56          0       port hold chains trimmed
r12-3               top    sign-off (w)  -76.0      -856          -2.5       53          n/a     r12-2 with the SRAM M7 pairs
rel-1.1-2           part   sign-off      +18.5      0             +9.3       0           0       SIGNOFF PASS (z)
rel-1.1-2           top    sign-off      -33.9      -1,419        +4.9       56          0       82,928, 64.8% (z)
ir-pad30            top    IR (aa)       n/a        n/a           n/a        n/a         n/a     2.06% / 2.10% IR
r13                 top    slack (ab)    -46.5      -5,904        +2.7       n/a         n/a     egress head register
r13b                top    slack (ab)    -13.2      -765          +0.4       148         n/a     handshake pins centred
r13c                top    slack (ab)    -12.4      -628          +9.9       148         n/a     port clocks measured
r13d                top    slack (ab)    -12.1      -480          +0.6       148         n/a     head register clocks
rel-1.1-3           part   sign-off      +18.5      0             +9.3       0           0       SIGNOFF PASS (ac)
rel-1.1-3           top    sign-off      -12.1      -480          +0.6       148         0       SIGNOFF FAIL (ac)
r14                 top    route (ad)    -64.1      -9,957        +5.6       98          3       result event register
r14-skew            top    route (ad)    -64.1      -9,957        +5.6       98          3       tree's skew bounded, same
r14a                top    slack (ae)    -51.4      -3,274        +1.6       98          0       ECO router clears the pins
r14b                top    slack (ae)    -50.1      -3,162        +1.6       98          0       constraints read again
r14c                top    slack (ae)    -51.7      -3,354        +1.5       98          0       head registers chosen first
r14d                top    slack (ae)    -38.1      -3,108        +1.5       98          0       output gap allowed for
r14e                top    slack (ae)    -40.7      -4,835        +1.5       98          0       late leaves split, not kept
rel-1.1-4           part   sign-off      +18.5      0             +9.3       0           0       SIGNOFF PASS (af)
rel-1.1-4           top    sign-off      -38.1      -3,108        +1.5       98          0       84,050, port skew 51.1 ps (af)
r15                 top    route (ag)    -15.0      -1,187        +10.3      148         1       frozen RTL, third build again
r15a                top    frozen (ah)   n/a        n/a           n/a        148         n/a     AND2 in place, renamed
r15b                top    slack (ah)    -13.0      -583          n/a        148         0       AND2 in place
r15c                top    slack (ah)    -12.1      -478          n/a        148         0       reset input tied high
rel-1.1-5           part   sign-off      +18.5      0             +9.3       0           0       SIGNOFF PASS (ai)
rel-1.1-5           top    sign-off      -12.1      -478          +9.9       148         0       SIGNOFF OPEN (ai)
rel-1.1-5-drc       top    drc (aj)      n/a        n/a           n/a        n/a         n/a     deck: 27,992 M4.W.3 ('tool:')
==================  =====  ============  =========  ============  =========  ==========  ======  ==============================

(a) after the clock tree and its timing repair, before global route.
(b) from the whole sign-off run top-r1, in runs/route-engine-02.rst.
(c) best of five attempts is the reference floorplan of route-engine-02; the others are in runs/place-engine-09.rst.
(d) a trial at the RTL before the freeze, router figures after its routed repair; runs/place-engine-10.rst.
(e) trial r8 of runs/route-engine-04.rst, router's extraction after the routed repair.
(f) -6.74 ns in func at SS (283 endpoints, -75.7 ps worst); the worst setup, -142.0 ps, is rst_n to pass_w_ready in capture.
(g) on release 1.0's routed database, sign-off's slack and electrical checks on each trial (runs/eco-engine-01.rst).
(h) LVS and DRC of eco-1 read a GDS with three partitions out of place.
(i) eco-3: database and netlist checks; eco-4: LVS, DRC and clocks on the GDS streamed again.
(j) the 'tool:' DRC row tried again on the GDS of eco-4: the same two classes (M4 vertical width 29,071, M4 spacing 46).
(k) supply vias only; timing is the partition's as routed (runs/eco-partition-01.rst).
(l) one ``make signoff`` from a clean checkout of ``3bd20e5``, 80.5 minutes; every check passed but the record, which
    had no row yet for the new configuration; the row came from a ``--record`` run on the same build.
(m) same run; M4 spacing gone and the top's clock report passes; open: setup, IR and the 'tool:' DRC row.
(n) one ``make signoff`` from a clean checkout of ``8b9b918``, 84.3 minutes, the same layouts as final-1
    (runs/final-2.rst).
(o) RTL after release 1.0: registered merge flags and the egress select (runs/setup-engine-03.rst).
(p) a fresh build of the flow at ``9400ba3``; IR at the locked limits' power before and after the checkerboard of
    bumps, router markers from the flow's route report; six M7 trials, none kept (runs/ir-engine-02.rst).
(q) router's figures after its routed repair; the partition before these RTL changes routed at +13.1 ps setup
    and +9.9 ps hold (runs/place-partition-05.rst). Neither change is in release 1.1.
(r) the order log's loops shortened in the RTL; the order log's worst endpoint is +28.6 ps at placement,
    against -63.2 ps before (runs/setup-engine-02.rst).
(s) the flow at ``930545e``, router figures after its routed repair; overflow of the first global route, before
    the repair after it (runs/route-engine-05.rst).
(t) release 1.1's RTL at ``c3a185f`` with the ingress bay, the central region and the middle fence enlarged; router's
    extraction after its routed repair, overflow of the first global route (runs/place-engine-11.rst).
(u) one ``make signoff`` from a clean clone of ``46bd866``, 76.5 minutes; both levels failed the record of figures
    that release 1.1 moved, and the top its levels check with them (runs/release-1.1.rst).
(v) release 1.1's databases and sign-off reports, both levels solved as one network at 1x (VDD / VSS); 2.72% /
    3.23% at 1.25x against 3% (runs/ir-engine-04.rst).
(w) release 1.1's RTL with ten ingress prefetch registers (``4b0916a``), the flow and ECO stage on the release
    build's partition; sign-off's slack, clocks and electrical checks only. r12-2 adds the trim of hold buffers
    after the input ports to the ECO stage (runs/setup-engine-05.rst); r12-3 adds the M7 pairs over the spine
    SRAMs of ir-engine-03 and was not kept (sign-off's slack and ir checks, runs/ir-engine-03.rst).
(x) sign-off with ``--only`` its timing checks on the ECO of release 1.1 with the r ingress's input gate on its
    siblings' leaf and the merge flags' clock delayed; hold from our own timer (runs/setup-engine-04.rst).
(y) release 1.1's RTL and floorplan with two M7 pairs over each spine SRAM; router's extraction after its routed
    repair, overflow of the first global route, markers of the ECO stage's router, and sign-off's ir check alone
    at 651.4 mW (runs/ir-engine-03.rst).
(z) one ``make signoff`` from a clean clone of ``5168ff3``, 78.8 minutes; the top failed the record of the figures
    that the ten prefetch registers moved; open: setup, IR and the 'tool:' DRC row (runs/release-1.1-2.rst).

(aa) release 1.1's second build with bump pads of 30 um in place of 20 um; sign-off's ir check alone at 651.7 mW
    (runs/ir-engine-05.rst).

(ab) the egress head register (``b86ba1c``), then the handshake pins in the middle of the result row, the ECO
    stage's port clock delays by measurement and the head register clocks; the flow and ECO stage on the release
    build's partition, sign-off's parasitics and slack checks only, overflow of the first global route
    (runs/setup-engine-06.rst).

(ac) one ``make signoff`` from a clean clone of ``edb7f0e``, 77.6 minutes; the top failed the record of the two
    figures that the build moved; open: setup, IR and the 'tool:' DRC row (runs/release-1.1-3.rst).

(ad) release 1.1's fourth build, the flow at ``71e39d3`` and after, router's extraction after its routed repair,
    overflow of the first global route; r14-skew adds ``-may_skew 25`` to the tree builder (runs/release-1.1-4.rst).

(ae) the ECO stage on r14, sign-off's parasitics and slack checks only (runs/release-1.1-4.rst).

(af) one ``make signoff`` in a clone of ``ce1792e``, 77.6 minutes; the top failed clocks (port skew) and the
    record of the two figures that the build moved; open: setup, IR and the 'tool:' DRC row
    (runs/release-1.1-4.rst).

(ag) release 1.1's fifth build: the top's layout from its RTL as frozen at ``aba969b``, router's extraction
    after its routed repair, overflow of the first global route, router violations (runs/release-1.1-5.rst).

(ah) the ECO stage on r15 with the RTL change after the freeze, sign-off's frozen check (r15a) or parasitics and
    slack checks (r15b, r15c) only (runs/release-1.1-5.rst).

(ai) one ``make signoff`` at ``fa20d91``, 84.3 minutes; the partition passed; the top's open items are setup, IR
    and the 'tool:' DRC row, and its clocks and record checks passed (runs/release-1.1-5.rst).

(aj) sign-off's drc check alone on run rel-1.1-5's top, 37 minutes; the 'tool:' DRC row unchanged at 27,992
    markers (runs/release-1.1-5.rst).
