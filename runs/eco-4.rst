Fourth closing ECO: the routed repair with every other net held
================================================================

In eco-3, one hold buffer sent the router over the whole block. Its first pass took 36 minutes on 12 threads. It
stopped once on DRT-1231 at a pin that no change touched, and it left 1,595 M1 and M2 spacing violations that the
second pass did not reduce. The router treats a routed database as incremental routing. It reruns pin access for every
cell, builds a worker over every region of the die, and may reroute any neighbour of a changed net.

We now hold the nets that the repair did not change (``flow/scripts/eco_hold.tcl``, 26331f8). Before the router runs,
each routed signal net gets a copy of its wire's shapes as special wiring, and its own wire is detached and kept. The
router reads special nets as fixed shapes, so it skips their pins in pin access and routes only the changed nets.
Afterwards the copies are removed and each kept wire is attached to its net again. The held nets' global-route guides
are dropped, since the router would otherwise read them for pins that pin access skipped. Their pins' stored access
points are dropped as well (see the crash below).

Scratch runs
------------

These runs used signoff-3's routed base and pre-ECO parasitics in a scratch work folder. ``ECO_FORCE_ROUTED=1`` turns
off the flavor swaps, so the one known miss goes to the routed repair, as in eco-3::

    eco: 0 slew and 0 capacitance misses, setup 13.5 ps, hold -3.1 ps (floor 0.0), 1 shift-mode hold misses
    eco: ECO_FORCE_ROUTED set, the routed repair runs
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 1 cells added, resized or moved; 2 nets to route again
    eco: 63501 routed nets held as special wiring, 1336345 shapes
    Number of snets:          63503
    Number of nets:           130
    [INFO DRT-0078]   Complete 3431 pins.
    [INFO DRT-0267] cpu time = 00:00:01, elapsed time = 00:00:00, ...   (pin access)
    [INFO DRT-0157] Number of guides:     7
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:00:19, elapsed time = 00:00:14, memory = 5451.71 (MB), peak = 5450.79 (MB)
    eco: 63501 held nets given back their own wires

The first try did not yet drop the access points. It routed the two nets clean, then crashed while the router wrote
its access points back (a segmentation fault in ``dbITerm::setAccessPoint``, called from
``Writer::updateDbAccessPoints``). We take the cause to be the access points that the held pins kept from the flow's
route, since the new pin access replaces the stored records of each cell master it visits. This was read from the
router's source and not traced in a debugger. We also tried running pin access on the whole block before holding, then routing
with ``-no_pin_access``. Pin access alone took 8 min 6 s on 7 threads, and the router's first pass was still at 10%
after 6 minutes, so we stopped it. Dropping the held pins' access points fixed the crash. These records serve only the
router, and its next run computes them again. The stage then ran through in 8 min 3 s on 12 threads. Most of that is
loading, timing and the repair. Holding takes about 55 s and the router 14 s.

Held geometry
-------------

``make eco-hold-check`` (bdaeb75) holds every routed net of a database and writes its DEF three times: plain, held and
released. KLayout then compares the plain and held geometry layer by layer. It draws both kinds of wiring from the DEF
itself, so the check does not depend on the path iterator that the hold copies from. On signoff-4's routed base
(``base/6_final.odb``), 63,502 nets and 1,336,351 shapes were held. The difference was 0 on every metal, cut and pin
layer from M1 to M9, and the released DEF was identical to the plain one. The check took 4 min 9 s.

``make eco-hold-check-bad`` removes the inner wire segments of the first held net from the held DEF, and the check
fails on it::

    M2 (14/0): 281889 merged shapes, 3093695676 dbu2; difference 1 shapes, 162 dbu2
    M3 (16/0): 219629 merged shapes, 3412000800 dbu2; difference 3 shapes, 18360 dbu2
    M4 (18/0): 69390 merged shapes, 2729129448 dbu2; difference 2 shapes, 26592 dbu2
    held_wiring_xor: FAIL

