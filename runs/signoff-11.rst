Eleventh whole sign-off: release 1.2 from an empty build at fd0b61a
===================================================================

Release 1.2 changes one thing in the RTL: launch orders its queue heads by an allocation-order list instead of
six-bit ages (the plan, Launch order in release 1.2; design review C-5). We ran ``make signoff NUM_CORES=14
ROUTE_CORES=12`` on a clean clone of fd0b61a (RTL frozen at 4715133) with an empty ``build/`` and an empty HOME,
with the locked limits beside the checkout. It ran beside the unbroken release 1.0 rebuild (``runs/rebuild-1.0.rst``,
attempt D), at ``nice -n 19`` and first in line for the OOM killer, and its detailed route was held (SIGSTOP) from
07:37 to 08:35, until the 1.0 run had finished its own sign-off run. The run went from start to end without a step
by hand and exited 2 after 244 min 39 s, of which 58 min were the held route::

    eco: 0 slew and 0 capacitance misses, setup 31.4 ps, hold 6.7 ps (floor 0.0), 0 shift-mode hold misses
    eco: nothing to repair, the routed database is written unchanged
    ...
    FAIL  rebuilt      2 of 4 items passed, 1 s
    PASS  slack        36 of 36 items passed, 119 s
    PASS  lvs          7 of 7 items passed, 209 s
    PASS  routing      6 of 6 items passed, 362 s
    PASS  drc          3 of 3 items passed, 459 s
    PASS  ir           2 of 2 items passed, 511 s
    PASS  clocks       16 of 16 items passed, 605 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL pwl (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults,
        record
    ...
    make signoff: failed: signoff

The one failure is ``rebuilt``: ``views/`` held release 1.1's Liberty views, and the two Liberty files differ. The
LEF and the pin order came out equal to 1.1's, since the outline and the pins did not move. The views that this
run wrote and the ``runs/signoff.csv`` that it recorded were committed in 533bf73. Every project script passed:
read-in, slices (4,230 registers, farthest 1.38 um), scan shift (9 of 9 chains), four-state (8 of 8 outputs) and
the design figures (SLVT 6.8%).

The flow stages on the way: synthesis 54,230 cells (11,405 flops), the outline rule keeping 1.1's die at 51.7%;
global placement setup -116.5 ps; clock tree setup +0.2 ps and hold +10.0 ps; global route setup +3.0 ps, the port
hold repair taking the fast corner's worst port path from 8.5 to 20.0 ps; detailed route 19,397 violations after
the first pass and 0 after the seventh. The routed database needed no ECO.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-10 (release 1.1)
     - signoff-11 (release 1.2)
   * - synthesized cells, flops
     - 53,640, 11,545
     - 54,230, 11,405
   * - closing ECO
     - one flavor swap, no wire changed
     - none
   * - setup, worst (func, SS)
     - +1.1 ps (``rd_req_addr[33]`` to ``u_read_xbar.head_bank_q[9]``)
     - +30.8 ps (``rd_req_addr[30]`` to ``u_read_xbar.head_bank_q[6]``)
   * - hold, worst (FF)
     - +4.7 ps
     - +6.7 ps (``u_export_pipe.exp_out_ctl[5]`` to ``u_order_table.issue_q[22][2]``)
   * - port skew, func, SS / TT / FF
     - 56.6 / 45.7 / 40.0 ps
     - 42.6 / 30.1 / 23.9 ps (at most 62.5)
   * - clock slew (TT)
     - 47.1 ps
     - 59.4 ps at ``u_core_regs.comp_count_q[16]`` (at most 60)
   * - IR drop, VDD / VSS
     - 1.69% / 1.52%
     - 1.69% / 1.52%
   * - power on the workload (TT)
     - 50.5 mW
     - 50.6 mW (macros 33.7, clock 6.6, leakage 0.87)
   * - logic cells, SLVT share
     - 58,818, 6.8%
     - 59,005 placed, 4,019 SLVT (6.8%)
   * - cell area, utilization
     - 8,966.7 um2, 55.0%
     - 8,945.7 um2, 55.0%
   * - die
     - 29,276 um2
     - 29,276 um2
   * - mutants by sign-off's check; coverage
     - 100%, 100% control
     - 100%, 100% control; lines 99.8%, branches 99.5%

The clock slew of 59.4 ps leaves 0.6 ps to its limit, at one register's clock pin at TT. It passes, but it is the
thinnest margin of release 1.2, and we did not look into the leaf net that sets it.

Not run: a second ``make signoff`` from an empty build at 533bf73, which would show ``rebuilt`` passing there. The
release run on this database at 533bf73 is ``runs/release-1.2.rst``.
