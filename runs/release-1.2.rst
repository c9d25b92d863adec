Release 1.2
===========

Release 1.2 of ``pwl`` is the database of signoff-11 (``make signoff`` from an empty build on a clean clone of
fd0b61a, which needed no closing ECO, so its ``eco`` variant is the routed database written through) and the views
committed in 533bf73: ``views/pwl.lef``, ``views/pwl_ss.lib``, ``views/pwl_ff.lib`` and ``views/pwl.pins``. The LEF
and the pin order equal 1.1's. The GDS, netlist, SPEF and the SDC of each mode are rebuilt by ``make views`` from
that database and are not committed.

``signoff run signoff/pwl.toml -D variant=eco --release --out build/signoff/release -j 14`` in the same checkout,
pulled to 533bf73, with the ``runs/signoff.csv`` committed there, 11 min 53 s beside a ``.ci/run``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  bench        16 of 16 items passed, 86 s
    PASS  slack        36 of 36 items passed, 138 s
    PASS  lvs          7 of 7 items passed, 216 s
    PASS  routing      6 of 6 items passed, 398 s
    PASS  gatesim      24 of 24 items passed, 443 s
    PASS  drc          3 of 3 items passed, 544 s
    PASS  ir           2 of 2 items passed, 560 s
    PASS  mutants      2 of 2 items passed, 578 s
            note: survivor 8 (all): rtl/pwl_packer.sv:190: u_order_table.tk_issue_tile[5] inverted (Yosys's
            $memrd_v2, pin DATA, bit 9 of 23)
    PASS  clocks       16 of 16 items passed, 700 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pwl: 30 passed; not applicable: frozen, antenna, levels, faults

``report.json`` gives ``"release": true`` and no check left unrun. Its figures are signoff-11's: setup +30.8 ps,
hold +6.7 ps, port skew 42.6 ps at SS, clock slew 59.4 ps at TT, IR drop 1.69% on ``VDD`` and 1.52% on ``VSS``,
power 50.6 mW at TT, die 29,276 um2, no DRC marker judged, LVS clean. The ``record`` check holds all 20 compared
figures within 2% of ``runs/signoff.csv``.

At a release only the design's own bench counts for mutants. It catches 29 of 30 (96.7%, at least 85) and 20 of 20
control mutants. The survivor inverts bit 5 of the tile index on the order table's issue port, which swaps the
entries of tile t and tile t + 32 and changes no output, the same survivor as in release 1.0. Release 1.1's
survivor, a bit of a record's allocation age, is gone with the age.

.. image:: final-3.png
   :width: 600

The picture is the signed GDS, drawn by ``flow/scripts/final_picture.py`` (the script of ``make final-picture``, run
on the ``eco`` variant's ``6_final.gds``).

Not applicable and why, as the run states: ``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has
no antenna rules), ``levels`` (no macro is a hardened block), ``faults`` (no project-specific fault is listed).

Not run: ``make signoff`` at 533bf73, from an empty build or over this one, which would show the command itself
passing at the commit that holds the views.
