Third whole sign-off: make signoff from a clean checkout, SIGNOFF PASS
=====================================================================

``make signoff NUM_CORES=14 ROUTE_CORES=12`` on a clean clone of 739cb24, with an empty ``build/`` and the locked
limits beside the checkout, on this machine (15 cores, 47 GB). It rebuilt the block from the RTL to GDS, timed the
routed database, and stopped in its closing ECO. The steps after the pre-ECO timing run were then run again by hand,
with the same commands, once the ECO had a step that needs no routing. The signed database is the ``eco`` variant of
this run, and the sign-off run on it gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  electrical   13 of 13 items passed, 394 s
    PASS  slack        36 of 36 items passed, 414 s
    PASS  lvs          7 of 7 items passed, 551 s
    PASS  drc          3 of 3 items passed, 1106 s
    PASS  ir           2 of 2 items passed, 1140 s
    PASS  clocks       16 of 16 items passed, 1637 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS pwl: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` is not applicable because ``--record`` wrote ``runs/signoff.csv`` in this run.

What ran, in order
------------------

.. list-table::
   :header-rows: 1

   * - step
     - commit of the checkout
     - time
     - result
   * - synthesis to final report (ORFS stages, content-stamped)
     - 739cb24
     - 4 h 6 min, of which detailed route 3 h 1 min (7 passes, 21,793 to 0 violations, 29.1 GB)
     - flow's final report: setup +13.5 ps, hold +1.3 ps
   * - ``signoff run -D variant=base --only timing`` (pre-ECO)
     - 739cb24
     - 28 min
     - one hold miss at SS, in both modes: ``scan_in[3]`` to ``u_packer.g_entry[18].value_q[3]`` SI, -3.35 ps
   * - closing ECO, first try
     - b2088f7 (the clone was fast-forwarded to e5cfa42 and b2088f7 during the route; they change ``eco.tcl`` and run
       records only)
     - stopped after 21 minutes
     - the shift-mode miss took the routed path (1 hold buffer, 2 nets); the detailed route stopped with
       ``[ERROR DRT-1231] Pin u_launch.g_head[1].value_q[1]$_DFF_P_/SE does not have access point``, on a net the ECO
       had not touched, at 20% of its first pass and 22 GB. ``make signoff`` failed there.
   * - closing ECO, ``make eco`` with the pre-ECO parasitics
     - 80d8433 (``eco.tcl`` tries flavor swaps in both modes first; ``make signoff-check`` split out)
     - 6 min, then the final report and GDS of the variant
     - ``scan_in_buffer_3 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R``, hold at the SI pin -3.14 to +7.10 ps; no wire
       changed
   * - ``make views``
     - 80d8433
     - 10 min
     - the LEF and the pin order equal the committed ones; both Liberty models changed and were committed as 2f1d946
   * - ``make signoff-check`` (the sign-off run with ``--record``, read-in, slices, Vt mix, scan shift, four-state)
     - 2f1d946
     - 27 min for the sign-off run
     - SIGNOFF PASS; the scripts as listed below

So this is not a single unbroken ``make signoff``: the flow and the pre-ECO timing ran from the clean checkout of
739cb24, and the ECO, views and sign-off steps ran from the same checkout fast-forwarded to 2f1d946, whose changes
after 739cb24 are the closing ECO script, the split of the ``signoff`` target, the views and run records. No input of
a flow stage changed between the two.

The cause of the one miss
-------------------------

The miss is an input-port path: ``scan_in[3]`` feeds an SI pin behind the clock gate of ``u_packer.g_entry[18]``,
whose clock arrives 67 ps after the register that the port delay refers to. The ECO's swap of its input buffer to RVT
mends it without a wire.

Correction (signoff-4): this section first blamed ``shift_hold.tcl``, which holds only the reset pins' shift-mode paths
to the margin. That was wrong. Both modes give the scan inputs the same minimum input delay (0 from the mean clock
arrival), so the functional repair after global route already held this path to the 10 ps margin: it read +13.15 ps
at SS there. It lost 16.3 ps between the global-route estimate and the sign-off extraction. ``runs/signoff-4.rst``
gives the measurement.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2 (route-3's database, f42b521)
     - signoff-3
   * - setup slack, worst mode and corner (ps)
     - +9.5
     - +13.5 (func SS, ``u_launch.tk_chk_tile[0]`` to ``u_launch.active_slot_q[4]``)
   * - hold slack (ps)
     - +0.36
     - +7.4 (FF, ``scan_in[3]`` to ``u_packer.g_entry[18].value_q[3]`` SI)
   * - hold repair margin of the flow (ps)
     - 5
     - 10
   * - hold cells after the tree and global route, by class
     - 689 at the tree (sram 0, port 478, scan link 39, data 172)
     - 1,002 in the signed database (sram 0, port 596, scan link 152, data 254)
   * - clock slew at TT (ps, limit 60)
     - 49.7
     - 51.7
   * - port skew, ``clk`` at SS (ps, limit 62.5)
     - 50.3
     - 48.5
   * - static IR drop, VDD / VSS (limit 3%)
     - 1.50% / 1.83%
     - 1.50% / 1.83%
   * - DRC markers judged
     - 0
     - 0 (the deck ran on 62 of 308 windows)
   * - die area (um2)
     - 30,218
     - 30,218 (goal at most 31,176)
   * - cell area (um2)
     - 9,548
     - 9,576
   * - power at TT on the workload (mW)
     - 50.5
     - 50.5
   * - synthesized cells
     - 59,423
     - 59,423
   * - SLVT share
     - 5.8%
     - 5.7% of 63,245 logic cells
   * - utilization
     - 54.8%
     - 54.9%

The hold cells of signoff-2 were counted after the tree (cts-3); those of signoff-3 on the signed database, where the
43 hold buffers of the global-route repair are included. The count by class is from ``flow/scripts/cts_report.tcl`` on
the signed database, with parasitics estimated from placement.

The project's scripts on the signed database
--------------------------------------------

``make signoff-check`` ended with ``make signoff: the sign-off run and every script passed`` (exit 0):

- ``make read-in``: ``read_in: the views read in without a warning, and every path through the block is timed``. The
  top's ideal-clock hold on ``ras_valid`` reads -133.1 ps at SS and -113.9 ps at FF, the block's insertion delay (see
  the integration notes); the check judges that every path is present and timed, not this slack.
- ``check_slices: 4230 registers, the farthest 1.45 um from its site``
- ``design_figures: 63245 logic cells, LVT 19802, RVT 39818, SLVT 3625 (5.7%, limit 28.0%)``; core 214.272 x 133.920
  um, cells 9576.0 um2, macros 6179.7 um2, utilization 54.9%
- ``make scan-sim``: 12,489 scan flops, 1,680 shift cycles in Verilator, 9 passed, 0 failed
- ``make four-state``: ``rst_n`` low 32 clk cycles, ``presetn`` low 8 pclk cycles, 160 clk cycles checked after
  release, 8 passed, 0 failed

Files
-----

``runs/signoff.csv`` (18 figures) was written by this run. ``runs/units-4.png`` shows the signed database's cells
by unit. The release views under ``views/`` are those of this run (2f1d946).
