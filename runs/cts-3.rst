Third clock tree: hold cells removed at their causes
====================================================

The first routed block (signoff-1) carried 4,129 hold cells after the tree, 6% of its instances. We counted them by
class on that run's ``4_cts.odb`` with ``flow/scripts/cts_report.tcl``, which follows each cell's chain to the pin
it ends on and to the source it starts from. Three classes had a cause in the tree, and each got a step in
``flow/scripts/cts_done.tcl``. This record covers the tree of the first one-lane run (placement on the new grid, from
commit 64e4903), with an earlier trial on the old grid's placement for comparison.

SRAM clock pins
---------------

The SRAMs' Liberty views ask 50 ps of hold at every input, and the staging registers sit on gated leaves. Hung on a
register leaf, as before, the macro inputs missed hold by 55 to 95 ps at the fast corner. ``sram_clocks.tcl`` now
gives each SRAM clock pin a BUFx12 of its own beside the pin and climbs the register tree until every input of that
clock meets the hold margin plus 10 ps::

    sram_clocks: round 0 u_attr_store.gen_bank\[3\].u_bank.u_ram/clk on clknet_leaf_107_clk_regs (0 up): hold -94.9 ps, setup 572.5 ps
    sram_clocks: u_attr_store.gen_bank\[2\].u_bank.u_ram/clk fed by sram_clock_tap_510197 from clk_regs, 6 levels above the leaf
    sram_clocks: u_quad_buffer.u_even.u_regfile/rclk fed by sram_clock_tap_310195 from clknet_leaf_13_clk_regs, 0 levels above the leaf

The banks and the regfiles' write clocks settle four to six levels up, next to the root, and the read clocks of the
regfiles stay on their leaves. The setup slack at the macro inputs stays above 300 ps. No SRAM hold cell is left,
and no SRAM clock pin hangs on a register leaf, which was the cause of the clock-slew miss on
``clknet_leaf_9_clk_regs`` in signoff-1.

The taps have a cost that we did not foresee. Their wires load the trunk nets, and the free register tree came out
21 ps later at the fast corner and 43 ps later at the slow one, while the gated tree did not move::

    clock_balance: tree         clk free  slow  3501 registers, latency min  445.3 mean  461.9 max  477.1 ps
    clock_balance: taps         clk free  slow  3501 registers, latency min  455.1 mean  504.9 max  529.5 ps
    clock_balance: taps         clk gated slow  8908 registers, latency min  428.1 mean  470.0 max  503.2 ps

This shows in the clock-gating setup checks, whose enables come from free registers: after repair one gate enable
(``u_launch.u_next_gate.u_icg/ENA``) was 2.8 ps short. A buffer pair per tap (one at the trunk, one at the pin) would
keep the trunk's load small. It has not been tried.

Port registers
--------------

``port_clocks.tcl`` feeds each leaf whose port registers come more than 8 ps after the mean at the fast corner from
one buffer level higher::

    port_clocks: round 0 mean 236.4 ps at the fast corner, 146 port leaves, 43 late, 43 lifted, latest 17.8 ps after the mean
    port_clocks: round 2 mean 236.5 ps at the fast corner, 146 port leaves, 0 late, 0 lifted, latest 3.8 ps after the mean

The input ports still need hold cells. Their budgets start at the mean arrival with no minimum delay outside, and
with 5% early and late derates a register at the mean still needs about 30 ps from the pin. Balancing removed the
part that came from late leaves.

Scan links
----------

``scan_reorder.tcl`` stitches the chains again along the built tree::

    scan_reorder: before links on one leaf  4034, on neighbouring leaves  2310, on other leaves  6136, length spread clk 3, pclk 0
    scan_reorder: after  links on one leaf 11136, on neighbouring leaves   978, on other leaves   366, length spread clk 1, pclk 0

On the earlier tree the same script took the scan-link hold misses from 1,673 to 16, and ``make scan-sim`` passed 9
of 9 chains on the reordered database (and failed with ``--break-link 5``).

Shift mode
----------

The first run of this tree repaired the shift-mode hold with ``repair_timing``, which put a 102 ps HB cell on
``rst_n`` ahead of the whole reset tree. The functional one-period bound on the reset pins then missed by 102.1 ps
(``rst_n`` to ``u_allocator.free_slot_q[0][9]``). ``shift_hold.tcl`` now inserts delay cells at each endpoint
instead. The rerun inserted two on ``u_core_reset.reset_meta_q`` (-77.4 ps) and one on ``u_apb_reset.reset_meta_q``
(-9.8 ps), but also one on each of two functional endpoints that were within the margin, and functional setup fell
to -68.5 ps at one of them. The script now acts between zero and the margin only on paths from the reset pins. The
routed run carries the two extra cells from this tree.

Results
-------

Hold cells by class, counted by ``cts_report.tcl`` on each ``4_cts.odb`` (cells named ``hold*`` from the flow's
repair; the shift-mode cells are counted apart):

.. list-table::
   :header-rows: 1

   * - class
     - signoff-1 (two lanes)
     - trial, old grid
     - this run
   * - SRAM inputs
     - 408
     - 0
     - 0
   * - input ports
     - 582
     - 511
     - 478
   * - scan links
     - 2,554
     - 40
     - 39
   * - scan enable
     - 0
     - 0
     - 0
   * - other data pins
     - 585
     - 102
     - 172
   * - total
     - 4,129
     - 653
     - 689
   * - shift-mode delay cells
     - none
     - 3
     - 5

The signoff-1 count includes a two-lane netlist, so the class columns are the fair comparison.
``cts_report.tcl`` on this run's ``4_cts.odb`` with placement parasitics::

    cts_report: slow setup WNS     6.5 ps TNS    -140.4 ps, 6 endpoints below 0
    cts_report: slow hold  WNS     6.6 ps TNS       0.0 ps, 0 endpoints below 0
    cts_report: fast hold  WNS     5.0 ps TNS       0.0 ps, 0 endpoints below 0

The setup WNS in the first line is the first path group's. The tree step's own figure over all groups was
``cts_done: setup WNS -68.5 ps, hold WNS 5.0 ps``, from the two extra shift-mode cells above.

Not checked here: the clock-slew and port-skew figures of sign-off, which come only from the routed block.
