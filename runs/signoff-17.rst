signoff-17: the 1.3 ECO completed on the mended 1.2 database, releases 1.2 and 1.3 from one make signoff
=========================================================================================================

In signoff-16 the 1.3 ECO on the new 1.2 database stopped in its corner-spacing patch::

    Error: status_eco_corners.tcl, 117 eco: no wire end found for the marker {Corner Spacing} M3 141966 20059
    141984 20059 {net:clknet_1_0__leaf_u_attr_store.gen_slot\[3\].base_clk net:clknet_0_u_attr_store.gen_slot\[2\].base_clk}

The database keeps bracketed names with their escapes (``gen_slot\[3\]``), and the router's marker file writes them
that way. The corner patch reads each marker as a Tcl list, which drops the escapes, and ``find_net`` tried only the
name as given and the name without escapes, so neither net of this marker was found and the patch had no candidate
wire. A probe on that run's routed database found none of the marker's two nets by name, and every one of the 282
net names in its 141 markers once ``find_net`` also tried the name with the bracket escapes restored (c3ee18c). The
patch session on the same database then patched 141 of 141 markers.

The same lookup served two other steps. The route session's search for held nets named in a violation found
bracketed nets only through its fallback, every net with a wire within 50 nm of the marker, so more held nets joined
the next session than the markers named (30 in signoff-16's second session). The fill session's last check lost
bracketed nets from the boxes around the changed nets. Both use the mended ``find_net`` from c3ee18c.

The 1.3 ECO on signoff-16's database
------------------------------------

``make status-eco NUM_CORES=14 ROUTE_CORES=12`` at c3ee18c ran in signoff-16's build, on the 1.2 database that a
clean build at 372c391 had made, in 58 min. The edit and the hold session gave signoff-16's counts. The route
sessions read::

    eco: the router leaves 17 violations
    Error: status_eco_route.tcl, 80 eco: 17 markers, 13 held nets named in them join the next session: ...
    eco: the router leaves 1 violations
    Error: status_eco_route.tcl, 80 eco: 1 markers, 1 held nets named in them join the next session: net8199
    eco: the router leaves 0 violations

The router's check confirmed 108 of 118 new markers, the patch mended all 108, and the second check found no new
marker in a box of its own. The clock leaf of ``u_core_regs.comp_count_q[16]`` read 59.47 ps against 60 ps, so no
remedy ran. ``make views`` then wrote 1.3's Liberty models, which were committed (03e9ff0). The LEF and the pin order
equalled 1.2's byte for byte. ``make signoff-check-eco NUM_CORES=6`` at 03e9ff0, in the same build, with the bench
changes below, gave::

    SIGNOFF PASS pwl_eco: 30 passed; not applicable: antenna, levels, faults, record
    make signoff-eco: the ECO's sign-off run and every script passed

The 1.3 bench
-------------

Before the run the 1.3 bench was brought in line with the specification's pin rule for accesses that meet a core
reset (design review E-19 and E-21) and with step 3 of the granule change (E-20), in 0a333b8 and 5ddb392. A
``STATUS`` or ``CTRL`` read, and a write of steps 2, 4 and 5, is judged by the ``clk`` edges of the access that
sample ``rst_n`` low and high, and step 3 reads ``CTRL`` as well as ``STATUS``. On the patched copy the bench passed
16 of 16, coverage passed, the 20 new-logic mutants were all caught, and ``reset_core`` and ``config`` passed on 30
to 50 seeds each. RTL variants that refuse a ``STATUS`` read clear of a reset, read ``CTRL`` as 1 while no core is
reserved, or refuse granule writes for 32 cycles after a core reset pass the earlier bench and fail this one. No run
places a granule write inside or across a reset, so those cases of the rule are not reached.

The run
-------

The build folder was empty at 20:13. On a clean clone of 03e9ff0, ``make signoff NUM_CORES=14 ROUTE_CORES=12`` ran
unbroken and exited 0 after 177 min 50 s, with SIGNOFF PASS on both configurations::

    SIGNOFF PASS pwl: 29 passed; not applicable: frozen, antenna, levels, faults, record
    make signoff: the sign-off run and every script passed
    SIGNOFF PASS pwl_eco: 30 passed; not applicable: antenna, levels, faults, record
    make signoff-eco: the ECO's sign-off run and every script passed

1.2 came out as in signoff-16. The tree added 1,266 hold buffers, the detailed router took the same five passes
(19,461, 2,415, 1,642, 37 and 0 violations, 62 min, 29.1 GB), the pre-ECO timing met every check (setup +29.6 ps,
hold +5.1 ps) and the closing ECO had nothing to repair. ``rebuilt`` passed, so the views of 207b663 are the ones
that this commit builds, and 1.2's rows of ``runs/signoff.csv`` came out unchanged.

The 1.3 ECO ran beside 1.2's sign-off in 57 min and repeated the trial above line for line. It needed three route
sessions, the router's check confirmed 108 markers, and all 108 were patched. Its sign-off compared the views with
those of 03e9ff0 and passed ``rebuilt``. Every figure in its ``report.json`` equals the trial's except the bench's
run time. Each script passed on both databases, namely read-in, slices at 1.38 um, the Vt mix, the scan shift
(9 of 9 chains, 1,544 cycles) and the four-state check (8 of 8 outputs).

scan_en at the pclk endpoints
-----------------------------

Both signed databases now hold the shift-mode hold check from ``scan_en`` at each of the 82 ``pclk`` endpoints.
For 1.3, sign-off's path table gives::

    FF  slack  min  hold  0.082329  u_apb_reset.reset_meta_q$_DFF_P_/SE   scan_en
    FF  slack  min  hold  0.262795  u_cdc_handshake.u_hold_gate.u_icg/SE  scan_en
    FF  slack  min  hold  0.314848  u_apb_regs.u_prdata_gate.u_icg/SE     scan_en
    SS  slack  min  hold  0.149750  u_apb_regs.apb_pslverr$_SDFFE_PP0P_/SE  scan_en

``make scan-enable-hold`` on each signed database and its sign-off parasitics reported 82 of 82 endpoints with a
hold check at SS and FF and passed.

.. list-table::
   :header-rows: 1

   * - shift-mode hold from ``scan_en``
     - 1.3 of signoff-15 (constraints before d525f51)
     - 1.2 of signoff-17
     - 1.3 of signoff-17
   * - ``pclk`` endpoints with a hold check
     - 0 of 82 (not checked)
     - 82 of 82
     - 82 of 82
   * - worst, FF
     - not checked
     - +82.1 ps
     - +82.3 ps
   * - worst, SS
     - not checked
     - +149.8 ps
     - +149.7 ps
   * - ``u_hold_gate``, ``u_prdata_gate`` test enables, FF
     - not checked
     - +261.9 ps, +313.9 ps
     - +262.8 ps, +314.8 ps
   * - excepted endpoints (sign-off's figure)
     - 468
     - 23,780
     - 23,784

.. list-table::
   :header-rows: 1

   * - figure, 1.3
     - signoff-15
     - signoff-17
   * - setup, hold (worst of both modes, SS, TT, FF)
     - +30.7 ps, +6.7 ps
     - +29.6 ps, +5.1 ps
   * - TT clock slew, port skew at SS
     - 59.38 ps, 42.8 ps
     - 59.47 ps, 56.6 ps
   * - IR drop, VDD and VSS
     - 1.69%, 1.52%
     - 1.69%, 1.52%
   * - cells added, removed, moved; nets routed again
     - 238, 117, 0; 603
     - 238, 117, 0; 601
   * - cell area, logic cells, SLVT share
     - 8,955.8 um2, 59,126, 6.9%
     - 8,955.7 um2, 59,125, 6.9%
   * - power on the workload at TT
     - 50.6 mW
     - 50.6 mW
   * - route sessions, corner-spacing markers confirmed and patched
     - 2, 118
     - 3, 108

The 1.3 database's picture is ``final-4.png``.

.. image:: final-4.png
   :width: 600

Release runs
------------

With 1.3's row of ``runs/signoff.csv`` committed (ddf0fe3) and the clone pulled to it, the two release runs ran side
by side on 7 threads each, on signoff-17's databases:

- ``signoff run signoff/pwl.toml -D variant=eco --release --out build/signoff/release-1.2 -j 7``, 13 min 22 s
- ``signoff run signoff/pwl_eco.toml --release --out build/signoff/release-1.3 -j 7``, 14 min 15 s

::

    PASS  mutants      2 of 2 items passed, 762 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pwl: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  mutants      2 of 2 items passed, 806 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pwl_eco: 31 passed; not applicable: antenna, levels, faults

Both ``report.json`` files give ``"release": true``. At a release only the design's own bench counts for mutants,
and in both runs it caught 30 of 30 (one more proved equivalent) and 20 of 20 control mutants.

CI (``.ci/run`` on a clean clone of 03e9ff0 with an empty HOME) passed in 12 min 7 s beside this run's routing.
