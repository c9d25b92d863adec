Sixth whole sign-off: release 1.1 from an empty build, stopped in the closing ECO
==================================================================================

We ran ``make signoff NUM_CORES=14 ROUTE_CORES=12`` on a clean clone of b458264 (RTL of 82120a9) with an empty
``build/`` and an empty HOME, with the locked limits beside the checkout. The run went from synthesis to the routed
base with no step by hand, and exited 2 after 133 min, in the closing ECO.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - synthesis to global route
     - as route-5: tree setup -6.0 ps, global route +2.1 ps after the port-path hold repair, no overflow
   * - detailed route (12 threads)
     - 0 violations after 7 passes, 1 h 19 min, 28.5 GB peak
   * - pre-ECO timing, ``signoff run -D variant=base --only timing``
     - setup +3.5 ps (func, SS), hold +0.36 ps (func, FF); ``slack``, ``corners``, ``parasitics``, ``sdc``,
       ``constrained`` and ``exceptions`` pass. Two checks fail, listed below.
   * - closing ECO
     - 75 slew misses repaired with 33 new or resized cells and 75 nets routed again beside the held nets. The router
       stopped with 4 violations on M2 (1 metal spacing, 3 end-of-line keep-out), and the stage failed, as the
       open item on held nets says it would.

The two failing checks, as the pre-ECO run printed them::

    fail slew/func/SS: 75 pins over; worst _65427_/A 0.3784 ns (at most 0.32), _65428_/A1 0.3784 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.068156 ns (at most 0.0625), u_read_xbar.return_bank_q[15]$_DFF_P_/CLK at 0.4751,
         mean 0.407; 194 of 1744 port registers over

What we found, from the sign-off run's own tables and from OpenROAD sessions on the routed base and the tree database:

- Slew: all 75 pins are loads of one net, ``net8352``, driven by a placement buffer (``BUFx5``) with 111 loads, the
  select of 55 ``NAND2`` and 53 ``OA211`` cells. On the global routes the same pins read 341 ps at SS on the final
  global-route database, although the flow's ``repair_design`` runs after global routing with a 25% margin. That
  repair runs before the flow's timing repair and the two hold repairs of ``route_done.tcl``, which left 63 pins over
  the limit on the global-route estimate.
- Port skew: 192 of the 194 are the read crossbar's response registers ``rd_rsp_data``, output port registers behind
  the four ``u_rsp_gate`` clock gates, 63 to 67 ps before the mean at SS. The other two, ``return_bank_q[15]`` and
  ``issue_bank_q[15]``, sit on one free leaf (``clknet_leaf_102_clk_regs``) 68 ps after it. The flow's leaf
  adjustment (``port_clocks.tcl``) looked only at input port registers and only at the fast corner, where the same
  leaves are 37 ps early and 47 ps late.

Fixes, in the flow only (8d52323, then c9e5340 for the leaf adjustment):

- ``route_done.tcl`` runs ``repair_design`` once more after the hold repairs, with the same margins. On the tree
  database of this run, global route with the new step (``do-5_1_grt`` in a scratch work folder, 4 threads) went
  from 63 slew violations to 0 with two cells added, and setup stayed at +2.10 ps and hold at +10.10 ps.
- ``port_clocks.tcl`` takes the output port registers too (registers only: the clock gates' enables also end input
  paths), and puts a delay buffer between the driver and the loads of each leaf whose port registers come more than
  40 ps before the mean at SS. Lateness is still judged at the fast corner only: judged at SS as well, the lifts put
  gated leaves straight onto their clock gate's output and made them up to 113 ps late at SS (scratch tree run).
- The two late registers came from the lifts themselves: 15 lifted leaf buffers hung on one net of the free tree
  (``clknet_2_3_0_clk_regs``, 19 loads), which made every leaf below it late, ``clknet_leaf_102_clk_regs`` the most
  (+110 ps at SS on the placement estimate after the tree). A net now takes lifted cells only while it has fewer
  than six loads, the latest leaves first.

Three intermediate versions of the leaf adjustment stopped in the tree stage of scratch or clean runs (EST-0104 after
a lift, a net name that ``insert_buffer`` had numbered, macro-tree leaves taken for port leaves); each is a commit of
its own between 8d52323 and c9e5340. With the version of 0c731fa, the tree of a clean run had every ``rd_rsp_data``
register within 45 ps of the mean at SS (estimate), the earliest port register 50.7 ps before it, and tree setup
-0.4 ps, but the leaf above stayed 110 ps late.

The routed database, the pre-ECO run and the ECO log stayed on this machine; none of them is a release candidate.
