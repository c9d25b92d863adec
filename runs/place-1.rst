First placement
===============

The first full synthesis of the RTL (``SETUP_LANES`` = 2) gave 62,436 cells, of which 12,531 are flops and 5,112
are buffers from ABC. With the flops counted as scan flops the cells take 9,265 um2 and the six macros 6,180 um2,
so the outline script sized the core to about 215 x 137 um at 52%. We ran ``make place`` twice. The RTL moved
a little between the runs, so run 2 was synthesized again (62,487 cells, 12,537 flops, 52.1% at the start).

Run 1: test controls at half the period
---------------------------------------

The flow reads the SDC without a mode and leaves ``scan_en`` and ``test_mode`` free, so that shift paths are timed.
We had given both inputs half of the core period. Every failing path then started at ``test_mode``, which reaches
the reset of most control registers through the reset synchronizers' bypass::

    Startpoint: test_mode (input port clocked by clk)
    Endpoint: u_packer.head_q[21]$_DFF_P_
                          625.0  625.0 v input external delay
                                 1322.5   data arrival time
                                 1171.8   data required time
                                 -150.7   slack (VIOLATED)

The test controls change only between test phases, and sign-off holds them by case analysis in both modes. We
now time them from the clock edge in the flow, which still builds and repairs the scan enable tree. The floorplan
check also failed on this run, on the core (aspect 1.556 against 1.6) and on two export pins just east of the
bank row. The outline script now takes the height from the row grid and the width from the aspect ratio, and the
check takes the bank row's extent from the bank pitch.

Run 2
-----

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - setup WNS after global placement (ps)
     - -152.7
     - +85.8
   * - setup TNS (ps)
     - -54211.8
     - 0.0
   * - hold WNS, ideal clocks (ps)
     - -11.8
     - -12.1
   * - core (um)
     - 215.1 x 138.2
     - 217.7 x 136.1
   * - placed utilization
     - 52.1%
     - 52.2%
   * - farthest slice register from its site (um)
     - 1.57
     - 1.38

Lines from the logs of run 2::

    slices: export has 544 registers (u_export_pipe.*)
    slices: return has 384 registers (u_attr_store.*rd_return*)
    slices: crossbar has 932 registers (u_read_xbar.*)
    slices: setup has 2542 registers (u_setup.*)
    slices: setup has 14 register stages, 0 registers not reached from stp pins are left to the placer
    scan_stitch: 5 synchronizers kept as stage pairs (10 flops matched *sync* *meta_q*)
    [INFO GPL-1005] Routability final weighted congestion: 1.0993
    global_place_done: setup WNS 85.8 ps, TNS 0.0 ps
    check_slices: 4278 registers, the farthest 1.38 um from its site
    check_place: constraints, macros and supplies are clean
    check_floorplan: chains [1557, 1559, 1558, 1557, 1557, 1557, 1557, 1555, 80], 5 synchronizers kept as stage pairs
    check_floorplan: PASS

The worst endpoints after global placement are ``u_packer.head_q`` (from ``u_allocator.any_reserved``, +85.8 ps)
and ``u_setup.u_sub_first.s1_shift_q`` (from ``u_setup.head_data_q``, +90.3 ps). After repair and detailed
placement the placed design has 66,999 instances (44,860 logic cells, 4,493 buffers, 12,537 scan flops, 271 clock
gates, 4,832 taps, six macros), 6% of them SLVT, and a setup WNS of +87.2 ps.

``signoff run signoff/pwl.toml --early`` on the placed database passed lock, placement (taps), exceptions,
constrained and sdc, for SIGNOFF PARTIAL.

.. image:: place-2.png

Not checked
-----------

- Clock tree, routing, DRC and IR drop were not run, so hold (-12.1 ps with ideal clocks) and setup after the tree
  are still open.
- The power grid step reports 436 PDN-0110 warnings (no M4 to M5 via where an M5 strap only touches a macro edge);
  the grid passed check_power_grid for VDD and VSS.
- The cell count is 62,161 placed standard cells, above the plan's 50,000, before the clock tree and hold repair.
