Top placement 07: SRAM groups off the centre line, register arrays fenced
=========================================================================

RTL up to ``94370b1`` (banked order-log store, local merge_wait copy), floorplan commit ``ec23fe9``.

In run 06 every loop that a tuple passes through (merge, dispatch, order log, retire) ran around the two
SRAM groups that stood against the centre line, and register arrays with few nets to the rest were pushed
into the repeater columns: the order log (229 of 238 registers at x 80 to 180 um in two runs), then the
egress merge's waiting queue. We moved the SRAM groups toward the ends of the central region, fenced the
order log and the waiting queue into the middle fence on the centre line, and narrowed the repeater columns
to 2.16 um, which still holds the bus's repeaters (about 90 um2 a column).

=========================================  =======  =========  =========
run                                        WNS ps   TNS ps     failing
=========================================  =======  =========  =========
06, last step                              -298.5   -66,395    910
SRAM groups against the region ends        -259.9   -39,847    656
and the reset copy fenced                  -418.6   -43,950    741
banked order log, merge_wait copy          -317.3   -79,074    1,252
order log fenced                           -458.8   -45,549    784
waiting queue fenced, 2.16 um columns      -955.3   -23,973    463
same, SRAM groups at the centre line       -215.2   -81,847    1,117
same, SRAM groups 20 um from the ends      -203.8   -20,853    491
=========================================  =======  =========  =========

::

    PASS utilization: 64.8% of 17933 um2 (target 64% +- 2 at the floorplan)
    u_ingress_s.head_q[115] <- u_ingress_s.body_read_ptr[4]   -203.81

With the groups flush against the region ends, the ingress read logic stood against the end and alternated
with the repeater column 80 um beyond it (-955 ps on 84 head paths); 20 um in from the ends it stays in the
region. The last row is the committed state. The remaining miss is the merge loop into the S heads, whose
body store now lay in the west repeater columns. A trial with a 30% partial blockage over the repeater
columns placed at -1,592.2 ps and was not kept.
