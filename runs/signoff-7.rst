Seventh whole sign-off: release 1.1 at c9e5340, stopped in the fill step
=========================================================================

We ran ``make signoff NUM_CORES=14 ROUTE_CORES=12`` on a clean clone of c9e5340 with an empty ``build/`` and an
empty HOME, with the locked limits beside the checkout. The commit carries the two flow fixes of signoff-6: the
second slew repair after global routing and the port register leaves. The run exited 2 after 104 min 43 s, in the
flow's fill step, before any sign-off check ran.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree and repair
     - port leaves: 22 delayed and 54 lifted in the first round, 1 and 6 in the second, 2 and 5 in the third; setup
       -2.5 ps, hold +9.9 ps (signoff-6: -6.0 ps and +9.2 ps)
   * - global route and repair
     - setup +1.10 ps, hold +10.00 ps; 0 slew and 0 capacitance violations before and after the second
       ``repair_design``; port paths at least 20 ps of hold at both corners after the port-path repair
   * - detailed route (12 threads)
     - 0 violations after 7 passes, 1 h 16 min, 30.5 GB peak
   * - fill (``5_3_fillcell``)
     - ``DPL-0005 Overlap check failed (3)``, ``DPL-0033``: the run stopped

Cause: the second ``repair_design`` in ``route_done.tcl`` works to the margins (25% on slew, 20% on capacitance),
so it changed cells although no pin was over the limits themselves, and the step did not legalize them. The flow's
own ``repair_design`` is followed by ``detailed_placement``; ours was not. c7c7df5 adds ``detailed_placement`` and a
``check_placement`` inside the incremental global route. A global route of this run's tree database with c7c7df5
(``do-5_1_grt`` in a scratch work folder, 14 threads) passed ``check_placement`` and kept setup at +1.10 ps, hold at
+10.00 ps and 0 slew violations; one port path fell to 19.39 ps of hold at the fast corner, still met.

Port skew on the routed base, by hand. To learn whether the leaf adjustment holds on the routed block, we took this
run's detailed-route result (with its three overlapping cells, before fill) as a variant ``probe``
(``5_route.odb`` copied from ``5_2_route.odb``), ran ORFS's ``do-6_report`` on it with the IR analysis left out
(``PWR_NETS_VOLTAGES`` and ``GND_NETS_VOLTAGES`` empty; with them, PSM-0069 stopped it on VDD connectivity, as no
fill was placed), and ran ``signoff run signoff/pwl.toml -D variant=probe --only timing``. This is no sign-off run:
the steps were by hand, the database has three overlaps and no fill, and only the timing group ran::

    PASS  parasitics   3 of 3 items passed, 103 s
    PASS  electrical   13 of 13 items passed, 103 s
    PASS  slack        36 of 36 items passed, 104 s
    PASS  corners      11 of 11 items passed, 104 s
    PASS  clocks       16 of 16 items passed, 579 s
    PASS  constrained  19 of 19 items passed, 580 s
    PASS  exceptions   3 of 3 items passed, 580 s
    PASS  sdc          21 of 21 items passed, 580 s

Port skew at SS in the functional mode was 55.7 ps against 62.5 (``u_read_xbar.head_row_q[19]``, 0 of 1,744 port
registers over; signoff-6: 68.2 ps, 194 over), 45.0 ps at TT and 39.3 ps at FF. Slew passed at every corner (signoff-6:
75 pins over). Setup was +2.4 ps (func, SS) and hold +5.2 ps (func, FF), both before any ECO. The port registers'
margin is 6.8 ps and the setup margin 2.4 ps: thin, and c7c7df5 moves a few cells after global route, so the next
run's figures may differ by a few picoseconds.

What is left for release 1.1: one ``make signoff`` from an empty build at c7c7df5 or later, about three hours on
this machine, with the views then committed and ``signoff run --release``.
