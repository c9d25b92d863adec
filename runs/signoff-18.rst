signoff-18: release 1.2 signed off at ed0eec1, with sign-off's faults check
===========================================================================

ed0eec1 adds an extra bench for error events around a core reset (``tests/pwl_reset_errors_tb.sv``) and a
``[[fault]]`` in both sign-off configurations. The fault is the error event register left out of the core reset. It
must make ``make reset-errors`` (1.2) or ``make eco-reset-errors`` (1.3) fail. The RTL, constraints and flow are
those of 03e9ff0, so this run also checks that adding the faults check does not break sign-off.

The run
-------

The build folder was empty at 06:10. On a clean clone of ed0eec1, ``make signoff NUM_CORES=14 ROUTE_CORES=12`` ran
with the locked limits beside it and an empty HOME. CI ran beside its synthesis and placement. 1.2's sign-off run and
its scripts ended before 09:55::

    PASS  faults       1 of 1 items passed, 111 s
    SIGNOFF PASS pwl: 30 passed; not applicable: frozen, antenna, levels, record
    make signoff: the sign-off run and every script passed

``faults`` is the only check added since signoff-17, where it had nothing to judge. Its item reads "the command exited
with 2 and printed 'ERR_STATUS reads'". Every figure matches signoff-17's 1.2: setup +29.6 ps, hold +5.1 ps, TT clock
slew 59.51 ps, port skew at SS 55.9 ps, IR drop 1.69%, power 50.6 mW, cell area 8,945.6 um2, 54,230 synthesized and
59,004 placed cells, and 23,780 excepted endpoints. ``--record`` left ``runs/signoff.csv`` unchanged, and
``rebuilt`` passed, so the committed views are the ones this commit builds. The scan shift passed on 9 of 9 chains and
the four-state check on 8 of 8 outputs.

The 1.3 ECO ran beside 1.2's sign-off. Its three route sessions left 17, 1 and 0 violations, as in signoff-17. At
10:38, as this record was written, its whole-die router check was still running, so 1.3's sign-off (``make
signoff-eco``) has no result from this run. 1.3's last full sign-off is still signoff-17's.

The faults check on both configurations
---------------------------------------

At ed0eec1, ``signoff run --only faults`` passed on ``signoff/pwl.toml`` (88 s) and on ``signoff/pwl_eco.toml``
(90 s). With the fault planted, both seeds of the new bench fail three times. The releases and the stray component
beat at edge n-1 leave ``ERR_STATUS`` at ``f0`` and ``100``, and the reads at edge n leave ``0f``. Each should read 0.
CI at ed0eec1 passed in 17 min 58 s beside this run's synthesis and placement, and ran the faults check on both
configurations.