Our first bad input removed a single patch, and the check passed it. That patch lay wholly inside the same net's M2
wire, so removing it changed no geometry. The make target therefore removes whole segments.

Full run
--------

We ran ``make signoff NUM_CORES=10 ROUTE_CORES=12 ECO_FORCE_ROUTED=1`` on a clean clone of 26331f8, with the lock
beside it. Its build folder was a copy of signoff-4's, so all six flow stages were kept by content. The pre-ECO
timing found the known miss, and the ECO inserted one hold buffer (``hold11301``, HB4xp67) between the port
``scan_in[3]`` and ``scan_in_buffer_3``. It held 63,501 nets and routed the two changed nets in 9 s with 0 violations.
The whole make took 76 min 17 s and exited 2. The sign-off run failed only ``rebuilt`` (28 checks passed). The new
buffer changes the arcs of ``scan_in[3]``, so the SS and FF Liberty views differ from the committed ones, while the
LEF and the pin order came out equal. Every script passed: read-in, slices 1.45 um, SLVT 5.7%, utilization 54.9%,
scan shift 9 of 9 and four-state 8 of 8.

We then copied the two new Liberty files into the clone's ``views/``, without committing them, and ran
``make signoff-check NUM_CORES=7`` (32 min)::

    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  routing      6 of 6 items passed, 1184 s
    PASS  drc          3 of 3 items passed, 1600 s
            note: the deck ran on 62 of the die's 308 windows; --seed draws others
    SIGNOFF PASS pwl: 29 passed; not applicable: frozen, antenna, levels, faults, record
    make signoff: the sign-off run and every script passed

The figures it recorded were setup +13.5 ps and hold +7.43 ps, against +7.38 ps after signoff-4's flavor swap. Cell
area was 9,576.13 um2 (+0.10) and power 50.51 mW. These figures were not committed, since signoff-4 remains the signed
run.

The sign-off deck samples windows, and we do not know whether one of them covered the ECO's corner of the die. We
therefore ran the router's own check (``check_drc``) over a 13.5 x 10.3 um box around the port, the new buffer and
``scan_in_buffer_3``. It reported four M2 markers (one metal spacing, three end-of-line keep-outs), all on
``net10631``, a held net that the ECO did not touch. The same box of the base database before the ECO gives the same
four markers, so the ECO added none. Neither changed net has a marker. The markers lie at x 2.579 to 2.587 um on the
M2 wire that the DEF gives ``net10631`` from (2.565, 39.879) to (2.601, 39.879). Drawn with its end extensions, that
wire spans x 2.556 to 2.610 um, so the layout has no gap there. We did not run the check over the whole die. Two copies of
it, run side by side earlier on the routed base and on the router's output, were killed for lack of memory at 24 GB
each.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - eco-3, run B (whole block)
     - eco-4 (held nets)
   * - change
     - 1 hold buffer, 2 nets
     - 1 hold buffer, 2 nets
   * - pin access
     - 5 min 55 s, every cell
     - under 1 s, 3,431 pins
   * - router's first pass
     - 35 min 50 s, 1,595 violations
     - 14 s, 0 violations
   * - router's peak memory
     - 32.1 GB
     - 5.5 GB
   * - stage
     - stopped after 1 h 29 min
     - 8 min 3 s, database written
   * - sign-off of the result
     - none
     - SIGNOFF PASS, 29 checks, with the new Liberty views in place

Limits:

- A held net cannot move. If a new or moved cell needs a track that a held wire takes, the router cannot clear it, and
  the stage fails on its violation count. It does not end with a violated database. This has not happened yet. It
  would need the blocking nets released and routed again, which the script does not do.
- Antennas are not repaired in the ECO. The rerouted nets here are 2 um long.
- The flavor swaps remain the first repair. The routed branch runs only for what they cannot fix.
