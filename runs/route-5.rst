Release 1.1 at 82120a9, to global route
=======================================

``make cts NUM_CORES=8`` and ORFS's ``grt`` step on a clean clone of 82120a9, which carries the two fixes of route-4:
launch's next-row register loads on an enable instead of a clock gate, and the port-path hold repair keeps 30 ps of
setup slack. It ran beside the 1.0 rebuild's detailed route. The point was to see both misses of route-4 gone at
global route before a full layout run is started. The figures are the stage logs' and a ``report_checks`` on
``5_1_grt.odb`` with the global router's estimate and the project's SDC read again.

.. list-table::
   :header-rows: 1

   * - figure
     - route-4 (0099a4a)
     - this run (82120a9)
   * - synthesized cells
     - 53,472
     - 53,640 (128 multiplexers for the next-row enable)
   * - setup WNS after detailed placement, ideal clocks
     - +89.4 ps (place-3)
     - -40.2 ps, ``lch_ready`` to ``next_data_q`` through the load enable's fanout to 128 flops
   * - setup WNS after the tree (``cts_done``)
     - -59.1 ps
     - -6.0 ps
   * - hold cells after the tree
     - 1,097
     - 1,379
   * - setup after the flow's repair at global route
     - -46.6 ps, 1 endpoint
     - +0.2 ps, 0 endpoints
   * - setup after the port-path hold repair
     - -46.6 ps, and ras_ready -11.8 ps
     - +2.1 ps (``next_data_q[107]``), ras_ready not among the five worst
   * - port paths, worst hold after that repair, SS and FF
     - 28.3 ps and 16.1 ps, 3 endpoints below 20
     - 38.8 ps and 20.05 ps, 0 endpoints below 20
   * - global route overflow, track use
     - 0, 26.2%
     - 0, 26.3% (M3 43.6%)
   * - design area after global route
     - 15,209 um2, 55%
     - 15,259 um2, 55%

The enable moves the miss from the gate's early clock into the fanout of the load condition. Before the tree that
fanout is unrepaired and reads -40.2 ps; the repair after the tree and after global route takes it to +0.2 ps, and
the five worst endpoints of the block are now next-row flops between +2.1 and +5.2 ps. That margin is thin. The
extraction of 1.0's routed block read 12 ps better than its global route, but that is not a promise for this one.
Should the routed block miss here, the load condition can be formed from registered terms so that ``lch_ready``
meets only the last multiplexer level.

Tree 19 min, global route 22 min (port-path repair included), global placement 11 min, on eight threads.

Not checked: detailed route, extraction, sign-off and the views. The full layout run of 1.1 from an empty build is
still to be made.
