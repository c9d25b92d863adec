signoff-15: release 1.2 from an empty build, and release 1.3's ECO in the same build
=====================================================================================

The build folder was empty at 00:03. On a clean clone of bf7014d we ran ``make cts NUM_CORES=6 ROUTE_CORES=12``
(35 min) and ``make final NUM_CORES=14 ROUTE_CORES=12`` (102 min, 94 of them in 1.2's detailed route). The clone was
then pulled to 538714a, whose changes from bf7014d touch no input of those stages, and ``make signoff NUM_CORES=14
ROUTE_CORES=12`` ran in the same build::

    synth: 341 inputs unchanged, results kept

So every stage of 1.2 was built from an empty folder, but in three calls of make at two commits, not in one
``make signoff``. The routed database has the size and the router's violation counts of signoff-13's (19,397,
2,340, 1,626, 48, 2, 2, 0). It differs from it in bytes only where the source paths that Yosys keeps name the
clone's folder.

Release 1.2
-----------

Release 1.2 passed, with every script, in 38 minutes::

    SIGNOFF PASS pwl: 29 passed; not applicable: frozen, antenna, levels, faults, record
    make signoff: the sign-off run and every script passed

Its figures are signoff-11's: setup +30.8 ps, hold +6.7 ps, 8,945.7 um2 of cells, 59,005 logic cells with 6.8% SLVT,
slice registers within 1.38 um, 9 of 9 scan chains and 8 of 8 four-state outputs. ``runs/signoff.csv`` was left
unchanged by the ``--record``, since every figure equals the recorded row.

Release 1.3: killed for memory
------------------------------

``make status-eco`` ran beside 1.2's sign-off run, as ``make signoff`` starts them. Its edit and hold gave the
figures of status-eco-3, and then the router's check of 1.2's block, on 14 threads, was killed::

    bash: line 1:  4159 Killed    /usr/local/bin/openroad -exit -no_init -threads 14 -no_splash .../status_eco_drc_base.tcl
    Out of memory: Killed process 4159 (openroad.bin) total-vm:38392420kB, anon-rss:37349640kB

In status-eco-3 the same check ran alone. The whole-block check grows with its thread count (about 20 GB on 3
threads in status-eco-2), so the check sessions now run on ``ECO_CHECK_CORES`` = 4 threads (df06d1f). A check's
markers do not depend on its thread count. ``make signoff-eco`` then stopped on the missing ECO database, and the run
exited 2.

Release 1.3 after the fix
-------------------------

The clone was pulled to df06d1f, and ``make status-eco NUM_CORES=14 ROUTE_CORES=12`` (74 min 36 s) and ``make
signoff-eco`` ran in the same build. Every step gave status-eco-3's figures: 29 isolation buffers, route sessions
of 470 and 486 nets (20 violations, then 0), and the router's checks on 4 threads found the same markers as on 14
(818, 144 new and 118 confirmed, then 1, then 0). The clock-leaf check read 59.38 ps at ``comp_count_q[16]`` with no
register clock pin over 60 ps, so no remedy ran. The netlist equals status-eco-3's byte for byte, and the views
equal ``views/1.3`` and 1.2's LEF and pin order::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 229 s
    PASS  electrical   13 of 13 items passed, 168 s
    PASS  clocks       16 of 16 items passed, 730 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pwl_eco: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (this build)
     - 1.3 (this build)
   * - setup, hold (worst of both modes, SS, TT, FF)
     - +30.8 ps, +6.7 ps
     - +30.7 ps, +6.7 ps
   * - TT clock slew, port skew at SS
     - 59.44 ps, 42.6 ps
     - 59.38 ps, 42.8 ps
   * - SS slew, worst pin (limit 0.32 ns)
     - 0.310 ns at ``_55479_/A2``
     - 0.310 ns at the same pin
   * - IR drop, VDD and VSS
     - 1.69%, 1.52%
     - 1.69%, 1.52%
   * - cells added, removed, resized, moved, nets rerouted
     - 
     - 238, 117, 0, 0, 603
   * - cell area, logic cells, SLVT share
     - 8,945.7 um2, 59,005, 6.8%
     - 8,955.8 um2, 59,126, 6.9%
   * - power on the workload at TT
     - 50.6 mW
     - 50.6 mW

The read-in, slice (1.38 um), Vt mix, scan shift (9 of 9 chains) and four-state (8 of 8) scripts passed on the ECO
database::

    make signoff-eco: the ECO's sign-off run and every script passed

``make signoff-eco`` took 17 min 30 s. ``runs/signoff.csv`` gained the ``pwl_eco`` row of this run (7d03fc9).
