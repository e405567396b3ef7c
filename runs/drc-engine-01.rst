Top DRC 01: the two classes beyond a stock block's
==================================================

The deck of run rel-1.0 (release 1.0, commit ``cac992e``) found two classes at the top that a stock block
does not have. Both were traced from their markers in the sign-off report (``drc/violations.txt``) to the
shapes of the top's GDS, read with KLayout.

'M5 may not bend' (M5.AUX.3)
----------------------------

All 108,934 markers lie in the top's own area, none inside a partition. They come in pairs 0.12 um apart,
the width of the top's M5 straps, for example::

    M5.AUX.3 374.45875 165.80175 374.46125 165.80425
    M5.AUX.3 374.57875 165.80175 374.58125 165.80425

At (374.5, 165.8) um the VSS strap (0.12 um wide) carries a ``VIA45_1_2_58_58`` whose cell in the GDS holds
two M5 boxes, 0.120 and 0.132 um wide. The database defines that via with the 0.12 um box only. The partition
defines a via of the same name for its 0.216 um straps, with the 0.132 um box, and the flow's GDS merge put
both definitions into one cell. Every top via on a strap thus stuck out 6 nm on each side. The merge also
doubled every other cell that both GDS files hold, identically.

The top's GDS is now streamed by ``scripts/stream_gds.py``, which merges identical cells once and renames a
cell that differs from one of the same name (here ``VIA_VIA45_1_2_58_58_join_partition``). The deck on a
20 x 20 um window at (365..385, 155..175) um of release 1.0's top went from 2,682 M5.AUX.3 markers to none,
and no rule gained a marker. An XOR of the whole top against release 1.0's GDS differs only by the 58,530
slivers of the doubled via (two for each of its 29,265 uses) and the DEF's 24 placement blockages, which the
flow wrote to an unmapped layer and which are not mask data.

'M4 vertical width' (M4.W.3)
----------------------------

All 28,850 markers lie inside the partitions. They sit on the partition's M4 landings of its M4-to-M5
vias (``via4_5_216_96_2_1_250_58``, 0.216 x 0.096 um, the height an even multiple of the 24 nm minimum
width) over the SRAMs' M4 supply pins. The SRAM models have no layout, so their cells are empty in the GDS.
When sign-off judges the partition it draws each such macro's pin shapes from its LEF, the landing merges
with a 16.6 um long pin, and the rule passes. When it judges the top it draws the top's own SRAMs but not
those inside the partition's GDS, so the same landings stand alone.

A trial that drew the SRAMs' LEF pins into their empty cells removed the class (580 to 0 markers in a
window at (243..263, 380..395.28) um), but brought M4 spacing markers (M4.S.2, 18, and M4.S.3, 36 more)
inside the SRAM outlines, between the model's own VSS strap end and its signal pins 24 nm away. Sign-off
does not count those at the partition either, so that trial was not kept: it would have judged the model's
pin geometry, not the design. The class stays in signoff/pending as a fault of the command ('tool:'),
with the partition's own clean deck run and the window trial standing in.

Whole die after the ECO
-----------------------

Run eco-4 read the ECO's GDS streamed by the new script. M5.AUX.3 is gone. M4.W.3 stands at 29,071 markers
as traced above. The deck also finds 46 M4.S.2 markers, which release 1.0 had as well::

    fail rule/M4.S.2: 46 of 'Min. horizontal spacing between M4 : 40nm' at (418.16, 359.72) in join_engine, ...
    fail rule/M4.W.3: 29071 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...

They lie in the partitions at x = 372.4 um of the partition's own outline, from y = 128.8 to 148.9 um every
2.304 um: an M4 wire of one net ends at x = 372.378 um and a via landing of another net on the same track
begins at 372.412 um, 34 nm away. The router's rules allow that gap and the deck's do not. This is a fault
of the partition's layout, not of sign-off: the partition's own run draws a fifth of its windows and did
not draw these. It stays open for the partition's next layout.

After the partition's ECO
-------------------------

The partition's ECO (runs/eco-partition-01.rst) took the 34 supply vias off that SRAM edge. Run final-1, one
``make signoff`` from a clean checkout of ``3bd20e5``, drew the same 640 windows of the top: M4.S.2 is gone,
and M4.W.3 stands at 29,071 markers, as it did when the 'tool:' row was tried again with sign-off 1.6d on the
earlier GDS (run eco-5).

Not checked
-----------

The trial windows were run with the flow's deck on flat clips with a 1 um halo, not the whole die. The
whole-die runs of the deck draw a fifth of the windows (640 of 3,200 at the top, 117 of 585 at the
partition), so other faults of the kind of M4.S.2 may stand in windows not drawn.
