First clock tree
================

``make cts`` on the second placement of the first-placement record, with the tree built on BUFx12 and clock wires
estimated on M5. Timing repair runs in POST_CTS_TCL after the SDC is read again, so that the port budgets count
from the mean clock arrival. Parasitics are placement estimates at both corners.

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - after the tree and repair
   * - setup WNS (ps)
     - +87.2 (ideal clocks)
     - +1.5
   * - hold WNS (ps)
     - -12.9 (ideal clocks)
     - +14.1
   * - buffers
     - 4,493
     - 19,219
   * - cell area with macros (um2)
     - 15,616
     - 17,069 (58%)

Lines from the tree step's log and our report on ``4_cts.odb``::

    [INFO CTS-0098] Clock net "clk_regs"
    [INFO CTS-0099]  Sinks 3786
    [INFO CTS-0102]  Path depth 5 - 6
    [INFO RSZ-0046] Found 7688 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 12826 hold buffers.
    cts_done: setup WNS 1.5 ps, hold WNS 14.1 ps
    check_slices: 4278 registers, the farthest 1.38 um from its site
    Clock clk
      477.6 source latency u_setup.ctl_write_q[1]$_SDFF_PP0_/CLK ^
     -285.8 target latency u_setup.u_gate_skid.u_icg/CLK ^
      231.8 setup skew

The worst setup endpoint is the enable of ``u_launch.u_next_gate`` (+1.5 ps), then ``u_core_regs.err_event_q``
and ``u_packer.head_q`` (+18 to +27 ps).

The tree meets timing but costs 12,826 hold buffers, which is the main open point. We have not yet broken the
7,688 hold endpoints down. The likely causes are the spread between gated and free branches (about 190 ps between
a flop and a clock gate's clock pin) and the scan links, which run from QN to SI with no logic between. The SRAM
clock pins were left to the tree builder. Routing was not run.
