Eighth whole sign-off: release 1.1 at 6e4894d, routed clean, one routing rule broken by the ECO
================================================================================================

We ran ``make signoff NUM_CORES=14 ROUTE_CORES=12`` on a clean clone of 6e4894d (flow of c7c7df5, RTL of 82120a9)
with an empty ``build/`` and an empty HOME, with the locked limits beside the checkout. The release 1.0 rebuild
(``runs/rebuild-1.0.rst``) ran beside it at ``nice -n 19``, its detailed route held until this run's had ended. The
run went from start to end without a step by hand and exited 2 after 151 min 15 s::

    PASS  slack        36 of 36 items passed, 118 s
    PASS  lvs          7 of 7 items passed, 200 s
    PASS  drc          3 of 3 items passed, 466 s
    PASS  ir           2 of 2 items passed, 468 s
    FAIL  routing      5 of 7 items passed, 520 s
            fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _04951_ and net7870 at 114.972 124.029 um
            fail rules/Corner_Spacing/M3: 2 in .../routing/violations.txt: _20004_ and net7870 at 110.511 125.417 um,
                 _26438_ and net7870 at 132.147 113.837 um
    PASS  clocks       16 of 16 items passed, 611 s
    SIGNOFF FAIL pwl (not signed off): 27 passed; failed: routing, rebuilt; not applicable: frozen, antenna, levels,
        faults, record

``rebuilt`` failed as expected, since ``views/`` still holds release 1.0's views. Every project script passed on the
ECO database: read-in, slices (4,230 registers, farthest 1.45 um), scan shift (9 of 9 chains), four-state (8 of 8
outputs) and the design figures.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree and repair
     - setup -2.5 ps, hold +9.9 ps, as in signoff-7; port leaves: in the last round 236 leaves, 5 lifted, 2 delayed
   * - global route and repair
     - setup +1.10 ps, hold +10.00 ps; 0 slew and 0 capacitance violations before and after the second
       ``repair_design``; port paths at least 19.39 ps of hold at FF; ``check_placement`` passed
   * - detailed route (12 threads)
     - 19,888 violations after the first pass, 0 after the seventh; 1 h 28 min, 28.3 GB peak
   * - fill, final report, GDS
     - passed (the overlap of signoff-7 is gone)
   * - sign-off's timing group before the ECO
     - one miss: setup -5.09 ps (func, SS), ``u_launch.load_desc_q`` to ``u_launch.lch_data[53]``; hold +4.71 ps;
       port skew and slew passed
   * - closing ECO
     - routed repair: ``place7870`` (BUFx2) swapped from LVT to SLVT (setup to +1.5 ps) and one hold buffer on
       ``u_attr_store.gen_bank[3].u_bank.u_ram/wd_in[63]`` (+4.7 to +6.7 ps, under the repair's 5 ps margin); 4 nets
       routed again beside 59,062 held nets, 0 violations reported by the router in 32 s
   * - sign-off of the ECO database
     - setup +1.1 ps, hold +6.7 ps; port skew 56.6 ps at SS against 62.5 (``u_read_xbar.head_row_q[19]``); clock
       slew 47.1 ps at TT; IR drop 1.69% on VDD and 1.52% on VSS; DRC and LVS pass; 3 corner-spacing violations

Cause. The swapped cell is one of 85 loads of ``net7870`` (driven by ``place7871``, BUFx10), so the ECO removed
that net's wires with the rest and the router laid its 86 pins again with every other net held as special wiring. The router reported 0
violations, but the new wire stands too close at a corner to three held nets on M2 and M3. The router does not
count corner spacing against the held wiring, so only sign-off's rule check found it. Two things in the ECO were
needless here. A flavor swap keeps the footprint and the pins, so the net did not need routing at all. The hold
buffer was added where hold was met (+4.7 ps), only because the routed repair works to a 5 ps margin.

Fix (2392b72). The ECO now first takes a setup miss, when no slew or capacitance miss stands, with faster flavors on
the failing path, keeping hold at or above its floor, and writes the database without a wire changed if that is
enough. In the routed repair, a cell that kept its place and only changed flavor keeps its wires. The weakness of
the routed repair, which can leave a rule broken against held wiring without reporting it, stands in the README.
