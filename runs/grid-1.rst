Power grid with M6 and M7 straps, proved on the grid alone
==========================================================

signoff-1's DRC found 221 M6.W.2 and 39 V7.M7.EN.1 markers, all in the grid. The grid joined its M5 straps straight to
the 1.6 um M8 straps, and pdngen's via stacks left M6 and M7 landing pads as tall as the M8 strap. The deck allows
M6 and M7 at most 0.64 um wide and bars even multiples of their 32 nm minimum width (M6.W.3, M7.W.3).

Fix
---

``flow/scripts/pdn.tcl`` now lays a 0.288 um M6 strap under each M8 strap and a 0.288 um M7 strap under each M9
strap, at the same 10.8 um pitch, and connects M5 to M6, M6 to M7 and M7 to M8 (the last two with a 0.078 um cut
pitch) and M8 to M9 (0.114 um). The macro grid's M5 straps rise to the core's M6 straps instead of M8. 0.288 um is
nine times the minimum width.

Proof on a small run
--------------------

Before the full run, the grid was built on a copy of signoff-1's floorplan database (the two-lane outline, 222 x
140 um, with the six macros, before its grid), written as DEF, streamed with the flow's own ``def2stream.py`` and
cell GDS, and checked with the flow's KLayout deck (``asap7.lydrc``) on M3 and above. M1, M2 and the M2-to-M5
connections did not change and were not checked here, since the full-layer deck on the whole die had not finished
after 30 minutes. Counts per via cell or shape (the deck runs hierarchically):

.. list-table::
   :header-rows: 1

   * - rule
     - old grid
     - new grid
   * - M6.W.2
     - 1062
     - 0
   * - V7.M7.EN.1
     - 0
     - 0
   * - V5.M6.AUX.2
     - 50
     - 2
   * - V7.M8.AUX.2
     - 51
     - 84
   * - V4.M5.AUX.2
     - 2
     - 2
   * - M8.S.8 and M9.S.8
     - 33
     - 33
   * - SDT.W.3
     - 139
     - 139

The grid alone did not reproduce V7.M7.EN.1, which needs the routed M7 wiring, so that rule is proved only by the
full run's sign-off. The AUX and M8/M9 spacing rules are among those that a stock block also breaks. SDT.W.3 did not
change and does not come from the grid.

The straps take 149 of 2,127 M6 tracks (7.0%) and 230 of 3,403 M7 tracks (6.8%), counting a track as taken where a
minimum wire on it would come within spacing of a strap. ``make congestion`` now also draws the global router's
demand on M6 and M7 alone, which shows whether the buses over the bank row still fit.

Not checked on the small run: static IR drop (the next sign-off's ``ir`` check judges it against 3% per rail) and a
narrower strap than 0.288 um.
