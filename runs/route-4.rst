Release 1.1, first layout run to global route
=============================================

``make signoff NUM_CORES=8 ROUTE_CORES=12`` on a clean clone of 0099a4a (RTL of 162fd15, port-path hold repair of
0099a4a) with an empty build and an empty HOME. It was meant as the first 1.1 layout run. Its detailed route was
paused at its start, since the 1.0 rebuild's detailed route held 24 to 29 GB of the machine's 47 GB at the time,
and the run was stopped there once the global route had shown the two misses below. The figures come from the
stage logs and from ``report_checks`` on ``5_1_grt.odb`` with the global router's estimate and the project's SDC
read again, as the flow's repair sees it.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 rebuild (338a2e3)
     - 1.1, this run
   * - setup WNS after the tree (``cts_done``)
     - -4.0 ps
     - -59.1 ps
   * - global route overflow
     - 0
     - 0, 26.2% of the tracks used, M3 at 42.1%
   * - setup after the flow's repair at global route
     - +1.1 ps, 0 endpoints below 0
     - -46.6 ps, 1 endpoint below 0
   * - design area and utilization after global route
     - 15,895 um2, 55%
     - 15,209 um2, 55%

Miss 1: the next-row clock gate of launch
-----------------------------------------

The endpoint is the enable of the clock gate of launch's next-row register, both in 1.0 (+1.1 ps) and here::

    Startpoint: lch_ready[0] (input port clocked by clk)
    Endpoint: u_launch.u_next_gate.u_icg (rising clock gating-check end-point clocked by clk)
                       625.0 1131.7 v input external delay
      1   19.1  116.2   64.8 1196.5 v lch_ready[0] (in)
                101.8   11.9 1455.9 ^ u_launch.u_next_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                15.8    1.0 1528.5 ^ u_launch.u_next_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
                      -40.0 1488.5   clock uncertainty
                      -79.2 1409.2   library setup time
                              -46.6   slack (VIOLATED)

The input delay counts from the mean clock arrival at the registers (506.7 ps here), and the gate takes its clock at
278.5 ps, from a leaf of the register tree. Of the 625 ps that the budget leaves inside the block, the gate's early
clock, its 79 ps setup and the uncertainty take 347 ps, and the seven cells from ``lch_ready`` to the enable take the
rest and 47 ps more. The load condition of the next row depends on the beat transfer, so on ``lch_ready``. At the
fast corner the tree's taps step moved the free registers' mean arrival 32 ps later (1.0: 21 ps), which raises the
reference, and the path came out 47 ps short of 1.0's. We did not separate the causes further.

Fix (82120a9): the next-row register loads on a plain enable. Its 128 flops take their clock at the leaves, near the
mean, and lose no setup to a gate, at the cost of 128 multiplexers and of clocking the register in every cycle. The
bench gives the same result (16 of 16, 8,256 cycles). The plan's list of gated registers did not include this one.

Miss 2: ras_ready after the port-path hold repair
-------------------------------------------------

``u_intake.ras_ready`` D was at -11.8 ps after the new port-path hold repair (``flow/scripts/port_hold.tcl``),
which had run with a setup guard of 0. On 1.0's global route the same repair had cut that path from 41.9 to 10.4 ps.
The repair's guard is judged before its buffers are placed and the routes redone, so it does not hold. The repair
now keeps 30 ps of setup slack (82120a9), and a path that it cannot mend within that stays below the hold margin
for the closing ECO.

Port-path hold repair on this run::

    port_hold: before, slow: port paths worst hold 21.09 ps, 0 endpoints below 20 ps
    port_hold: before, fast: port paths worst hold 10.29 ps, 130 endpoints below 20 ps
    [INFO RSZ-0032] Inserted 113 hold buffers.
    port_hold: after, slow: port paths worst hold 28.30 ps, 0 endpoints below 20 ps
    port_hold: after, fast: port paths worst hold 16.13 ps, 3 endpoints below 20 ps

Not checked: detailed route, extraction and sign-off of this database, and the hold drift on its wires. The tree
took 22 min and global route 33 min on eight threads beside the 1.0 rebuild.
