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

Port skew was not judged by sign-off in this run. From the placement estimate after the tree, every ``rd_rsp_data``
register came within 45 ps of the mean at SS, and the latest port register was ``issue_bank_q[15]`` at 80 ps after
the mean (signoff-6's tree: 111 ps, which sign-off read as 68 ps on the routed block against the 62.5 ps bar). We
also extracted the routed databases of signoff-6 and this run in OpenROAD with the platform's RC rules. That
session's port register spread (-54.5 to +37.7 ps at SS for signoff-6) does not match sign-off's (-67 to +68 ps),
so it decides nothing. We list it here, and this run's -35.4 to +36.2 ps from the same session is no pass.

What is left for release 1.1: one ``make signoff`` from an empty build at c7c7df5 or later, about three hours on
this machine, with the views then committed and ``signoff run --release``.
