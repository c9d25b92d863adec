Releases: freeze, sign-off and rebuild of each
==============================================

A release of ``pwl`` is a signed database and the views committed with it: ``views/pwl.lef``, ``views/pwl_ss.lib``,
``views/pwl_ff.lib`` and ``views/pwl.pins``. The GDS, netlist, SPEF and the SDC of each mode are rebuilt from the
database by ``make views``. Its release run is ``signoff run signoff/pwl.toml --release`` on that database, at the
commit that holds the views. A release is rebuilt by ``make signoff NUM_CORES=14 ROUTE_CORES=12`` from an empty
build on a clean clone of the commit named for it, with the locked limits beside the checkout.

Release 1.0
-----------

The RTL froze at b799626 and changed once after that, when the default of ``SETUP_LANES`` went to one lane by the
size rule (the plan, Size and setup lanes). The bench asserts the conflict-free read latency (four cycles after the
sampled request) and the two-cycle export latency on every cycle, on the final netlist as well.

Release 1.0 is the signed database of signoff-3 (``make signoff`` from a clean clone of 739cb24, closing steps at
2f1d946) with the views of 2f1d946. Its release run gave SIGNOFF PASS with 30 checks passed
(``runs/release-1.0.rst``). ``make signoff`` on a clean checkout of 9e19428 over signoff-3's build then gave SIGNOFF
PASS in both modes at SS, TT and FF with the locked limits beside it, and every project script passed on the signed
database (``runs/signoff-4.rst``). It made the same single flavor swap, and its figures equal signoff-3's. The
same run at d5cc818 rebuilt the views byte for byte (``runs/signoff-5.rst``).

Commit 338a2e3 rebuilds 1.0. Attempt D ran the rebuild command from an empty build on a clean clone of 338a2e3
unbroken in 148 minutes (``runs/rebuild-1.0.rst``). It repeated every 1.0 figure and the same one-swap ECO, rebuilt
the views byte for byte, left ``runs/signoff.csv`` unchanged, and every project script passed. Its sign-off run
passed 28 checks and failed ``lock`` alone, because the locked die-area goal was tightened after 338a2e3 from
31,176 to 30,219 um2. Release 1.0's die of 30,218 um2 meets the new goal, which a run of the lock and goal checks on
the same database with today's limits file showed. Three earlier attempts were stopped before their end, none by a
fault of the flow.

Release 1.1
-----------

Release 1.1 keeps every function and target of 1.0 and takes control storage out. It has shared warp records with
linked core queues, one order-table check port and five-bit launch tickets (the plan, Control storage in release
1.1). It synthesizes to 53,640 cells against 59,423, and its die is 29,276 um2 against 30,218.

The RTL froze at 162fd15, before the layout run. Its changes from 1.0 are the control-storage changes, and a later
change needs a reason from a report, a review or a failing test. It changed once since, at 82120a9, where launch's
next-row register loads on an enable instead of a clock gate. The first 1.1 layout run had missed setup on that
gate's enable by 46.6 ps at global route (``runs/route-4.rst``).

``make signoff`` from an empty build on a clean clone of 6e4894d routed the block to 0 violations, and every check
passed but two (``runs/signoff-8.rst``). ``rebuilt`` failed because ``views/`` still held 1.0's views. The routing
rules failed because the closing ECO's reroute of one flavor-swapped cell's net left 3 corner-spacing violations
against held wires. The ECO now takes setup misses with faster flavors before any routed repair and keeps the wires
of a flavor-swapped cell (2392b72). ``make signoff`` at 2392b72 over that build made the ECO again with one flavor
swap and no wire changed, and passed every check but ``rebuilt`` (``runs/signoff-9.rst``). Its views and figures
were committed in 381de4c, and ``signoff run --release`` on its database gave SIGNOFF PASS with 30 checks passed
(``runs/release-1.1.rst``). Release 1.1 is that database with the views of 381de4c.

