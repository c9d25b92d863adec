Second closing ECO: the reroute's cost, and hold repair without routing
=======================================================================

Two runs of ``flow/scripts/eco.tcl`` on the routed database of route-3 (``6_final.odb``, the database of signoff-2),
with signoff-2's SS and FF parasitics, 4 threads, in a scratch work folder. That database has no miss (hold +0.36 ps
at sign-off), so each run lowered the bar on purpose.

Run A: the routed repair, forced
--------------------------------

The script of 739cb24 with its clean test replaced by ``set clean 0``, so that the routed repair ran on a clean
database. The session read hold at +0.9 ps with the sign-off parasitics (sign-off: +0.36 ps at the same endpoint,
``u_setup.skid_last_q`` D). Repair to its 5 ps margin::

    [INFO RSZ-0046] Found 11 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |   0.361 |   0.000 | u_setup.skid_last_q$_DFF_P_/D
        final |       0 |       0 |            0 |    +0.0% |   5.152 |   0.000 | u_setup.g_ctl[14].ref_q[15]$_DFF_P_/D
    eco: 15 cells added, resized or moved; 30 nets to route again

The detailed route of those 30 nets then did what eco-1's did with 822: pin access over the whole block took 14:54
(59 minutes of CPU), and the router's first pass went over every region::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:10:46, memory = 13147.32 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:17:41, memory = 19371.42 (MB).

The run was stopped there, at 25 GB, so as not to run beside the next whole run's detailed route. The cost of a
routed ECO does not follow the number of changed nets: on this block it is a full first pass of the router, which at
that rate would have taken about 1.5 hours on 4 threads (a projection; the pass did not finish).

Run B: hold by flavor swap
--------------------------

The three flavors of an ASAP7 cell (SLVT, LVT, RVT) share one footprint and pin layout, so a swap to a slower flavor
adds delay without moving a wire. ``eco.tcl`` now tries that first when hold is the only miss, on the cells of each
failing path from its start, keeping a swap only if the endpoint's hold rose and the worst setup slack stayed at or
above 0. Run B used the new script with ``ECO_HOLD_FLOOR=3`` (every endpoint under 3 ps counts as a miss; the target
is 2 ps above the floor)::

    eco: 0 slew and 0 capacitance misses, setup 9.5 ps, hold 0.9 ps (floor 3.0), 0 shift-mode hold misses
    eco: input874 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R, hold at u_setup.skid_last_q$_DFF_P_/D 0.36 -> 3.80 ps, worst setup 9.5 ps
    eco: scan_in_buffer_3 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R, hold at u_packer.g_entry[18].value_q[3]$_DFF_P_/SI 0.39 -> 10.57 ps, worst setup 9.5 ps
    eco: u_packer.head_q[5]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, hold at u_allocator.al_data_q[16]$_DFF_P_/D 0.95 -> 10.84 ps, worst setup 9.5 ps
    ...
    eco: 12 flavor swaps, hold 3.8 ps, setup 9.5 ps
    eco: hold repaired by flavor swaps alone, no wire changed

The whole session took 4 minutes 19 seconds. The two sign-off endpoints at +0.36 ps (``skid_last_q`` D and
``g_entry[18].value_q[3]`` SI) came to +3.8 and +10.6 ps with a swap of their input buffer each.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - run A (routed repair)
     - run B (flavor swaps)
   * - worst hold, flow constraints, sign-off parasitics (ps)
     - +0.36
     - +5.2 before the reroute
     - +3.8
   * - worst setup (ps)
     - +9.5
     - +9.5
     - +9.5
   * - cells changed
     - n/a
     - 15 (11 hold buffers, moves)
     - 12 swapped masters
   * - time
     - n/a
     - stopped at 20% of the first pass, after 33 minutes of routing
     - 4:19 in all, no routing

What was not run: run B's database was not taken through the final report, GDS and sign-off, so its DRC and LVS
were not checked here; the swap leaves every wire and pin shape where it was. Run B's first try crashed (signal 11)
after its first swap, reading a path end that the timing update had freed; the script now reads every path's cells
before it swaps.
