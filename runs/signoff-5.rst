Fifth whole sign-off: make signoff after the held-net ECO, SIGNOFF PASS
=======================================================================

We ran ``make signoff NUM_CORES=10 ROUTE_CORES=12`` on a clean clone of d5cc818, with the locked limits beside the
checkout. Like signoff-4, its ``build/`` was a copy of signoff-3's build as signoff-4 left it. The run repeats
signoff-4 at the commit that brings the held-net reroute into the closing ECO (eco-4) and the ``eco-hold-check``
targets. It went from start to end without a step by hand and exited 0 after 61 min 58 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  slack        36 of 36 items passed, 268 s
    PASS  lvs          7 of 7 items passed, 378 s
    PASS  drc          3 of 3 items passed, 1072 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS pwl: 29 passed; not applicable: frozen, antenna, levels, faults, record
    make signoff: the sign-off run and every script passed

.. list-table::
   :header-rows: 1

   * - step
     - clock time
     - result
   * - the six flow stages
     - 07:00 to 07:01
     - each printed ``N inputs unchanged, results kept``
   * - pre-ECO timing (``signoff run -D variant=base --only timing``)
     - to 07:20
     - ``fail hold/func/SS`` and ``fail hold/shift/SS``: -3.35 ps, ``scan_in[3]`` to
       ``u_packer.g_entry[18].value_q[3]`` SI, as in signoff-4
   * - closing ECO, final report and GDS
     - to 07:34
     - one flavor swap, ``scan_in_buffer_3`` BUFx2 L to R, hold -3.14 to +7.10 ps, no wire changed
   * - ``make views``
     - to 07:39
     - LEF, pin order and SS and FF Liberty byte-equal to the committed views
   * - ``make signoff-check``
     - to 08:02
     - SIGNOFF PASS with 29 checks. Read-in, slices 1.45 um, SLVT 5.7%, utilization 54.9%, scan shift 9 of 9 and
       four-state 8 of 8 all passed. ``--record`` wrote ``runs/signoff.csv`` unchanged.

The figures equal signoff-4's: setup +13.5 ps, hold +7.4 ps, die 30,218 um2, cells 9,576 um2 and 50.5 mW. The routed
branch of the ECO did not run here, because the flavor swap mended the one miss. eco-4 exercised that branch on the
same base.
