Release 1.1
===========

Release 1.1 of ``pwl`` is the ECO database of signoff-9 (``make signoff`` at 2392b72 over the build of signoff-8,
which ran from an empty build on a clean clone of 6e4894d) and the views committed in 381de4c: ``views/pwl.lef``,
``views/pwl_ss.lib``, ``views/pwl_ff.lib`` and ``views/pwl.pins``. The GDS, netlist, SPEF and the SDC of each mode are
rebuilt by ``make views`` from that database and are not committed.

``signoff run signoff/pwl.toml -D variant=eco --release -j 12 --out build/signoff/release`` in the same checkout,
pulled to 381de4c, with the ``runs/signoff.csv`` committed there, 11 min 9 s::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  bench        16 of 16 items passed, 93 s
    PASS  slack        36 of 36 items passed, 133 s
    PASS  lvs          7 of 7 items passed, 222 s
    PASS  power        4 of 4 items passed, 339 s
    PASS  routing      6 of 6 items passed, 421 s
    PASS  gatesim      24 of 24 items passed, 475 s
    PASS  ir           2 of 2 items passed, 497 s
    PASS  mutants      2 of 2 items passed, 560 s
            note: survivor 15 (all): rtl/pwl_warp_table.sv:117: u_warp_table.g_record[20].alloc_value_q[3] stuck at 1
    PASS  drc          3 of 3 items passed, 568 s
    PASS  clocks       16 of 16 items passed, 660 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pwl: 30 passed; not applicable: frozen, antenna, levels, faults

The same command on signoff-10's database, the run from an empty build at 381de4c, with ``-j 14``, gave the same
result in 10 min 23 s: ``SIGNOFF PASS pwl: 30 passed``, ``record`` 20 of 20, the same mutant survivor.

``report.json`` gives ``"release": true`` and no check left unrun in both. Its figures are signoff-9's: setup +1.1 ps, hold
+4.7 ps, port skew 56.6 ps at SS, IR drop 1.69% on ``VDD`` and 1.52% on ``VSS``, power 50.5 mW at TT, die 29,276 um2,
no DRC marker judged, LVS clean. The ``record`` check holds all 20 compared figures within 2% of
``runs/signoff.csv``.

At a release only the design's own bench counts for mutants. It catches 29 of 30 (96.7%, at least 85) and 20 of 20
control mutants. The survivor is bit 3 of warp record 20's allocation age stuck at 1, which the launch-order bench
catches (``runs/verify-1.rst``); with it, ``make signoff`` counted 30 of 30.

.. image:: final-2.png
   :width: 600

The picture is the signed GDS, drawn by ``flow/scripts/final_picture.py`` (the script of ``make final-picture``, run
on the ``eco`` variant's ``6_final.gds``).

Not applicable and why, as the run states: ``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has
no antenna rules), ``levels`` (no macro is a hardened block), ``faults`` (no project-specific fault is listed).
