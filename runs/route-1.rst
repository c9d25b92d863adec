First routing
=============

``make route`` stages (global route, repair, detailed route, fill) on run B of the second clock tree record,
signal routing on M2 to M7 with the platform's layer adjustment of 0.25, then the final stage with M8 and M9
given the extraction rules' resistance in PRE_FINAL_REPORT_TCL (8.4e-3 and 8.9e-3), and the GDS with
``GDS_ALLOW_EMPTY = fake.*``.

Global route
------------

The global route has no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              613067        225253           36.74%             0 /  0 /  0
    M3              860404        376976           43.81%             0 /  0 /  0
    M4              659417        156885           23.79%             0 /  0 /  0
    M5              701256        148919           21.24%             0 /  0 /  0
    M6              556176         89194           16.04%             0 /  0 /  0
    M7              572531         23276            4.07%             0 /  0 /  0
    Total          3962851       1020503           25.75%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 717073 um

Repair with global-route parasitics then fixed 10 slew misses (14 buffers), took setup from -72.3 ps
(94 endpoints, ``u_core_regs.err_event_q[2]``) to +0.6 ps by resizing 13 cells, and met hold at the 5 ps margin
with 336 more buffers (BUFx2, since the HB cells are barred again after the tree). No antenna violation was found.

The router's heat map is empty in a batch run, so the picture below is drawn by ``route_congestion.tcl`` from the
route guides of ``5_1_grt.odb``: per 0.57 um gcell, the guides on M2 to M7 over the tracks of those layers. The
peak is 87% of the tracks and no gcell is over. The bank row (the four light columns) is crossed on M5 to M7 only,
and the densest gcells are in the west zone beside the setup lanes.

.. image:: route-1-congestion.png

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (run B)
     - after global route and repair
   * - setup WNS (ps)
     - +7.5
     - +0.6
   * - hold WNS (ps)
     - +4.1
     - +5.0
   * - hold cells
     - 4,129
     - 4,465
   * - overflow
     - n/a
     - 0

Detailed route
--------------

The detailed route did not finish in this session. Its first pass (the 0th iteration) took 28
minutes on 8 threads (26 GB peak) and left 26,254 violations, mostly end-of-line keep-out, rechecks and shorts
on M2 and M3::

    [INFO DRT-0199]   Number of violations = 26254.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0   1222      0    280      0    140      0     13      0     38      0      0
    Metal Spacing      100    584      0   1702      0    378      0    206      0    168      0     10
    Recheck             23   4670      0   2899      0    718      0    276      0    111      0     42
    Short                0   2070     69    680     16    220     35    159      1    111     52    131
    eolKeepOut           0   6699      0    991      0    577      0     54      0     89      0     93
    Total wire length = 587358 um.
    Total number of vias = 779002.

The second pass had brought the count to 18,972 at 40% when the session ended and the run was stopped. The final
stage, the GDS and the whole sign-off run did not run. The large first-pass count on M2 and M3 in the west zone is
the next thing to study, with the router's layer adjustments and the placement density there.

Not checked
-----------

- Routed DRC, LVS, extracted timing at SS and FF, IR drop and the routed layout picture wait for the detailed route.
- The first attempt at this global route stopped after repair because the congestion hook called the GUI heat map
  (GUI-0072, not populated). The hook now reports that and goes on, which cost one global route (8 minutes).
