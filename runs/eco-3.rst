Third closing ECO: the routed repair with a second router run after DRT-1231
============================================================================

The routed branch of ``flow/scripts/eco.tcl`` as of 9e19428, on signoff-3's routed base (``6_final.odb``, the
database that signoff-4 also started from) and the pre-ECO parasitics of signoff-3. It ran in a scratch work folder on
4 threads (``NUM_CORES=4 ROUTE_CORES=4``), beside signoff-4. In a copy of the script, the flavor swaps were turned off
and the routed branch was forced (``set hold_only 0``, ``set others_clean 0``), so that the one miss went to the
routed repair as it did in signoff-3's first ECO try. The run's purpose was to find what a routed ECO costs on this
block, and whether the second router run after DRT-1231 works.

The repair::

    eco: 0 slew and 0 capacitance misses, setup 13.5 ps, hold -3.1 ps (floor 0.0), 1 shift-mode hold misses
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 1 cells added, resized or moved; 2 nets to route again

The router, first run::

    [INFO DRT-0267] cpu time = 00:51:15, elapsed time = 00:12:49, memory = 3382.80 (MB), peak = 3411.91 (MB)   (pin access)
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 20% with 0 violations.
        elapsed time = 00:18:08, memory = 19404.41 (MB).
    [ERROR DRT-1231] Pin u_launch.g_head\[1\].value_q\[1\]$_DFF_P_/SE does not have access point
    eco: DRT-1231 on u_launch.g_head\[1\].value_q\[1\]$_DFF_P_/SE, the wires of net9979 removed

This is the same pin as in signoff-3's first ECO try, on a net that the repair had not touched, so the stop repeats.
The second run in the same session, with the wires of that pin's net removed::

    [INFO DRT-0267] cpu time = 01:15:24, elapsed time = 00:18:53, ...   (pin access again)
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 20% with 0 violations.
        Completing 30% with 645 violations.
        Completing 60% with 1006 violations.
        Completing 100% with 1586 violations.
        elapsed time = 01:44:14, memory = 25504.99 (MB).
    [INFO DRT-0199]   Number of violations = 1595.
    Viol/Layer          M1     M2     M3     M4
    Metal Spacing      613    971      2      0
    Recheck              0      3      4      2
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 30% with 1595 violations.
        elapsed time = 00:27:52, memory = 26403.37 (MB).

The run was stopped there, 3 h 22 min after it began: the violations did not fall, and each pass of the router takes
about 1 h 45 min on 4 threads. The violations are M1 and M2 spacing spread over the sweep of the whole die, far more
than the three nets that were cleared. The likely reading is that the router's second run in a session that had
stopped with an error does not start from a clean state. This was not tested further.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - this run
   * - cells changed by the repair
     - 1 hold buffer
   * - pin access, first and second run (4 threads)
     - 12 min 49 s; 18 min 53 s
   * - router's first pass, second run
     - 1 h 44 min, ending with 1,595 violations (M1 613, M2 971)
   * - peak memory
     - 26.9 GB
   * - result
     - stopped in the second pass with 1,595 violations; no database written

What follows from it:

- On this block, a routed ECO costs pin access and a full first pass of the router over the whole die, whatever the
  size of the change. That is 2 hours on 4 threads for one buffer, and it is not bounded, because the change can
  stop the router with DRT-1231 on a net it did not touch. The issue's requirement that the ECO's reroute finish in
  bounded time is therefore not met for the routed branch.
- A second router run in the same session does not mend DRT-1231. The retry was taken out of ``eco.tcl`` again, so that
  the stage fails at the first DRT-1231 and does not spend hours first. The sign-off tool's notes on closing (``signoff help
  closing``, ASAP7) report a clean second run after clearing those nets. Doing that in a fresh session, from a database written after the cleared wires, has
  not been tried.
- The misses that signoff-3 and signoff-4 met were hold misses only. The flavor swaps repair them without a wire, in
  6 minutes, and the routed branch was not needed.
