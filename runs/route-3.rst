Third route: one setup lane, M6 and M7 straps
==============================================

Global route of the tree in ``runs/cts-3.rst``, with the hooks of b8f97c5 (``route_start.tcl`` with the 25% slew and
20% capacitance margins, ``route_done.tcl`` with the shift-mode hold check), 8 threads.

Global route
------------

No overflow on any layer. The router's own report, which counts the straps as blockages::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              389613        163182           41.88%             0 /  0 /  0
    M3              688361        302339           43.92%             0 /  0 /  0
    M4              707614        177711           25.11%             0 /  0 /  0
    M5              761921        179513           23.56%             0 /  0 /  0
    M6              601332        135648           22.56%             0 /  0 /  0
    M7              599685         32375            5.40%             0 /  0 /  0
    Total          3748526        990768           26.43%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 685610 um

The repair after global routing, with the new margins, found and fixed the nets whose estimate came near the limits::

    repair_design -verbose -cap_margin 20 -slew_margin 25
    [INFO RSZ-0034] Found 41 slew violations.
    [INFO RSZ-0036] Found 2 capacitance violations.
    [INFO RSZ-0038] Inserted 89 buffers in 38 nets.

Timing repair then brought setup from -68.5 ps (the two shift-mode cells of the tree, which it removed) to +0.4 ps,
with 31 more hold cells. The shift-mode check in ``route_done.tcl`` found nothing::

    shift_hold: 0 endpoints below 5 ps in shift mode

The demand maps from the guides (``make congestion``) show M2 to M7 (``route-3-congestion.png``, one gcell at
102.4%, the rest below) and M6 and M7 alone (``route-3-congestion-m6-m7.png``, peak 73.0% of their tracks, which
this count takes without the straps). The write bus, the return bits and the launch read still cross the bank row in
the M6 bands, and M7 carries little.

.. image:: route-3-congestion-m6-m7.png
   :width: 500

Detailed route and final report
-------------------------------

The detailed route ran on 12 threads and converged in seven passes, 2 h 33 min (9,205 s), 30.7 GB at its peak::

    Completing 100% with 13959 violations.
    Completing 100% with 2176 violations.
    Completing 100% with 1471 violations.
    Completing 100% with 34 violations.
    Completing 100% with 2 violations.
    Completing 100% with 2 violations.
    Completing 100% with 0 violations.
    Total wire length = 569756 um.

The first pass left 13,959 violations, against 21,089 on the two-lane block with the old grid (route-2). The flow's
final report, on its own extraction, gives ``worst slack max 9.46`` and ``tns max 0.00``.

The stages of this run were driven one by one (ORFS ``do-`` targets) in a clone of the repository, because changes
to the constraints during the run would otherwise have made ORFS redo synthesis by file date. The clone was at
64e4903 for the tree, at b8f97c5 from global routing on, and the scripts that these stages read did not change after
b8f97c5. The tree's shift-mode step changed in b8f97c5 (see cts-3), so ``make`` at a later commit builds a tree without
the two extra delay cells, and its database will differ from this one.
