First closing ECO
=================

``make eco`` on the routed database of the first whole sign-off, with that run's SS and FF parasitics
(``flow/scripts/eco.tcl``, 4 threads). The run was stopped in its detailed route, so it produced no database, GDS or
sign-off figures.

Repair
------

With the sign-off parasitics read in, the session saw the same 12 slew misses as sign-off (worst 383.6 ps at
``u_core_regs.u_warp_gate.u_icg/ENA``) and the same functional hold miss (-5.7 ps). Repair then gave:

.. list-table::
   :header-rows: 1

   * - step
     - before
     - after
   * - slew (3 nets)
     - 12 pins over 320 ps
     - 5 buffers, 1 cell resized
   * - setup
     - +31.3 ps
     - +31.3 ps, no change
   * - hold, flow constraints (5 ps margin)
     - -5.7 ps, 128 endpoints under the margin
     - +5.0 ps, 128 hold buffers
   * - hold, shift constraints
     - -37.6 ps, 2 endpoints (``u_core_reset.reset_meta_q`` D)
     - unchanged (RSZ-0064, no buffer inserted)

::

    [INFO RSZ-0046] Found 2 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -37.614 | -46.290 | u_core_reset.reset_meta_q$_DFF_P_/D
        final |       0 |       0 |            0 |    +0.0% | -37.614 | -46.290 | u_core_reset.reset_meta_q$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    eco: 374 cells added, resized or moved; 822 nets to route again

Reroute
-------

The detailed route of the 822 touched nets on 4 threads reached 10% of its first pass in 16 minutes, so the whole pass
would have taken over 2.5 hours. The router visits the whole die in its first pass even when few nets lack wires.
We stopped the run.

Next
----

- Run the reroute on 12 threads, as the main detailed route does.
- Mend the two reset-pin hold endpoints by inserting delay cells at their D pins (``insert_buffer -load_pins`` with
  ``-buffer_name`` and ``-net_name``), since the repair does not buffer them.
- Split ``clknet_leaf_9_clk_regs`` for the clock slew miss, which this script does not touch yet.
- Give the ECO variant its own whole sign-off run (``signoff run signoff/pwl.toml -D variant=eco``).
