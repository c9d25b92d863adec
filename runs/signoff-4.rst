Fourth whole sign-off: one unbroken make signoff over a restored build, SIGNOFF PASS
===================================================================================

``make signoff NUM_CORES=10 ROUTE_CORES=12`` on a clean clone of 9e19428, with the locked limits beside the checkout,
on this machine (15 cores, 47 GB). Its ``build/`` was a copy of signoff-3's (``cp -a``), as a later checkout finds a
restored build. Two starts in the same checkout, at 737b235 and c6f92d1, had been stopped within two minutes, while
the kept stages were being checked, so as to take the ECO changes; they wrote only logs. The run at 9e19428 went
from start to end without a step by hand, and exited 0 after 76 min 27 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  slack        36 of 36 items passed, 410 s
    PASS  lvs          7 of 7 items passed, 532 s
    PASS  ir           2 of 2 items passed, 1311 s
    PASS  drc          3 of 3 items passed, 1528 s
    PASS  clocks       16 of 16 items passed, 1596 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS pwl: 29 passed; not applicable: frozen, antenna, levels, faults, record
    ...
    make signoff: the sign-off run and every script passed

What ran, in order
------------------

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - the six ORFS stages, synthesis to final report
     - 2 min
     - each printed ``N inputs unchanged, results kept``: their content digests equal those of signoff-3's run from an
       empty build at 739cb24, so the routed base is that run's (detailed route 3 h 1 min there)
   * - ``signoff run -D variant=base --only timing`` (pre-ECO)
     - 21 min
     - ``fail hold/func/SS`` and ``fail hold/shift/SS``: -3.35 ps, ``scan_in[3]`` to
       ``u_packer.g_entry[18].value_q[3]`` SI, the one miss of signoff-3; setup +13.5 ps
   * - closing ECO (``eco.tcl`` with the pre-ECO parasitics), its final report and GDS
     - 6 min, then 9 min and 0.5 min
     - ``scan_in_buffer_3 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R, hold ... -3.14 -> 7.10 ps``; ``eco: 1 functional
       and 0 shift-mode flavor swaps, hold 7.1 ps, setup 13.5 ps, 0 shift-mode hold misses``; no wire changed
   * - ``make views``
     - 7 min
     - LEF, pin order and both Liberty models byte-equal to the committed ones (2f1d946)
   * - ``make signoff-check``
     - 32 min (sign-off run 27 min)
     - SIGNOFF PASS, and every script passed (below); ``--record`` rewrote ``runs/signoff.csv`` with the same content

The ECO's first check now reads the project's constraints on the sign-off parasitics (c6f92d1). It therefore reports
the miss as sign-off does, ``hold -3.1 ps``, where signoff-3's first check read ``hold 1.3 ps`` under the flow's
frozen constraints. Both runs made the same single swap. The committed views came out byte-equal; the databases
themselves were not compared.

The cause of the one miss
-------------------------

signoff-3's record first put the miss down to the shift-mode repair. That was wrong, since both modes give the scan
inputs the same minimum input delay, so the functional repair after global route held this path to the 10 ps margin
too. ``make hold-drift`` (3a2bfa0) dumps the hold slack of every endpoint within 40 ps of a miss twice. The first
dump is taken on the global-route database with the global router's estimate, as the flow's repair saw it. The second
is taken on the routed base with this run's pre-ECO extraction. Both read the project's constraints again::

    hold_drift: slow: 552 endpoints within 40 ps in both dumps
    hold_drift:   port          16 endpoints, final minus global route: worst -16.29 ps, 1% -16.29, median +1.80, mean +1.61
    hold_drift:   scan link    314 endpoints, final minus global route: worst -8.72 ps, 1% -5.37, median -0.60, mean -0.70
    hold_drift:   data         222 endpoints, final minus global route: worst -6.84 ps, 1% -4.67, median +0.26, mean +0.86
    hold_drift:   1 endpoints below 10 ps with sign-off's parasitics
    hold_drift:       -3.14 ps (global route +13.15) u_packer.g_entry[18].value_q[3]$_DFF_P_/SI from scan_in[3]
    hold_drift: fast: 14679 endpoints within 40 ps in both dumps
    hold_drift:   port         441 endpoints, final minus global route: worst -11.83 ps, 1% -7.50, median -0.45, mean +0.29
    hold_drift:   scan link  11928 endpoints, final minus global route: worst -9.11 ps, 1% -3.16, median -0.57, mean -0.54
    hold_drift:   data        2310 endpoints, final minus global route: worst -19.76 ps, 1% -13.69, median -0.30, mean -0.26
    hold_drift:   32 endpoints below 10 ps with sign-off's parasitics
    hold_drift:       +2.30 ps (global route +13.37) u_packer.g_entry[18].value_q[3]$_DFF_P_/SI from scan_in[3]

The path left the global route at +13.15 ps at SS and lost 16.3 ps to the extraction, the largest drift of any
endpoint near a miss at SS. The two path reports (``report_checks -path_delay min``, SS) show where it went:

.. list-table::
   :header-rows: 1

   * - part of the path
     - global route, estimated
     - routed, extracted
   * - mean clock arrival of ``clk`` (the port delays' reference)
     - 459.2 ps
     - 406.8 ps
   * - ``scan_in_buffer_3`` (BUFx2, LVT) delay; load
     - 58.8 ps; 27.8 fF
     - 53.2 ps; 23.5 fF
   * - wire to the SI pin: delay; slew at the pin
     - 27.7 ps; 159 ps
     - 22.5 ps; 134 ps
   * - port to SI pin, in all
     - 89.7 ps
     - 78.1 ps
   * - the endpoint's clock after the reference register's
     - 62.7 ps
     - 67.1 ps

The port buffer drives a long wire across the packer to a flop whose clock comes through a gate, 67 ps after the
reference register. The estimate put 11.6 ps more delay on that wire and buffer than the extraction found, and
4.4 ps less clock difference. The 10 ps margin covers every other endpoint's drift at SS (the next is -8.7 ps).
At FF, 1% of data paths drift by 13.7 ps or more, but none of them came near 0: after scan_in[3], the lowest endpoint
is at +7.43 ps.

Remedy, not made: a margin of about 20 ps for paths from input ports. Another way is an estimate that is closer to the
extraction on long wires. Either one changes the tree and route stages, so the flow would run again from the tree,
about 5 hours with sign-off, and the views would change with it. The closing ECO's flavor swap mends this one
endpoint without a wire.

The project's scripts on the signed database
--------------------------------------------

- ``make read-in``: ``read_in: the views read in without a warning, and every path through the block is timed``
- ``check_slices: 4230 registers, the farthest 1.45 um from its site``
- ``design_figures: 63245 logic cells, LVT 19802, RVT 39818, SLVT 3625 (5.7%, limit 28.0%)``; cells 9576.0 um2,
  utilization 54.9%
- ``make scan-sim``: 9 passed, 0 failed
- ``make four-state``: 8 passed, 0 failed

Figures
-------

Equal to signoff-3's: setup +13.5 ps, hold +7.4 ps, 30,218 um2 of die, 9,576 um2 of cells, 50.5 mW at TT. The
recorded figures in ``runs/signoff.csv`` did not change.
