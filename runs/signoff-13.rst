Thirteenth whole sign-off: release 1.2 from an empty build at edf508d, SIGNOFF PASS
==================================================================================

We cloned edf508d (1.2's RTL, flow and views of 533bf73, with later records only) into a clean checkout, pointed
``build`` at an empty folder and ran ``make signoff NUM_CORES=10 ROUTE_CORES=12`` with an empty HOME and the locked
limits beside it. Ten cores rather than fourteen left room for the release 1.3 ECO work on the same machine. The
stage records leave ``NUM_CORES`` out, and the detailed router ran on its pinned twelve threads. The run was not
interrupted and exited 0 after 164 min 45 s::

    [INFO DRT-0199]   Number of violations = 19397.
    [INFO DRT-0199]   Number of violations = 2340.
    [INFO DRT-0199]   Number of violations = 1626.
    [INFO DRT-0199]   Number of violations = 48.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    eco: nothing to repair, the routed database is written unchanged
    ...
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        36 of 36 items passed, 121 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS pwl: 29 passed; not applicable: frozen, antenna, levels, faults, record
    ...
    make signoff: the sign-off run and every script passed

The detailed route took the same passes as signoff-11, and every figure repeated: setup +30.8 ps, hold +6.7 ps,
clock slew 59.44 ps at TT, IR drop 1.69%, power 50.6 mW, cell area 8,945.7 um2, 59,005 placed cells. ``rebuilt``
passed and the checkout was left clean, so the views equal the committed ones byte for byte and ``runs/signoff.csv``
came out unchanged. Every project script passed: read-in without a warning, slices (4,230 registers, farthest
1.38 um), scan shift (9 of 9 chains), four-state and the design figures (SLVT 6.8% of 59,005).

This is the run that release 1.2 lacked: one unbroken ``make signoff`` from an empty build at a commit that holds
its views. Its build is kept for the release 1.3 ECO.
