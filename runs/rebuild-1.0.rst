Rebuilding release 1.0 from an empty build
==========================================

Release 1.0 is rebuilt by commit 338a2e3 with ``make signoff NUM_CORES=14 ROUTE_CORES=12`` from an empty ``build/``
on a clean clone, with the locked limits beside the checkout and an empty HOME. Attempt D ran that command
unbroken to its end. The three attempts before it were stopped before the end, none by a fault of the flow.

.. list-table::
   :header-rows: 1

   * - attempt
     - how far it came
     - figures seen on the way
     - why it stopped
   * - A, clean clone under ``/work``, started on its own with other runs beside it
     - through detailed route and into the final report
     - tree setup -4.0 ps; global route +1.1 ps; detailed route 7 passes, 21,793 to 0 violations, 3 h 16 min on 12
       threads beside other runs, 30.1 GB peak
     - the machine was restarted during the final report; its build folder did not survive
   * - B, clean clone of 338a2e3, ``nice -n 19``, beside the first release 1.1 run
     - first detailed-route pass, at 80% with 6,495 violations
     - tree setup -4.0 ps, hold +2.7 ps; global route +1.1 ps (``u_launch.u_next_gate.u_icg/ENA``), hold +10.0 ps
     - held (SIGSTOP) for one hour while the 1.1 run routed, since the two routers together need about 58 GB of the
       machine's 47 GB; then stopped by us, since its route would have overlapped the next 1.1 run's route
   * - C, clean clone of 338a2e3, ``nice -n 19``, started once the eighth 1.1 sign-off run (signoff-8) began its
       detailed route; its own detailed route held (SIGSTOP) for 29 min until that route had ended
     - third optimization pass of detailed route, at 50%
     - tree setup -4.0 ps, hold +2.7 ps; detailed route 21,793, 2,735 and 1,746 violations after the first three
       passes, 28.2 GB
     - killed by the kernel's OOM killer after 1 h 39 min in detailed route (29.7 GB peak), while a sign-off run of
       release 1.1 (``make signoff`` over signoff-8's build, with ``-j 14``) ran beside it

Each attempt repeats, where it got to, the figures of the 1.0 sign-off runs (signoff-3 to signoff-5). Attempt C
shows that a detailed route (about 30 GB) cannot share this machine's 47 GB with a whole sign-off run either, not
only with another router.

Attempt D
---------

A clean clone of 338a2e3 in ``/work/pwl-v10d``, started first on an idle machine with ``make signoff
NUM_CORES=14 ROUTE_CORES=12``, an empty ``build/`` and an empty HOME. A release 1.2 layout run started 11 minutes
later at ``nice -n 19`` and first in line for the OOM killer, and its detailed route was held (SIGSTOP) from
07:37 until attempt D had finished its own sign-off run (08:35), so the two routers never ran together. Bench,
mutant and CI runs of release 1.2 ran beside it as well, on up to four threads. The command ran
unbroken from 06:08 to 08:36 (147 min 42 s) and exited 2.

.. list-table::
   :header-rows: 1

   * - step
     - attempt D
     - signoff-4 (the release 1.0 figures)
   * - synthesis
     - 59,423 cells
     - 59,423
   * - clock tree
     - setup -4.0 ps, hold +2.7 ps
     - the same
   * - detailed route
     - 21,793, 2,735, 1,746, 62, 5, 5, 0 violations; 1 h 20 min, 31.2 GB peak
     - 21,793 to 0
   * - pre-ECO timing
     - setup +13.5 ps, hold -3.14 ps (one shift-mode scan link)
     - the same
   * - closing ECO
     - ``scan_in_buffer_3`` BUFx2 L to R, hold -3.14 to +7.10 ps, no wire changed
     - the same swap
   * - sign-off
     - setup +13.5 ps, hold +7.4 ps, power 50.5 mW, die 30,218 um2, cell area 9,576 um2
     - the same
   * - project scripts
     - read-in, slices (1.45 um), Vt mix (SLVT 5.7%), scan shift (9 of 9 chains), four-state (8 of 8): all pass
     - all pass

The sign-off run passed 28 checks and failed one, ``lock``::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 1 of 7 locked files are missing or changed: signoff/pwl.limits.toml
    PASS  rebuilt      4 of 4 items passed, 2 s
    ...
    SIGNOFF FAIL pwl (not signed off): 28 passed; failed: lock; not applicable: frozen, antenna, levels, faults, record

The locked limits changed after 338a2e3 in one figure only: the die-area goal went from at most 31,176 um2 to at
most 30,219 um2, the one-lane outline. The views that the run wrote equal the committed ones of 2f1d946 byte for
byte (``rebuilt``), and ``runs/signoff.csv`` came out unchanged. With the current limits file copied into the
clone, ``signoff run signoff/pwl.toml -D variant=eco --only lock,bench,placement,goals`` on the same database
passed all four, with ``die_area_um2=30218`` against the new goal. The clone's own limits file was then put back.

So 338a2e3 rebuilds release 1.0 unbroken from an empty build, with every figure and view of 1.0. Against today's
lock it fails only the lock's file comparison, and it meets the changed goal. A commit of 1.0 with today's limits
file does not exist, and none was made, since the release record names 338a2e3.