Commit 381de4c rebuilds 1.1. The rebuild command from an empty build on a clean clone of 381de4c gave SIGNOFF PASS
in both modes at SS, TT and FF with every project script passing, in 152 minutes, with the committed views and
``runs/signoff.csv`` rebuilt byte for byte (``runs/signoff-10.rst``). The release run on that database passed as
well.

Release 1.2
-----------

Release 1.2 keeps every function, target and port of 1.1 and changes one unit. Launch orders its queue heads by an
allocation-order list instead of six-bit ages, which misordered two heads 33 or more allocations apart (design
review C-5, and the plan, Launch order in release 1.2). It synthesizes to 54,230 cells on 1.1's die, 8% over the
estimate of about 50,000 (``runs/signoff-11.rst``).

The RTL froze at 4715133, before the layout run. Its one change from 1.1 is the allocation-order list, for the
failing launch-order round of design review C-5, and the launch-order bench's age-span round passes on it. That
round, ``launch-age-span``, was the last row of ``signoff/pending``, where a run's open items stand with their
figures. No row stands there now.

``make formal-launch`` proves the launch choice's invariant by induction. Two hand-chosen mutants of the choice
survive on the 1.2 RTL (33 of 35 caught at 4715133 by ``make new-logic-mutants``). They differ from the design only
while an unchecked head is older than a checked one on a free bus, and the proof shows that this never happens,
under the assumption that an allocation finds at most 31 warps waiting. That assumption rests on the packer, which
frees a quad-buffer slot only after launch has read the warp's last row, and it is not proved at the block level.
The two mutants are listed as equivalent in ``tests/cases/new_logic_mutants.toml``.

``make signoff`` from an empty build on a clean clone of fd0b61a needed no ECO and passed every check but
``rebuilt``, since ``views/`` still held 1.1's Liberty files. Every project script passed, with setup +30.8 ps and
hold +6.7 ps (``runs/signoff-11.rst``). Its views and figures were committed in 533bf73, and ``signoff run
--release`` on that database at 533bf73 gave SIGNOFF PASS with 30 checks passed (``runs/release-1.2.rst``). Release
1.2 is that database with the views of 533bf73. ``make signoff`` at 93bf560 (533bf73 with records added) over
signoff-11's build kept every flow stage by content and gave SIGNOFF PASS, with every project script passing and the
views rebuilt byte for byte (``runs/signoff-12.rst``).

From d525f51 the shift mode times ``scan_en`` against ``pclk`` as well, so that its paths to the ``pclk`` chain and
the ``pclk`` clock gates have hold checks. The flow's port-path hold repair then leaves ``scan_en`` alone (372c391),
which takes one hold buffer out of the layout, so signoff-16 rebuilt 1.2 and its Liberty views were committed in
207b663. Release 1.2 is now the signed database of signoff-17, one ``make signoff`` from an empty build on a clean
clone of 03e9ff0, which gave SIGNOFF PASS with every project script passing and rebuilt the committed views and
1.2's rows of ``runs/signoff.csv`` unchanged (``runs/signoff-17.rst``).

Release 1.3
-----------

Release 1.3 adds the ``STATUS`` register and the ``ID`` revision 0x02 as an ECO on 1.2's signed database (the plan,
STATUS register in release 1.3). Its RTL and bench changes are patches in ``eco/``. 1.2's RTL, bench and model are
those of 533bf73, and its constraints and port-path hold repair those of signoff-16.

status-eco-2 failed sign-off on the TT clock slew, the SS slew of four pins and the coverage build of one bench run.
The route then kept new wires a track from two clock leaves, the edit put isolation buffers on 1.2 nets with far new
loads (design review E-17), and the bench's precondition was mended (E-18). status-eco-3 then failed only on two
unused ``frozen.except`` entries, which were taken out, and its Liberty views went into ``views/1.3``.

