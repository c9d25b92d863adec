Third closing ECO: the routed repair with a second router run after DRT-1231
============================================================================

The routed branch of ``flow/scripts/eco.tcl`` as of 9e19428, on signoff-3's routed base (``6_final.odb``, the
database that signoff-4 also started from), with the pre-ECO parasitics of signoff-3, in a scratch work folder. In a
copy of the script, the flavor swaps were turned off and the routed branch was forced (``set hold_only 0``,
``set others_clean 0``). The one miss therefore went to the routed repair, as it did in signoff-3's first ECO try.
The runs were to find what a routed ECO costs on this block, and whether routing again after DRT-1231 works. Run A
ran on 4 threads (``NUM_CORES=4 ROUTE_CORES=4``) beside signoff-4, and run B on 12 after it.

Run A: a second router run in the same session
----------------------------------------------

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

The run was stopped there, 3 h 22 min after it began: the violations did not fall, and each pass of the router
takes about 1 h 45 min on 4 threads. The violations are M1 and M2 spacing, and they appear throughout the sweep of
the whole die. That is far more than three cleared nets would suggest. Run B below shows that they come from routing the cleared net
again, not from the session.

Run B: the named net cleared before the router's first run
----------------------------------------------------------

The same forced script, in a fresh session on 12 threads (``ROUTE_CORES=12``, as the flow pins it). Before the
router's first run, the script cleared the wires of the net on the pin that run A's router had named. This is how a
second try of the ECO from the routed database would go::

    eco: wires of net9979 on u_launch.g_head[1].value_q[1]$_DFF_P_/SE cleared, 32 pins
    eco: 1 cells added, resized or moved; 2 nets to route again
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 20% with 0 violations.
        elapsed time = 00:07:44, memory = 21814.82 (MB).
        Completing 40% with 645 violations.
        Completing 100% with 1586 violations.
        elapsed time = 00:35:50, memory = 27546.93 (MB).
    [INFO DRT-0199]   Number of violations = 1595.
    Metal Spacing      613    971      2      0
    [INFO DRT-0267] cpu time = 06:25:09, elapsed time = 00:35:50, memory = 27547.00 (MB), peak = 30358.71 (MB)

The router did not stop on DRT-1231 this time. But its first pass ended with the same 1,595 violations as run A's
second run, layer for layer. Routing ``net9979`` (32 pins, one of them that SE pin) again brings them, whichever
session does it.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - run A (4 threads)
     - run B (12 threads, net cleared first)
   * - cells changed by the repair
     - 1 hold buffer
     - 1 hold buffer
   * - pin access
     - 12 min 49 s; 18 min 53 s in the second run
     - 5 min 55 s
   * - router's first pass
     - stopped by DRT-1231 at 20% after 18 min; second run 1 h 44 min, 1,595 violations (M1 613, M2 971)
     - 35 min 50 s, 1,595 violations (M1 613, M2 971)
   * - router's second pass
     - 1,595 violations at 30% after 28 min; stopped
     - 36 min 18 s, 1,594 violations (M1 613, M2 971); stopped at the start of the third
   * - peak memory
     - 26.9 GB
     - 32.1 GB
   * - result
     - stopped after 3 h 22 min, no database written
     - stopped after 1 h 29 min, no database written

What follows from it:

- On this block, a routed ECO costs pin access and a full first pass of the router over the whole die, whatever the
  size of the change. For one buffer that
  was 42 minutes of routing on 12 threads before any violation was repaired. It is not bounded in time. The change
  stopped the router with DRT-1231 on a net that it did not touch. Routing that net again, in the same session or in
  a fresh one, left 1,595 spacing violations that the second pass did not reduce. A reroute in bounded time is
  therefore not met by the routed branch.
- The retry in the same session was taken out of ``eco.tcl`` again (ec7068c), so the stage fails at the first DRT-1231
  and does not spend hours first. A second try of the whole ECO with the named nets cleared, which run B stands for,
  was written and its control flow was tried with a stand-in router that raises DRT-1231. It was not committed,
  because run B shows that it would not converge either. The sign-off tool's notes on closing (``signoff help
  closing``, ASAP7) report a clean second run after clearing such nets on another block; on this block it was not.
- Not tried: placing the repair's new cells away from the pins that lose access, keeping the cleared net's old wire
  for the pins that still have access, and routing the changed nets in a scratch session with every other net held
  as special wiring.
- The misses that signoff-3 and signoff-4 met were hold misses only. The flavor swaps repair them without a wire, in
  6 minutes, and the routed branch was not needed.

The third of these, routing the changed nets with every other net held as special wiring, was taken up in eco-4. It
routed the same change in 14 seconds, in the same session.
