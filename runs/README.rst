Runs
====

One row for each run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV,
10% on the SRAM macros, 40 ps setup and 8 ps hold uncertainty, scan flops in place and ideal clocks. The SRAMs
have a typical view only, so every figure on an SRAM path is an estimate.

`releases <releases.rst>`_ tells how each release was frozen, signed off and rebuilt, and gives the times of
``make ci``.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - `place-1 <place-1.rst>`_, first
     - global placement
     - -152.7
     - -54211.8
     - -11.8
     - 0.099
     - not routed
     - 15639 in 215.1 x 138.2
   * - `place-1 <place-1.rst>`_, second
     - global placement
     - +85.8
     - 0.0
     - -12.1
     - 0.100
     - not routed
     - 15616 in 217.7 x 136.1
   * - ``make ci``, clean clone of fa80bc2
     - global placement
     - +85.8
     - 0.0
     - -12.1
     - 0.100
     - not routed
     - 15616 in 217.7 x 136.1
   * - `cts-1 <cts-1.rst>`_
     - clock tree and repair
     - +1.5
     - 0.0
     - +14.1
     - n/a
     - not routed
     - 17069 in 217.7 x 136.1
   * - `cts-2 <cts-2.rst>`_, run A
     - clock tree and repair
     - +7.6
     - 0.0
     - +7.4
     - n/a
     - not routed
     - not measured
   * - `cts-2 <cts-2.rst>`_, run B
     - clock tree and repair
     - +7.5
     - 0.0
     - +4.1
     - n/a
     - not routed
     - not measured
   * - `route-1 <route-1.rst>`_
     - global route and repair
     - +0.6
     - 0.0
     - +5.0
     - 0
     - 26,254 after the first detailed-route pass; not finished
     - not measured
   * - `route-2 <route-2.rst>`_, global route
     - global route and repair
     - +4.8
     - 0.0
     - +5.0
     - 0
     - not routed
     - not measured
   * - `route-2 <route-2.rst>`_, detailed route
     - detailed route, fill, final report
     - +31.3 (flow's extraction)
     - 0.0
     - not measured
     - n/a
     - 0 router violations after 9 passes
     - 16560 (56%)
   * - `signoff-1 <signoff-1.rst>`_, ``make signoff`` on a clean clone of 6ab8f4a
     - whole sign-off, both modes, SS/TT/FF
     - +31.3 (func, SS)
     - 0.0
     - -5.7 (func, FF); -44.6 (shift, SS)
     - n/a
     - 260 deck markers in 69 of 345 windows (grid via stacks); router check clean
     - 16419 in 217.7 x 136.1 (cells 10239, macros 6180)
   * - `eco-1 <eco-1.rst>`_, stopped in the reroute
     - closing ECO repair on the routed database
     - +31.3
     - 0.0
     - +5.0 (func); -37.6 (shift, reset pin)
     - n/a
     - not rerouted
     - not measured
   * - `cts-3 <cts-3.rst>`_, one setup lane, new grid (64e4903)
     - clock tree and repair
     - -68.5 (two shift-mode cells on functional endpoints)
     - n/a
     - +5.0
     - n/a
     - not routed
     - not measured (689 hold cells, 4,129 in cts-2 run B)
   * - `route-3 <route-3.rst>`_, global route (b8f97c5 hooks)
     - global route and repair
     - +0.4
     - 0.0
     - +5.0 (flow); 0 shift-mode misses
     - 0
     - not routed
     - 15777 after the tree (55%)
   * - `route-3 <route-3.rst>`_, detailed route
     - detailed route, fill, final report
     - +9.5 (flow's extraction)
     - 0.0
     - not measured
     - n/a
     - 0 router violations after 7 passes
     - 15867 after global route (55%)
   * - `signoff-2 <signoff-2.rst>`_, route-3's database, f42b521
     - whole sign-off, both modes, SS/TT/FF
     - +9.5
     - 0.0
     - +0.36
     - n/a
     - 0 deck markers; SIGNOFF PASS
     - cells 9548, die 30218
   * - `eco-2 <eco-2.rst>`_, route-3's database with signoff-2's parasitics
     - closing ECO: routed repair (A, stopped) and flavor swaps (B)
     - +9.5
     - 0.0
     - A: +5.2 before the reroute; B: +3.8 with 12 swaps and no routing
     - n/a
     - A: stopped at 20% of the router's first pass after 18 minutes; B: no wire changed
     - not measured
   * - `signoff-3 <signoff-3.rst>`_, ``make signoff`` from a clean clone of 739cb24, closing steps at 2f1d946
     - whole flow and sign-off, both modes, SS/TT/FF
     - +13.5
     - 0.0
     - +7.4 (-3.35 before the ECO's one flavor swap)
     - 0
     - 0 deck markers; 0 router violations after 7 passes; SIGNOFF PASS
     - cells 9576, die 30218
   * - `release-1.0 <release-1.0.rst>`_, signoff-3's database at 2f1d946
     - ``signoff run --release``
     - +13.5
     - 0.0
     - +7.4
     - 0
     - 0 deck markers; SIGNOFF PASS, 30 checks
     - cells 9576, die 30218
   * - `signoff-4 <signoff-4.rst>`_, one unbroken ``make signoff`` on a clean clone of 9e19428 over signoff-3's build
     - pre-ECO timing, closing ECO, views, sign-off and scripts (flow stages kept by content)
     - +13.5
     - 0.0
     - +7.4 (-3.35 before the ECO's one flavor swap; cause: global-route estimate, ``make hold-drift``)
     - 0
     - 0 deck markers; SIGNOFF PASS; views byte-equal to 2f1d946
     - cells 9576, die 30218
   * - `eco-3 <eco-3.rst>`_, signoff-3's routed base, routed branch forced, 4 and 12 threads
     - closing ECO: routed repair with a second router run after DRT-1231
     - +13.5
     - 0.0
     - -3.1 before the repair (1 hold buffer)
     - n/a
     - A: DRT-1231 at 20% of the first pass, second run in the session 1,595 M1/M2 spacing violations; B (fresh
       session, that net cleared first): 1,595 after the first pass, 1,594 after the second; both stopped
     - not measured
   * - `eco-4 <eco-4.rst>`_, routed branch forced, held nets; ``make signoff ECO_FORCE_ROUTED=1`` on a clean clone of
       26331f8 over signoff-4's build
     - closing ECO: routed repair with every other net held as special wiring, sign-off of its result
     - +13.5
     - 0.0
     - +7.43 (-3.1 before the repair, 1 hold buffer)
     - n/a
     - router 0 violations in 9 s (eco stage 8 min); 0 deck markers; SIGNOFF PASS with its new Liberty views in
       place (``rebuilt`` failed before, as the views changed)
     - cells 9576, die 30218
   * - `signoff-5 <signoff-5.rst>`_, one unbroken ``make signoff`` on a clean clone of d5cc818 over signoff-4's build
     - pre-ECO timing, closing ECO, views, sign-off and scripts (flow stages kept by content)
     - +13.5
     - 0.0
     - +7.4 (-3.35 before the ECO's one flavor swap)
     - 0
     - 0 deck markers; SIGNOFF PASS; views byte-equal to the committed ones
     - cells 9576, die 30218
   * - `place-3 <place-3.rst>`_, release 1.1 (RTL 162fd15), ``make place`` on a clean clone of 84709bc
     - detailed placement
     - +89.4
     - 0.0
     - -12.7 (ideal clocks)
     - not routed
     - not routed
     - synthesized 53,472 cells, 8,150 um2; die 29,276
   * - `route-4 <route-4.rst>`_, release 1.1, ``make signoff`` from an empty build on a clean clone of 0099a4a,
       stopped before detailed route
     - global route
     - -46.6 (next-row gate enable), 1 endpoint; ras_ready -11.8 on the project's SDC read again
     - -46.6
     - +9.75
     - 0
     - not routed
     - 15,209 um2 placed, die 29,276
   * - `route-5 <route-5.rst>`_, release 1.1 at 82120a9, ``make cts`` and ORFS ``grt`` on a clean clone
     - global route
     - +2.1 (after the port-path hold repair)
     - 0.0
     - +10.1
     - 0
     - not routed
     - 15,259 um2 placed, die 29,276
   * - `storage-1 <storage-1.rst>`_, ``make storage-table`` on a clean clone of b458264
     - synthesis of 1.0 (338a2e3) and 1.1, flat and with the units kept
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.0 59,423 cells, 8,925 um2; 1.1 53,640 cells, 8,159 um2; table byte-equal to the committed one
   * - `rebuild-1.0 <rebuild-1.0.rst>`_, ``make signoff`` from an empty build on clean clones of 338a2e3, attempts A,
       B and C
     - A to the final report, B to the first detailed-route pass, C to the third (OOM killer); none finished
     - tree -4.0, global route +1.1
     - n/a
     - +2.7 after the tree (B)
     - 0
     - A: detailed route 21,793 to 0 violations
     - not measured
   * - `signoff-6 <signoff-6.rst>`_, release 1.1, ``make signoff`` from an empty build on a clean clone of b458264
     - routed base, pre-ECO sign-off timing, closing ECO (stopped)
     - +3.5
     - 0.0
     - +0.36
     - 0
     - router 0 violations; slew 378.4 ps on 75 pins of one net and port skew 68.2 ps at SS fail; the ECO's reroute
       left 4 violations
     - not measured
   * - `signoff-7 <signoff-7.rst>`_, release 1.1, ``make signoff`` from an empty build on a clean clone of c9e5340
     - clock tree, global route, detailed route; stopped in the fill step
     - -2.5 after the tree, +1.10 at global route
     - 0.0
     - +10.0 at global route
     - 0
     - router 0 violations; fill stopped on 3 overlaps left by the second ``repair_design`` (legalized in c7c7df5).
       By hand on the unfilled routed base, ``--only timing``: all 8 checks pass, port skew 55.7 ps at SS, setup
       +2.4 ps, hold +5.2 ps
     - not measured
   * - `signoff-8 <signoff-8.rst>`_, release 1.1, ``make signoff`` from an empty build on a clean clone of 6e4894d
     - whole run, exit 2 after 151 min
     - -5.1 before the ECO, +1.1 signed
     - 0.0
     - +4.7 before the ECO, +6.7 signed
     - 0
     - router 0 violations; ``routing`` fails on 3 corner-spacing violations left by the ECO's reroute, ``rebuilt``
       fails on 1.0's views; 27 checks pass
     - 8,967 um2 signed, die 29,276
   * - `signoff-9 <signoff-9.rst>`_, release 1.1, ``make signoff`` at 2392b72 over signoff-8's build
     - pre-ECO timing, ECO, views, sign-off; exit 2 after 31 min
     - +1.1
     - 0.0
     - +4.7
     - 0
     - ECO: one flavor swap, no wire changed; 28 checks pass, ``rebuilt`` fails on 1.0's views (views committed in
       381de4c)
     - 8,967 um2 signed, die 29,276
   * - `release-1.1 <release-1.1.rst>`_, signoff-9's database at 381de4c
     - ``signoff run --release``
     - +1.1
     - 0.0
     - +4.7
     - 0
     - SIGNOFF PASS, 30 checks; DRC and LVS pass
     - 8,967 um2 signed, die 29,276
   * - `hold-drift-2 <hold-drift-2.rst>`_, ``make hold-drift`` on signoff-8's routed base with signoff-9's pre-ECO
       parasitics
     - global route against extraction, hold per path class
     - n/a
     - n/a
     - +4.71 (FF), worst drift -20.44 on a scan link, -10.63 on port paths
     - n/a
     - n/a
     - n/a
   * - `signoff-10 <signoff-10.rst>`_, release 1.1, ``make signoff`` from an empty build on a clean clone of 381de4c
     - whole run, exit 0 after 152 min
     - +1.1
     - 0.0
     - +4.7
     - 0
     - SIGNOFF PASS, 29 checks and every script; views and ``runs/signoff.csv`` unchanged
     - 8,967 um2 signed, die 29,276
   * - `rebuild-1.0 <rebuild-1.0.rst>`_, attempt D, ``make signoff`` from an empty build on a clean clone of 338a2e3
     - whole run, unbroken, exit 2 after 148 min
     - +13.5
     - 0.0
     - +7.4
     - 0
     - 28 checks pass; ``lock`` fails, since the locked die-area goal changed after 338a2e3 (met, 30,218 against
       30,219); views and ``runs/signoff.csv`` unchanged
     - 9,576 um2 signed, die 30,218
   * - `port-reference-1 <port-reference-1.rst>`_, signoff-10's signed database read four ways
     - timing only
     - +1.11 (SS alone), +3.79 (SS and FF)
     - 
     - 
     - 
     - 
     - the port reference register depends on the corners loaded
   * - `signoff-11 <signoff-11.rst>`_, release 1.2, ``make signoff`` from an empty build on a clean clone of fd0b61a
     - whole run, exit 2 after 245 min (58 min of it held)
     - +30.8
     - 0.0
     - +6.7
     - 0
     - 28 checks pass, ``rebuilt`` fails (1.1's Liberty views); every script passes; no ECO
     - 8,946 um2 signed, die 29,276
   * - `release-1.2 <release-1.2.rst>`_, ``signoff run --release`` on signoff-11's database at 533bf73
     - release run
     - +30.8
     - 0.0
     - +6.7
     - 0
     - SIGNOFF PASS, 30 checks
     - 8,946 um2 signed, die 29,276
   * - `signoff-12 <signoff-12.rst>`_, release 1.2, ``make signoff`` at 93bf560 over signoff-11's build
     - pre-ECO timing to the end, exit 0 after 33 min
     - +30.8
     - 0.0
     - +6.7
     - 0
     - SIGNOFF PASS, 29 checks and every script; views and ``runs/signoff.csv`` unchanged
     - 8,946 um2 signed, die 29,276
   * - `signoff-13 <signoff-13.rst>`_, release 1.2, ``make signoff`` from an empty build at edf508d
     - synthesis to the end, exit 0 after 165 min
     - +30.8
     - 0.0
     - +6.7
     - 0
     - SIGNOFF PASS, 29 checks and every script; views and ``runs/signoff.csv`` unchanged
     - 8,946 um2 signed, die 29,276
   * - `status-eco-1 <status-eco-1.rst>`_, release 1.3 ECO on a copy of signoff-11's build
     - reroute of the changed nets, not closed
     - +213.1 through new cells (placement estimate)
     - not timed
     - +34.7 through new cells (FF, placement estimate)
     - not measured
     - 14 to 45 router violations, stopped
     - 209 cells added, 117 removed
   * - `signoff-14 <signoff-14.rst>`_, ``make signoff`` at db2189a in a copy of signoff-13's build
     - 1.2's sign-off and scripts; the ECO stopped at its first check, killed for memory
     - +30.8
     - 0.0
     - +6.7
     - 0
     - 1.2: SIGNOFF PASS, 29 checks and every script; exit 2
     - 8,946 um2 signed, die 29,276
   * - `status-eco-2 <status-eco-2.rst>`_, release 1.3 ECO on a copy of signoff-11's build, scripts of f30b773
     - ECO to GDS, views and ``signoff run signoff/pwl_eco.toml``
     - +30.6
     - not recorded
     - +6.7
     - 0
     - router: 0 violations, 118 corner-spacing markers patched; SIGNOFF FAIL: clock slew 62.085 ps, SS slew on 4
       pins, coverage, record
     - 8,954 um2, 209 cells added, 117 removed, 0 moved
   * - `status-eco-3 <status-eco-3.rst>`_, ``make status-eco`` at bf7014d in a copy of signoff-14's build
     - ECO to GDS, views, ``make signoff-check-eco``
     - +30.7
     - 0.0
     - +6.7
     - 0
     - router: 0 violations, 119 corner-spacing markers patched; SIGNOFF FAIL on ``frozen`` alone (two unused
       except entries), which passes once they are taken out
     - 8,956 um2, 238 cells added, 117 removed, 0 moved
   * - `signoff-15 <signoff-15.rst>`_, 1.2 from an empty build (make cts and final at bf7014d, make signoff at
       538714a), then ``make status-eco signoff-eco`` at df06d1f
     - 1.2's sign-off and scripts; its ECO branch killed for memory; 1.3's ECO, sign-off and scripts
     - +30.8 (1.2), +30.7 (1.3)
     - 0.0
     - +6.7
     - 0
     - SIGNOFF PASS pwl, 29 checks; SIGNOFF PASS pwl_eco, 30 checks; every script on both
     - 8,946 um2 (1.2), 8,956 um2 (1.3), die 29,276
   * - `release-1.3 <release-1.3.rst>`_, ``signoff run signoff/pwl_eco.toml --release`` at 7d03fc9
     - release bars on signoff-15's ECO database
     - +30.7
     - 0.0
     - +6.7
     - 0
     - SIGNOFF PASS pwl_eco, 31 checks, record 20 of 20
     - 8,956 um2, die 29,276
   * - `signoff-16 <signoff-16.rst>`_, ``make signoff`` from an empty build at 372c391, then ``make signoff-check``
       with the views of 207b663
     - 1.2 with ``scan_en`` timed against ``pclk``; 1.2's sign-off failed only on the old views, then passed; the
       1.3 ECO stopped in its corner patch
     - +29.6 (1.2)
     - 0.0
     - +5.1
     - 0
     - SIGNOFF PASS pwl, 29 checks, every script, after the views; no 1.3 database
     - 8,946 um2 (1.2), die 29,276
   * - `signoff-17 <signoff-17.rst>`_, ``make signoff`` from an empty build at 03e9ff0, with the corner patch's
       name lookup mended (c3ee18c) and 1.3's views from a trial on signoff-16's build
     - 1.2 and its 1.3 ECO, both signed off; ``scan_en`` hold checked at all 82 ``pclk`` endpoints in each
     - +29.6 (1.2), +29.6 (1.3)
     - 0.0
     - +5.1
     - 0
     - SIGNOFF PASS pwl, 29 checks; SIGNOFF PASS pwl_eco, 30 checks; every script on both; views rebuilt unchanged
     - 8,946 um2 (1.2), 8,956 um2 (1.3), die 29,276
   * - `signoff-18 <signoff-18.rst>`_, ``make signoff`` from an empty build at ed0eec1, with the error-events bench
       and sign-off's faults check
     - 1.2 signed off with the faults check; the 1.3 ECO had not finished when the record was written
     - +29.6 (1.2)
     - 0.0
     - +5.1
     - 0
     - SIGNOFF PASS pwl, 30 checks (faults 1 of 1), every script; views rebuilt unchanged
     - 8,946 um2 (1.2), die 29,276
