Second whole sign-off: SIGNOFF PASS on the one-lane block
=========================================================

``signoff run signoff/pwl.toml -D variant=base -j 14 --record`` on the routed database of route-3, in the run's clone
at f42b521 (the scripts of the stages as in route-3), 27 minutes::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  rebuilt      4 of 4 items passed
    SIGNOFF PASS pwl: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` is not applicable there because the clone has no locked copy beside it; the limits file is the locked one.
``record`` is not applicable because ``--record`` wrote ``runs/signoff.csv`` in this run. A first run without
``--record`` on the same database failed only on ``record`` (two-lane figures in the old CSV) and on six pending rows
under which nothing failed any more (hold in both modes, slew, clock slew, M6.W.2, V7.M7.EN.1), so the pending list
was removed.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1 (two lanes, 6ab8f4a)
     - signoff-2
   * - setup slack, worst mode and corner (ps)
     - +31.3
     - +9.5
   * - hold slack (ps)
     - -44.6
     - +0.36
   * - DRC markers
     - 260
     - 0
   * - synthesized cells
     - 62,487
     - 59,423
   * - die area (um2)
     - 31,176
     - 30,218
   * - cell area (um2)
     - 10,239
     - 9,548
   * - power at TT on the workload (mW)
     - 53.7
     - 50.5
   * - setup cycles per component
     - 2 (two lanes)
     - 4.00

The project's scripts on the same ``6_final.odb``, all passing: ``make scan-sim`` 9 passed, 0 failed; ``make
four-state`` 8 passed, 0 failed; ``make read-in`` exit 0; ``check_slices: 4230 registers, the farthest 1.45 um from
its site``; ``design_figures: 62969 logic cells, LVT 19800, RVT 39531, SLVT 3638 (5.8%, limit 28.0%)``, utilization
54.8%.

What this run is not: it is not one ``make signoff`` from a clean checkout. The stages were driven one by one in the
clone (route-3), the closing ECO stage was not run (the base database had nothing for it to repair), and sign-off was
run on the ``base`` variant. Hold slack is 0.36 ps, so a rebuild at a later commit, whose tree differs (cts-3), may
need the ECO.
