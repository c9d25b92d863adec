Release 1.0
===========

Release 1.0 of ``pwl`` is the signed database of signoff-3 (the ``eco`` variant of ``make signoff`` from a clean clone
of 739cb24, closing steps at 2f1d946) and the views committed in 2f1d946: ``views/pwl.lef``, ``views/pwl_ss.lib``,
``views/pwl_ff.lib`` and ``views/pwl.pins``. The GDS, netlist, SPEF and the SDC of each mode are rebuilt by
``make views`` from that database and are not committed.

``signoff run signoff/pwl.toml --release -j 8 --out build/signoff/release`` in the same checkout (2f1d946, with the
``runs/signoff.csv`` that signoff-3 recorded, equal to the one committed in 01c422e), 30 minutes::

    PASS  slack        36 of 36 items passed, 458 s
    PASS  lvs          7 of 7 items passed, 532 s
    PASS  ir           2 of 2 items passed, 1511 s
    PASS  gatesim      24 of 24 items passed, 1542 s
    PASS  drc          3 of 3 items passed, 1713 s
    PASS  mutants      2 of 2 items passed, 1785 s
    PASS  clocks       16 of 16 items passed, 1808 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pwl: 30 passed; not applicable: frozen, antenna, levels, faults

``report.json`` gives ``"release": true`` and no check left unrun. Its figures equal signoff-3's: setup +13.5 ps,
hold +7.4 ps, IR drop 1.50% on ``VDD`` and 1.83% on ``VSS``, power 50.5 mW at TT, die 30,218 um2, no DRC marker
judged and LVS clean. The ``record`` check holds all 20 compared figures within 2% of ``runs/signoff.csv``.

Not applicable and why, as the run states: ``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has
no antenna rules), ``levels`` (no macro is a hardened block), ``faults`` (no project-specific fault is listed).
