Partition ECO 01: supply vias against the SRAMs' edge pins
==========================================================

The top's whole-die DRC of run eco-4 found 46 'M4 spacing' markers (M4.S.2, 40 nm end to end) in the
partitions, all at x = 372.4 um of the partition's own outline. Release 1.0's partition is repaired by an ECO
on its routed database, ``eco/join_partition/eco.tcl``, which ``make eco`` runs before the top's GDS is
streamed. Nothing else of the partition changes.

Cause
-----

The SRAM grid connects the SRAMs' M4 supply stripes to every core-grid M5 strap that crosses them. At the
west edge of ``g_lane[7].u_lane.u_ram_r`` a VSS M5 strap straddles the edge, and the grid put a single-cut
``VIA45`` on 34 VSS stripes at x = 372.435 um, with its M4 landing from 372.412 um. The SRAM model's signal
pins lie at its edge on the same tracks as its supply stripes, so the router's wire into each such pin ends
at 372.378 um, 34 nm from the landing. The router's rules allow that gap and the deck's do not. The other
edge columns keep 48 nm or more.

Fix
---

The script collects every M4 shape of the signal nets (wires, via landings, the SRAMs' signal pins), and
removes each supply via whose M4 landing stands closer than 40 nm end to end, or 24 nm side to side, to one
of them. It stops if a stripe would lose its last via to M5. It found the 34 vias above and no other. Their
stripes keep 7 or 8 of their 8 vias, and no SRAM stripe anywhere has fewer than 3, as before.

==========================================  ============  ============
figure                                      release 1.0   ECO
==========================================  ============  ============
VSS VIA45 at x = 372.435 um                 110           76
M4.S.2 on a clip of that edge (deck)        68            0
M4.S.3 on the same clip                     68            0
other rules on the clip                     same          same
M4.S.2 on the whole partition (M4 rules)    68            0
==========================================  ============  ============

The deck reports both edges of a gap, so 68 markers are the 34 places. The clip ran the flow's KLayout deck
on x = 371.354 to 373.458 um, y = 64.04 to 150.04 um of GDS streamed from each DEF by
``scripts/stream_gds.py``; the unmodified clip matched the flow's own GDS marker for marker, and it is the
input on which the clip check was seen to fail. The whole partition was run with the deck's M4 spacing rules
only.

The DEF's components, pins and nets sections are unchanged, only the 34 via lines of SPECIALNETS differ, and
the extracted SPEF is byte-identical to the flow's. The views written from the ECO's database (abstract and
three Liberty corners) equal release 1.0's but for their dates. Sign-off's frozen check holds the ECO to
release 1.0's partition on ports, netlist, placement, pins and the layers other than M4, V4 and M5; a first
trial that also held M5 failed on exactly these vias (``layer/M5: VIA45 gone from 372.435 65.088``), so M5
left the list.

Not checked
-----------

- The whole partition was checked with the M4 spacing rules alone; the full deck ran on the clip only.
- 344 adjacent-track markers (M4.S.3) remain on the whole partition, at core-grid VDD vias that sit 42 nm
  off the M4 tracks. Sign-off's partition run passes with them; they were not compared with a stock block.
