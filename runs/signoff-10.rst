Tenth whole sign-off: release 1.1 from an empty build at 381de4c, SIGNOFF PASS
==============================================================================

We ran ``make signoff NUM_CORES=14 ROUTE_CORES=12`` on a clean clone of 381de4c (the commit that holds release
1.1's views) with an empty ``build/`` and an empty HOME, with the locked limits beside the checkout. A ``.ci/run``,
signoff-9's release run and ``make hold-drift`` shared the machine with it from synthesis to the clock tree; its
detailed route ran alone. The run went from start to end without a step by hand and exited 0 after 152 min 11 s::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        36 of 36 items passed, 141 s
    PASS  lvs          7 of 7 items passed, 229 s
    PASS  routing      6 of 6 items passed, 365 s
    PASS  drc          3 of 3 items passed, 450 s
    PASS  ir           2 of 2 items passed, 503 s
    PASS  clocks       16 of 16 items passed, 616 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS pwl: 29 passed; not applicable: frozen, antenna, levels, faults, record
    ...
    make signoff: the sign-off run and every script passed

Every figure repeats signoff-8 and signoff-9, as the flow runs at fixed thread counts: tree setup -2.5 ps, global
route +1.10 ps, detailed route 19,888 violations after the first pass and 0 after the seventh (1 h 26 min, 27.8 GB), the same pre-ECO miss
of -5.09 ps, and the same ECO of one flavor swap with no wire changed. ``rebuilt`` passed, so the views that this
run wrote equal the committed ones byte for byte, and the ``runs/signoff.csv`` that it recorded equals the committed
one. Every project script passed: read-in, slices (4,230 registers, farthest 1.45 um), scan shift (9 of 9 chains),
four-state (8 of 8 outputs) and the design figures (SLVT 6.8%).

Sign-off's 103 figures equal signoff-9's but for the bench's simulation time: setup +1.1 ps, hold +4.7 ps, port skew
56.6 ps at SS, IR drop 1.69% and 1.52%, power 50.5 mW, cell area 8,966.7 um2.