signoff-15 built 1.3 by ``make status-eco`` and signed it off by ``make signoff-eco`` at df06d1f, on a 1.2 database
from before the ``scan_en`` constraint (release-1.3 is its release run). On signoff-16's new 1.2 database the ECO
stopped in its corner patch, which could not find bracketed net names in the router's markers. With that lookup
mended (c3ee18c) the ECO ran through on the same database, and its Liberty views were committed in 03e9ff0, beside
the bench changes for design review E-19 to E-21.

Release 1.3 is now the ECO database of signoff-17, built in the same ``make signoff`` from an empty build at 03e9ff0
as 1.2. It gave SIGNOFF PASS on ``signoff/pwl_eco.toml`` with every project script passing, and rebuilt the committed
views byte for byte (``runs/signoff-17.rst``).

Continuous integration
----------------------

``.ci/run`` installs ``python3-pytest`` and runs ``make ci``, which starts four branches together:

- the model's tests with the launch choice proof (``make formal-launch``, about 11 s) and ``make
  formal-launch-bad``, which must see the proof fail
- ``signoff run signoff/pwl.toml --only lock,design,bench,coverage,mutants``
- the flow through detailed placement on 14 threads, without ORFS's metric reports
- release 1.3's patch on a copy of the sources: ``signoff run signoff/pwl_eco.toml --only lock,design,bench`` and the
  patch's new-logic mutants, each stopped at its first failing run

When all four have passed, sign-off's ``faults`` check runs on both configurations side by side, since it copies the
project with its build.

Once the block is placed, three checks read it side by side. They are the placement gate (no unconstrained endpoint
or unmatched constraint, legal macros, connected supplies, slice distances), the floorplan and scan check
``scripts/check_floorplan.py``, and ``signoff run --early`` on the placed database. The flow sets the wall time, and
global placement most of it.

Every time below is from a clean clone with an empty HOME.

.. list-table::
   :header-rows: 1

   * - commit
     - beside it
     - ``.ci/run``
   * - d5561f4, which started the branches together
     - other runs, mean load 13
     - 23 min 40 s, against 38 min 20 s before at a similar load
   * - b458264
     - one other flow run's synthesis and placement
     - 9 min 48 s, passed
   * - 945356e
     - one other flow run's placement and clock tree
     - 9 min 12 s, passed
   * - 533bf73, with the launch choice proof in the model branch
     - a release run on 14 threads
     - 12 min 32 s, passed
   * - 5fbba0c
     - nothing, the machine otherwise idle
     - 9 min 12 s
   * - e24f1c8, with the release 1.3 branch (the patched bench and 20 new-logic mutants of the patch)
     - nothing, the machine otherwise idle
     - 11 min 41 s, passed
   * - f45b3c0
     - the router's whole-block check of an ECO trial
     - 11 min 55 s, passed
   * - cb40448
     - nothing, the machine otherwise idle
     - 10 min 44 s, passed, 20 of 20 patch mutants
   * - 4718955, with the bench patch of E-18
     - 1.2's detailed route on 12 threads
     - 13 min 49 s, passed
   * - 7d03fc9
     - release 1.3's release run on 14 threads
     - 18 min 14 s, passed
   * - 372c391
     - the synthesis and placement of ``make signoff`` on 14 threads
     - 12 min 52 s, passed
   * - 70a3f67
     - nothing, the machine otherwise idle
     - 9 min 57 s, passed
   * - 03e9ff0
     - the global and detailed route of ``make signoff`` on 12 threads
     - 12 min 7 s, passed
   * - d506407
     - nothing, the machine otherwise idle
     - 9 min 53 s, passed
   * - 612ba5c, with the faults check after the four branches
     - the synthesis, placement and clock tree of ``make signoff`` on 14 threads
     - 19 min 41 s, passed
   * - ed0eec1
     - the synthesis and placement of ``make signoff`` on 14 threads
     - 17 min 58 s, passed
