Top IR 05: bump pads of 30 um
=============================

After the M7 pairs over the spine's SRAMs were taken out again (runs/ir-engine-03.rst), the top's own
instances still missed the 1.6% limit at 651.7 mW: 2.32% on VSS at ``u_ingress_s.u_buffer_high.u_macro``
and 1.72% at the spine's worst cell (``make ir-flat``, run rel-1.1-2). At that SRAM 7.80 of 14.71 mV lay in
V8, M9 and the bumps, because the ingress bay sits under a VDD bump and its nearest VSS bumps stand 50 um away.

Cause
-----

M9 is thin (0.4 ohm a square in sign-off), so the current of a bump crowds into the few M9 straps under its
pad before it spreads into the mesh. A pad of 20 um joined three straps of its net, each fed at five points
over 18 um. A 30 um pad, which still leaves 20 um between neighbouring pads at the 50 um pitch, joins four or
five straps of its net over 26 um. The bump pattern, the mesh and the layout are unchanged.

Run
---

``scripts/bump_sources.py`` with 30 um pads wrote the feed points (2,072 on VDD, 2,100 on VSS, against 1,280
each), and ``signoff run signoff/join_engine_eco.toml --only ir`` read release 1.1's second build with them
(run ir-pad30, 841 s). The top cells step of ``scripts/ir_flat.py`` read both runs' voltage files against
1.6%:

::

    ir-pad30  fail drop/VDD: 2.0589 % (at most 1.6), 13 mV at u_partition_2 (194.643, 109.156)
    ir-pad30  fail drop/VSS: 2.0984 % (at most 1.6), 13.2 mV at u_ingress_s.u_buffer_high.u_macro (277.36, 228.24)

==================================  ===================  ===================
figure at 1x (limit 1.6%)           20 um pads           30 um pads
==================================  ===================  ===================
sign-off, VDD (u_partition_2 node)  2.36%                2.06%
sign-off, VSS (ingress SRAM)        2.32%                2.10%
top cells, VDD                      1.49%                1.19%
top cells, VSS                      1.72%                1.50%
top SRAMs, VDD                      1.76%                1.39%
top SRAMs, VSS                      2.32%                2.10%
==================================  ===================  ===================

The spine's cells and the SRAMs on VDD now pass. One SRAM, ``u_ingress_s.u_buffer_high``, still fails on
VSS at 13.2 mV against 10.1 mV. It lies under a VDD bump, and it has no VSS M7 strap over it, which
cost it 4.6 mV between M6 and M8 in runs/ir-engine-03.rst. The partition nodes are sign-off's block model,
as before.

Not run: ``make ir-figures`` and ``make ir-flat`` with the new feed points; both run again in the next
release build.

Trial: one VSS M7 strap over the ingress SRAM
---------------------------------------------

After release 1.1's third build (run rel-1.1-3, 2.10% at ``u_ingress_s.u_buffer_high``), a macro grid of
its own gave that one SRAM a VSS M7 strap of 0.544 um with cuts from M5 to M8 (trial irt, the flow from its
floorplan on the release build's partition). The first placement moved again. Global route ended 108
tracks over, one of them on an M5 edge with no track left (tightest at 527.8, 184.7 um, beside the egress
bay), and stopped the flow (GRT-0116), so the trial reached neither the router nor sign-off's IR check. It
was not kept. The release build's 148 tracks had no such edge, and the flow routed it.
