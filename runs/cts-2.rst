Second clock tree
=================

Two runs of the tree step on the placed database of the first-placement record (run 2), both with clock wires
estimated on M5, a BUFx12 tree and timing repair in POST_CTS_TCL after the SDC is read again with the tree built.
Before the tree the eight SRAM clock pins (four banks, two regfiles with a read and a write clock each) leave the
clock net, and after it each joins the leaf net of the nearest register that no clock gate drives::

    cts_start: 8 SRAM clock pins taken off the tree
    [INFO CTS-0011]  Clock net "clk" for macros has 269 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 3496 sinks.
    cts_done: u_attr_store.gen_bank\[0\].u_bank.u_ram/clk joins clknet_leaf_64_clk_regs

Gated and free registers
------------------------

The trial tree showed 190 ps between a register and a clock gate's clock pin, and we first took this for the
cause of the hold buffers. It is not. The 271 clock gates sit on the tree builder's macro tree, and the registers
behind them are balanced against the free ones. Our report at the fast corner, with placement parasitics::

    clock_balance: tree clk free  fast  3496 registers, latency min 215.5 mean 229.9 max 240.3 ps
    clock_balance: tree clk gated fast  8961 registers, latency min 215.5 mean 228.5 max 248.3 ps
    clock_balance: tree clk free  slow  3496 registers, latency min 439.2 mean 463.8 max 479.7 ps
    clock_balance: tree clk gated slow  8961 registers, latency min 436.6 mean 465.1 max 503.9 ps

The gate's clock pin must be early by its own delay and its subtree, so the 190 ps is the gate's insertion delay
and only shows in the clock gating setup check (231 ps of setup skew, met). cts_done.tcl still measures both
classes and would delay the free branch at its root if gated registers came late, and it inserted no buffer here.

Hold endpoints
--------------

With the SDC read again (port budgets from the mean arrival), 2,783 endpoints missed hold below 0 ps before
repair, and about as many again lay within the repair margin. Grouped by launch and capture:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count below 0 ps
     - worst (ps)
   * - scan links, QN to SI between neighbours on different leaves
     - 1,683
     - -49.8
   * - SRAM address, write data and enables, from gated staging registers
     - 557
     - -66.5
   * - input ports to their first register (export bus, rasterizer, setup, reads)
     - 538
     - -60.4
   * - scan enable to SE
     - 2
     - -17.7
   * - register to register D
     - 3
     - -1.5

The trial's 12,826 buffers therefore come from three sources that the tree does not remove: the SRAM inputs need
about 60 ps each (also with the SRAMs on the register tree), every input port that feeds a register directly needs
about 45 ps (an export register is clocked about 28 ps after the mean at the fast corner, and 5% late derate adds
13 ps), and each scan link has a few picoseconds of hold slack at best. With BUFx2 as the only hold cell each
endpoint takes two to four buffers, and a margin of 10 ps pulls every scan link into the repair.

Fix
---

- The HB delay cells, which the platform's *xp* rule bars, are allowed for the hold repair after the tree and barred
  again after it. One HB4xp67 gives 41 ps at the fast corner, where a BUFx2 gives about 14.
- HOLD_SLACK_MARGIN is 5 ps.
- ``scan_en`` and ``test_mode`` get ``set_false_path -hold`` in the flow only. Sign-off holds both by case analysis
  in every mode, so the flow was repairing checks that sign-off never makes (2 endpoints here).

.. list-table::
   :header-rows: 1

   * - figure
     - trial tree (cts-1)
     - run A
     - run B
   * - SRAM clocks
     - macro tree
     - register leaves
     - register leaves
   * - hold cells
     - BUFx2
     - BUFx2
     - HB4xp67
   * - hold margin (ps)
     - 15
     - 10
     - 5
   * - hold endpoints repaired
     - 7,688
     - 5,270
     - 3,792
   * - hold cells inserted
     - 12,826
     - 10,411
     - 4,129
   * - setup WNS after repair (ps)
     - +1.5
     - +7.6
     - +7.5
   * - hold WNS after repair (ps)
     - +14.1
     - +7.4
     - +4.1
   * - instances
     - not recorded
     - 80,169
     - 73,887

Run B went on to routing. RSZ-0032 reported 1,985 insertions for run B, and the database holds 4,129 cells named
``hold*``, all HB4xp67_ASAP7_75t_R, since one insertion can place a chain. By corner on run B's ``4_cts.odb``
(placement parasitics, our ``cts_report.tcl``)::

    cts_report: slow setup WNS    20.3 ps TNS       0.0 ps, 0 endpoints below 0
    cts_report: slow hold  WNS    11.2 ps TNS       0.0 ps, 0 endpoints below 0
    cts_report: fast setup WNS   516.2 ps TNS       0.0 ps, 0 endpoints below 0
    cts_report: fast hold  WNS     4.1 ps TNS       0.0 ps, 0 endpoints below 0

Not done
--------

- A few hundred hold cells, the goal, was not reached. The input-port share can only fall if the port registers
  are clocked nearer the mean (they are also held to 30 ps of it by sign-off), and the scan-link share if the chains
  are stitched along leaf clusters, which is placement work.
- The spread of register latency is 33 ps at the fast corner and 67 ps at the slow corner. The port registers of the
  export bus sit about 28 ps after the mean at the fast corner, close to sign-off's 30 ps port skew limit.
- The HB cells are RVT and weak. Their slew and capacitance are judged by sign-off's electrical check only.
