Twelfth whole sign-off: release 1.2 at 93bf560 over signoff-11's build, SIGNOFF PASS
====================================================================================

We pulled 93bf560 (533bf73's views and figures, and the records of signoff-11 and release-1.2) into signoff-11's
checkout and ran ``make signoff NUM_CORES=14 ROUTE_CORES=12`` again, with the same empty HOME and the locked limits
beside it. Every ORFS stage printed ``N inputs unchanged, results kept``, so the routed database is signoff-11's.
The pre-ECO timing group, the closing ECO, its final report and GDS, the views and the whole sign-off run were made
again. The run exited 0 after 33 min 1 s::

    synth: 341 inputs unchanged, results kept
    ...
    final: 325 inputs unchanged, results kept
    eco: 0 slew and 0 capacitance misses, setup 31.4 ps, hold 6.7 ps (floor 0.0), 0 shift-mode hold misses
    eco: nothing to repair, the routed database is written unchanged
    ...
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  slack        36 of 36 items passed, 123 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS pwl: 29 passed; not applicable: frozen, antenna, levels, faults, record
    ...
    make signoff: the sign-off run and every script passed

``rebuilt`` passed, so the views that this run wrote equal the ones committed in 533bf73 byte for byte, and the
``runs/signoff.csv`` that it recorded equals the committed one (the checkout was left clean). Every project script
passed: read-in, slices (4,230 registers, farthest 1.38 um), scan shift (9 of 9 chains), four-state (8 of 8
outputs) and the design figures (SLVT 6.8%).

This shows ``make signoff`` passing at a commit that holds release 1.2's views, over a build whose stages match that
commit by content. Not run: the same command from an empty build at 533bf73 or later, which would take about
150 minutes on an idle machine. Release 1.1 had that run (signoff-10); release 1.2 does not yet.
