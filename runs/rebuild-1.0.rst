Rebuilding release 1.0 from an empty build
==========================================

Release 1.0 is rebuilt by commit 338a2e3 with ``make signoff NUM_CORES=14 ROUTE_CORES=12`` from an empty ``build/``
on a clean clone, with the locked limits beside the checkout and an empty HOME. This project has no record yet of
that command running unbroken to its end. Three attempts were made, and all were stopped before the end, none by a
fault of the flow.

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

Each attempt repeats, where it got to, the figures of the 1.0 sign-off runs (signoff-3 to signoff-5). The command
still needs one unbroken run on an otherwise idle machine; about three hours are expected at these thread counts.
Attempt C shows that its detailed route (about 30 GB) cannot share this machine's 47 GB with a whole sign-off run
either, not only with another router.
