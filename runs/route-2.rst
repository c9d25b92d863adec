Second routing
==============

This is the first ``make signoff`` from a clean checkout of 6ab8f4a, with ``NUM_CORES`` = 8 and the detailed route on
12 threads (``ROUTE_CORES``). Synthesis, placement and the clock tree are unchanged from the second clock tree record
(run B). A separate run of the same commit on 4 threads reached the same global route, with the same demand on
every layer and the same guides, so the flow repeats across thread counts up to global routing.

Cause
-----

The first detailed route (route-1) left 26,254 violations after its first pass, three quarters of them on M2 and
M3 (end-of-line keep-out, rechecks and shorts), while the global route ran M4 to M7 at 4% to 24% of their tracks.
The platform applies one layer adjustment of 0.25 from M2 to M7, so the global router saw as much room on M2, where
every pin is reached, as on M5.

Fix
---

``flow/scripts/route_start.tcl`` (PRE_GLOBAL_ROUTE_TCL) sets the adjustment to 0.5 on M2, 0.35 on M3 and 0.15 on M4
to M7. It runs after placement, so the placer still sees the platform's value.

Global route
------------

No layer overflows. M2 demand fell by 26% and M3 by 15%, and M4 to M6 took the difference::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              406646        166182           40.87%             0 /  0 /  0
    M3              717188        320926           44.75%             0 /  0 /  0
    M4              735179        179027           24.35%             0 /  0 /  0
    M5              790792        182762           23.11%             0 /  0 /  0
    M6              639550        118932           18.60%             0 /  0 /  0
    M7              656130         30355            4.63%             0 /  0 /  0
    Total          3945485        998184           25.30%             0 /  0 /  0

Repair with global-route parasitics fixed two slew misses (3 buffers), took setup from 55 failing endpoints to
+4.8 ps by resizing 54 cells (53 of them to a faster Vt), and added 269 hold buffers to reach +5.0 ps at the 5 ps
margin. No antenna violation was found.

The map below is ``make congestion`` on ``5_1_grt.odb`` (guides over the signal tracks of M2 to M7, per 0.57 um
gcell). The peak is 84.7% of the tracks, against 87% in route-1, and no gcell is over. The west zone beside the
setup lanes and the band under the bank row stay the densest.

.. image:: route-2-congestion.png

Detailed route
--------------

The detailed route converged to no violations after nine passes in 2 h 43 min on 12 threads, with a peak of 30 GB.
The first pass on 12 threads took as long as route-1's on 8 (the router kept about 11 cores busy).

.. list-table::
   :header-rows: 1

   * - pass
     - route-1 violations
     - route-2 violations
     - route-2 time (min)
   * - 0
     - 26,254
     - 21,089
     - 29.6
   * - 1
     - not finished (18,972 at 40%)
     - 2,694
     - 50.0
   * - 2
     -
     - 1,685
     - 27.8
   * - 3
     -
     - 90
     - 18.0
   * - 4 to 7
     -
     - 42, 34, 33, 33
     - 20.7
   * - 8
     -
     - 0
     - 17.0

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 26:29:20, elapsed time = 02:43:08, memory = 26092.25 (MB), peak = 30352.21 (MB)
    Total wire length = 571490 um.
    Total number of vias = 718150.

The flow's final report, on its own single-corner extraction, gives a worst setup slack of +31.3 ps at the slow
corner and 56% utilization (16,560 um2 of cells and macros). The whole sign-off run on this database is in the
first sign-off record.

.. image:: final-1.png
   :width: 600

Not checked
-----------

- The global-route map is drawn from the guides. The router's own heat map is empty in a batch run.
- We did not measure how much of the gain comes from each layer's adjustment. Only one setting was run.
