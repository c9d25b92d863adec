Release 1.3
===========

Release 1.3 of ``pwl`` is the ECO database of signoff-15 (``make status-eco`` and ``make signoff-eco`` at df06d1f,
on 1.2's database rebuilt from an empty build in the same folder) and the views committed with it:
``views/1.3/pwl_ss.lib`` and ``views/1.3/pwl_ff.lib``, with 1.2's ``views/pwl.lef`` and ``views/pwl.pins``, which
the ECO's views equal byte for byte. The GDS, netlist, SPEF and the SDC of each mode are rebuilt by ``make views`` from
that database and are not committed.

``signoff run signoff/pwl_eco.toml --release --out build/signoff/release-1.3 -j 14`` in signoff-15's checkout,
pulled to 7d03fc9 with the ``pwl_eco`` row of ``runs/signoff.csv`` committed there, 17 min 39 s beside a
``.ci/run``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  bench        16 of 16 items passed, 154 s
    PASS  coverage     3 of 3 items passed, 267 s
    PASS  frozen       7 of 7 items passed, 287 s
    PASS  lvs          7 of 7 items passed, 443 s
    PASS  mutants      2 of 2 items passed, 451 s
    PASS  gatesim      24 of 24 items passed, 703 s
    PASS  drc          3 of 3 items passed, 905 s
    PASS  clocks       16 of 16 items passed, 1042 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pwl_eco: 31 passed; not applicable: antenna, levels, faults

``report.json`` gives ``"release": true``. Its figures are signoff-15's: setup +30.7 ps, hold +6.7 ps, clock slew
59.38 ps at TT, port skew 42.8 ps at SS, IR drop 1.69% on ``VDD`` and 1.52% on ``VSS``, power 50.6 mW at TT, die
29,276 um2, 238 cells added to 1.2's database, 117 removed and none moved. At a release only the design's own bench
counts for mutants, and the patched bench catches 30 of 30 (one more proved equivalent) and 20 of 20 control
mutants.
