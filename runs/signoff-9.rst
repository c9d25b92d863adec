Ninth whole sign-off: release 1.1 at 2392b72 over signoff-8's build, SIGNOFF PASS but for the views
====================================================================================================

We pulled 2392b72 (the ECO fix of signoff-8) into signoff-8's checkout and ran ``make signoff NUM_CORES=14
ROUTE_CORES=12`` again, with the same empty HOME and the locked limits beside it. Every ORFS stage printed ``N inputs
unchanged, results kept``, so the routed base is signoff-8's. The pre-ECO timing group, the closing ECO, its final
report and GDS, the views and the whole sign-off run were made again. The run exited 2 after 31 min 12 s::

    eco: 0 slew and 0 capacitance misses, setup -5.1 ps, hold 4.7 ps (floor 0.0), 0 shift-mode hold misses
    eco: u_launch.load_desc_q$_SDFF_PP0_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL, setup at
         u_launch.lch_data[53]$_DFF_P_/D -5.09 -> 19.16 ps, worst hold 4.7 ps
    eco: 1 setup flavor swaps, setup 3.8 ps, hold 4.7 ps, 0 shift-mode hold misses
    eco: setup repaired by flavor swaps alone, no wire changed
    ...
    PASS  slack        36 of 36 items passed, 152 s
    PASS  lvs          7 of 7 items passed, 228 s
    PASS  routing      6 of 6 items passed, 363 s
    PASS  ir           2 of 2 items passed, 430 s
    PASS  drc          3 of 3 items passed, 456 s
    PASS  clocks       16 of 16 items passed, 599 s
    SIGNOFF FAIL pwl (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults,
        record

The one failure is ``rebuilt``: ``views/`` held release 1.0's views. The views that this run wrote were committed in
381de4c with the ``runs/signoff.csv`` that it recorded. Every project script passed.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-8 (routed ECO)
     - signoff-9 (flavor swap only)
   * - cells changed by the ECO
     - 1 flavor swap, 1 hold buffer, 4 nets routed again
     - 1 flavor swap (the launching register), no wire changed
   * - setup, worst (func, SS)
     - +1.1 ps
     - +1.1 ps (``rd_req_addr[33]`` to ``u_read_xbar.head_bank_q[9]``)
   * - hold, worst (func, FF)
     - +6.7 ps
     - +4.7 ps (``u_read_xbar.rd_req_ready[0]`` to a scan input of ``u_allocator.slot_prim_q[0][64]``)
   * - routing rules
     - 3 corner-spacing violations
     - 0
   * - port skew, SS / TT / FF
     - 56.6 ps at SS
     - 56.6 / 45.7 / 40.0 ps (at most 62.5)
   * - clock slew (TT); signal slew (FF)
     - 47.1 ps; passed
     - 47.1 ps; 292 ps (at most 320)
   * - IR drop, VDD / VSS
     - 1.69% / 1.52%
     - 1.69% / 1.52%
   * - power on the workload (TT)
     - 50.5 mW
     - 50.5 mW (macros 33.7, clock 6.4, leakage 0.87)
   * - cells, SLVT share
     - 58,819 logic cells
     - 58,818 logic cells; SLVT 3,984 (6.8%)
   * - cell area, utilization
     - 8,966.8 um2
     - 8,966.7 um2, 55.0% of the core

Setup is thin. The worst path is an input port path whose budget sign-off takes from the clock tree, and it reads
+1.1 ps in both runs. The ECO read +3.8 ps as its worst setup after the swap, so it did not see this path as the
worst; the 2.7 ps between the two readings were not traced. Hold is +4.7 ps at FF, on a scan input.
