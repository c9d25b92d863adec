Release 1.1: storage table, first synthesis and placement
=========================================================

Release 1.1 keeps every function of 1.0 and removes control storage that held one fact twice or was deeper than
the rates need (the plan, Control storage in release 1.1). This record covers the RTL at commit 162fd15, its first
synthesis against 1.0's, and a ``make place NUM_CORES=4`` on a clean clone of commit 84709bc (same RTL), before the
layout run.

Function
--------

``signoff run signoff/pwl.toml --only design,bench`` on the changed RTL::

    PASS  design       14 of 14 items passed, 26 s
    PASS  bench        16 of 16 items passed, 60 s
    figures: bench_quad_rate_pct=100 bench_warp_rate_pct=100 bench_setup_cycles_per_component=4 bench_read_rate_pct=100 bench_cycles=8256

The workload run takes 8,256 cycles against 8,248 for 1.0, from the three cycles that a warp now spends between
allocation and launch. ``--only coverage,mutants`` passed with 99.8% of lines and 99.5% of branches. The first
mutants run, with the design's own bench alone, left two survivors: the 1.0 survivor (bit 5 of the issue port's
tile) and bit 3 of the age in warp record 20, stuck at 1. An age that is wrong makes a younger head go first, which
the locked bench does not judge. The launch-order bench in ``tests/`` checks every descriptor against the choice
rule, and with it the age mutant is caught. The second run left only the 1.0 survivor (93.3% of all mutants and
100% of the control mutants by the design's own bench).

Storage before and after
------------------------

``scripts/storage_table.py`` on the flat netlists and on a synthesis of each release with its units kept (the full
table is in the plan):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (338a2e3)
     - 1.1 (162fd15)
   * - synthesized cells, flat
     - 59,423
     - 53,472
   * - standard-cell area with scan flops
     - 8,925 um2
     - 8,150 um2
   * - flops
     - 12,489
     - 11,545
   * - packer, launch and warp table, cells (units kept)
     - 12,560
     - 9,434
   * - order table, cells (units kept)
     - 7,921
     - 4,701

The target was at most 57,400 cells. Most of the 5,951 cells came from read multiplexers: the order table had four
check ports and an update read over 64 tiles, and the launch and packer kept two copies of the warp fields with
their own 32-way reads.

Placement
---------

``flow/scripts/outline.py`` sized the core from the new netlist::

    # 53472 cells (11545 flops) of 8150.3 um2 with scan flops, macros 6179.7 um2, core 210.816 x 131.760 um at 51.6%
    export DIE_AREA = 0 0 215.136 136.080

The die is 29,276 um2 against 30,218 for 1.0. The macro row, channels, pins and slices are placed by their scripts,
which find the objects by query and take their positions from the core, and no script needed a change.

.. image:: place-3-units.png
   :width: 600

The units sit as in 1.0: setup in the west, the attribute store around the bank row, the warp table and the
allocator in the east with the read crossbar at the east edge. The order table is now small enough to sit in the
band north of the banks.

.. list-table::
   :header-rows: 1

   * - figure after detailed placement
     - place-1, run 2 (two lanes)
     - 1.1
   * - setup WNS at SS, scan flops, OCV and uncertainty
     - +85.8 ps
     - +89.4 ps
   * - TNS
     - 0
     - 0
   * - core
     - 217.7 x 136.1 um (two lanes)
     - 210.8 x 131.8 um
   * - placed utilization
     - 52.2%
     - 51.8% (``check_floorplan``)
   * - slice registers, farthest from site
     - 1.38 um, 4,278 registers
     - 1.38 um, 4,230 registers
   * - floorplan and scan check
     - pass
     - pass, chains of 1,431 to 1,434 flops and the pclk chain of 80

The worst path runs from the closed-warp head's primitive through the primitive table's set-up flag to the
allocator's decision and back to the head register, as in 1.0. Hold before the tree is -12.65 ps (an SRAM input),
which the tree step repairs. Synthesis took 3 min 30 s and placement 12 min on four threads, beside other runs.

Not checked here: clock tree, routing and sign-off, which the layout run does.
