First whole sign-off
====================

``make signoff`` on a clean clone of 6ab8f4a, with an empty HOME, ``NUM_CORES`` = 8 and the detailed route on 12
threads. It rebuilt the block from the RTL to GDS (second routing record), ran ``signoff run signoff/pwl.toml -j 8
--record`` in both modes at SS, TT and FF, and then the project's own scripts on ``6_final.odb``. It took 4 h 34 min,
of which the detailed route took 2 h 43 min and the sign-off run 26 min.

Verdict
-------

The run gave ``SIGNOFF FAIL``: 23 checks passed, four failed (``drc``, ``slack``, ``clocks``, ``electrical``) and seven
had nothing to judge. signoff/pending did not exist yet. Each miss now has a row there with its figure::

    SIGNOFF FAIL pwl (not signed off): 23 passed; failed: drc, slack, clocks, electrical; not applicable: lock,
    frozen, antenna, rebuilt, levels, faults, record

A second whole run on the same database, with signoff/pending in place, gave ``SIGNOFF OPEN``, and its ``record``
check found every main figure within 2% of ``runs/signoff.csv``::

    SIGNOFF OPEN pwl (not signed off): 24 passed; open: drc, slack, clocks, electrical; not applicable: lock,
    frozen, antenna, rebuilt, levels, faults

Setup is met in both modes at every corner. The worst functional path at SS runs from the setup header register into
the first subtractor's alignment shifter, at +31.3 ps::

    Startpoint: u_setup.head_data_q[60]$_DFF_P_
    Endpoint: u_setup.u_sub_first.s1_shift_q[1]$_SDFF_PP1_
                                        1.5108   data arrival time
                             -0.0400    1.5670   clock uncertainty
                             -0.0441    1.5421   library setup time
                                        0.0313   slack (MET)

Passed: placement, size, structure, grid, design, equiv, macros, crossings, parasitics, corners, coverage, lvs, bench,
routing, exceptions, constrained, sdc, power (53.7 mW at TT), gatesim, rtl, ir, mutants and goals. ``lock`` had
nothing to compare in the clone, which has no lock folder beside it.

Misses
------

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - hold, func
     - -5.7 ps at FF, 2 endpoints
     - the scan link ``u_attr_store.gen_slot[44].base_q[0]`` to ``u_read_xbar.next_bank_q[3]`` SI, which the flow
       held at +5 ps on its own parasitics
   * - hold, shift
     - -44.6 ps at SS, -33.8 ps at FF, 2 to 4 endpoints
     - ``rst_n`` to ``u_core_reset.reset_meta_q`` D. The flow reads the functional constraints, in which the reset pins
       have no hold check, so nothing repaired this path for the shift mode, where the synchronizers are bypassed
   * - electrical slew
     - 383.6 ps against 320 at SS, 12 pins on three nets
     - clock gate enables (``u_core_regs.u_warp_gate``, ``u_attr_store.gen_slot[61].u_base_gate``) and one net of ten
       loads, whose routed wires are longer than the estimate that repair saw
   * - clock slew
     - 84.2 ps against 60 at TT, 4 of 12,537 clock pins
     - the far sinks of ``clknet_leaf_9_clk_regs``, a BUFx12 leaf with eight sinks
   * - drc M6.W.2
     - 221 markers in 69 of 345 windows
     - the grid's via stacks from the 0.12 um M5 straps to the 1.6 um M8 straps leave M6 landing pads 1.6 um tall,
       over the 0.64 um maximum
   * - drc V7.M7.EN.1
     - 39 markers
     - V7 enclosure by M7 in the same stacks

The shift-mode hold path::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_core_reset.reset_meta_q$_DFF_P_
                              0.0000    0.3678 ^ input external delay
                                        0.3987   data arrival time
                              0.0061    0.4433   library hold time
                                       -0.0446   slack (VIOLATED)

Own scripts
-----------

All passed on ``6_final.odb``:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - slice distance
     - 4,278 registers, the farthest 1.38 um from its site (at most 2 um)
   * - Vt mix and utilization
     - 69,321 logic cells, SLVT 4,361 (6.3%, at most 28%); 55.4% utilization
   * - scan shift
     - 9 chains flushed (1,555 to 1,559 flops on ``clk``, 80 on ``pclk``), 258 s
   * - four-state reset
     - 8 of 8 control outputs known after reset

Fixes
-----

- The two hold misses and the slew miss are routed-parasitic effects on a handful of nets. The closing ECO
  (``make eco``, ``flow/scripts/eco.tcl``) repairs them on the routed database with the sign-off run's SS and FF
  parasitics, repairs hold again under the shift constraints, and reroutes only the touched nets.
- The DRC markers come from the grid and need M6 and M7 straps under the M8 straps. That changes the floorplan
  stage, so it waits for the next full run.
- The clock slew needs the leaf split or its driver moved, which the ECO does not do yet.
