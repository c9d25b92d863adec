Release 1.3 ECO, third run: isolation buffers and guarded clock leaves
======================================================================

We ran ``make status-eco NUM_CORES=10`` on a clean clone of bf7014d, in a copy of signoff-14's build (1.2 signed
off there at db2189a, its stages and signed database unchanged since), then ``make views`` into
``build/views-1.3``. The bench patch of 34c6f81 was applied to the same clone with ``make eco-src`` before the
sign-off run, and ``make signoff-check-eco NUM_CORES=10`` ran last. The ECO's route sessions ran on 14 threads.

Cause and fix
-------------

The sign-off run of status-eco-2 failed ``electrical`` on four pins of one net, all at SS::

    eco13_eco_cell_65/D                   320.00  367.98  -47.98 (VIOLATED)
    place9287/A                           320.00  350.23  -30.23 (VIOLATED)
    u_allocator.slot_prim_q[0][85]$_DFFE_PP_/SI  320.00  342.68  -22.68 (VIOLATED)
    u_allocator.any_reserved$_SDFF_PP0_/QN  320.00  342.58  -22.58 (VIOLATED)

The net is ``any_reserved``'s, driven by a scan flop (``SDFHx1_ASAP7_75t_L``) at x 152 um. The patch gave it one new
load, an ``AND5x1`` of the copied ``apb_pslverr`` cone placed at x 33 um among the APB cells, so the routed net
carried 24.7 fF of wire. The net is a 1.2 net, so the edit's repair left it alone (design review E-17). A count on
status-eco-2's edit database, after legalization, found 31 such 1.2 nets with a new load more than 20 um from the driver and beyond every 1.2
load, the worst ``any_reserved`` (124 um) and the handshake's held address bits 2 to 5 (75 to 87 um).

The edit now moves those new loads behind a ``BUFx2_ASAP7_75t_L`` placed beside the driver, and the repair treats
the buffer's net as a new net. 29 nets took one, since the edit counts on the places before legalization.
The placement estimate of the new paths moved by under 1 ps (``acc_addr[2]`` to ``rsp_rdata[0]``, +310.6 to
+309.9 ps). The route sessions kept the guard of both clock leaves of ``u_core_regs`` from status-eco-2.

The ECO's steps
---------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - edit (1 min)
     - 209 cells and 209 nets copied for 44 roots, 29 isolation buffers, 117 cells removed, 470 nets to route
   * - hold at FF
     - worst hold through new cells 34.7 ps in both modes, no hold cell added
   * - route session 1 (22 min with the base check)
     - 470 nets, 20 violations left, 16 held nets named
   * - route session 2 (7 min)
     - 486 nets, violations 763, 110, 64, 18, 18, 0
   * - router's check, patches
     - 118 confirmed corner-spacing markers, 118 patches; then 1 confirmed, 1 patch; then 0 confirmed of 27 new
   * - fill and its check
     - 0 confirmed, 0 of the new markers in the 486 boxes around the changed nets
   * - clock-leaf check (TT)
     - 59.38 ps at ``comp_count_q[16]``, 0 register clock pins over 60 ps, so the remedy did not run
   * - ``make status-eco`` in all
     - 59 min 32 s; ``make views`` 3 min 5 s

Results
-------

Sign-off (``make signoff-check-eco``, 17 min 53 s)::

    FAIL  frozen       6 of 7 items passed, 208 s
            fail listed: 2 frozen.except names that match no change: clkbuf_2_3_0_u_core_regs.comp_clk, clkbuf_2_3__f_u_core_regs.u_warp_gate.gclk
    SIGNOFF FAIL pwl_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, levels, faults, record

Every other check passed, among them ``electrical``, ``clocks``, ``coverage``, ``bench``, ``gatesim``, ``equiv``,
``drc``, ``lvs`` and ``rebuilt`` (LEF and pin order byte-equal to 1.2's, the two Liberty views equal to those now
in ``views/1.3``). The two leaf drivers were listed for a remedy that did not run, and sign-off fails an entry that
matches no change, so they were taken out of ``frozen.except``. With that list, ``signoff run signoff/pwl_eco.toml
--only frozen,goals`` on the same database passed ``frozen`` (7 of 7). Its ``goals`` errors there only because the
figures of the other checks were not measured in that run. The read-in, slice, Vt mix, scan shift (9 of 9 chains) and
four-state (8 of 8) scripts passed.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (signoff-14)
     - 1.3, status-eco-2
     - 1.3, this run
   * - setup, hold (sign-off, worst of both modes and three corners)
     - +30.8 ps, +6.7 ps
     - +30.6 ps, +6.7 ps
     - +30.7 ps, +6.7 ps
   * - SS slew, worst pin (limit 0.32 ns)
     - pass
     - 0.368 ns, 4 pins over
     - 0.310 ns (``_55479_/A2``, a 1.2 pin with the same slew in 1.2), 0 over
   * - TT clock slew, worst register clock pin (limit 60 ps)
     - 59.44 ps
     - 62.09 ps at ``warp_count_q[12]`` after the remedy
     - 59.38 ps at ``comp_count_q[16]``, no remedy
   * - port skew at SS
     - 42.6 ps
     - 57.0 ps
     - 42.8 ps (functional), 57.2 ps (shift, limit 500)
   * - static IR drop, VDD and VSS
     - 1.69%, 1.52%
     - 1.69%
     - 1.69%, 1.52%
   * - cells added, removed, resized, moved, nets rerouted
     - 
     - 209, 117, 2, 0, 584
     - 238, 117, 0, 0, 603
   * - allocator loop at SS, flow extraction (``make eco-timing``)
     - 283.3 ps
     - 280.8 ps
     - 280.2 ps
   * - ``STATUS`` read from ``free_slot_q``, slack at SS and at FF
     - 
     - 477.0 ps
     - 461.1 ps, 154.5 ps
   * - paths through new cells, worst setup at SS and hold at FF
     - 
     - 252.7 ps, 36.3 ps
     - 252.2 ps, 37.5 ps
   * - logic cells, SLVT share, utilization
     - 59,005, 6.8%, 55.0%
     - not run
     - 59,126, 6.9%, 54.5%
   * - slice registers, farthest from its site
     - 1.38 um
     - not run
     - 1.38 um
   * - power on the workload at TT
     - 50.6 mW
     - 50.6 mW
     - 50.6 mW

Not run here: ``signoff run --release`` and ``make signoff`` from an empty build. The sign-off run's rows went to
the clone's ``runs/signoff.csv`` and were not committed.
