Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only the requirements and the plan.
Each fault below was shown with a concrete failing case, and the plan was changed. The last column names the bench run
(``+test=NAME``) or the flow run that covers the fault. A second review of the plan gave the cases marked R2.

A review of the one-lane setup unit against the specification gave the cases marked S. For S-1 and S-2 the RTL is
kept and the specification states what it does. S-3 to S-5 are points that agree, listed with the runs
that hold them.

The control-storage changes of release 1.1 (the plan's section on them) were reviewed the same way, on the
requirements, the changed plan and the interface specification, with small cycle models of the closed-warp queue,
the linked core queues and the order check. Its faults are marked C. Each was in the plan's text. The RTL was written
with the fixed rule in each case, and the plan now states it. C-5 was found later, by the launch-order bench, in a
rule that 1.0 already had.

Release 1.2's allocation-order list (the plan's section on launch order) was reviewed on the requirements, the plan,
the interface specification and the changed launch RTL, with a bench of the launch unit alone in Verilator and
Icarus that compared the list with a reference every cycle. The cases worked were an allocation and a pick in one
cycle, a full list, the earliest head load after a push to an empty queue, two heads next in one cycle, reset in
mid-warp, and C-5 with 33, 40 and 70 warps passing. No functional fault was found. The one fault, in the plan's
text, is marked L.

Release 1.3's ``STATUS`` register and its ECO (the plan's section on it) were reviewed on the requirements, the
interface specification, the plan and release 1.2's APB, handshake and core register RTL. Faults E-1 to E-5 were found
in the job's own plan before the work began and E-6 to E-16 in the review of the written plan. E-17 was found by the
ECO database's sign-off run, E-18 by that run's coverage build, E-19 and E-20 in the bench while E-18 was mended,
and E-21 while those two were mended.
The cases worked without a fault were a ``STATUS`` read in the cycle of a reservation and of a release, the granule
change with a warp closing as ``CTRL.ENABLE`` is cleared, a write to ``STATUS``, 0x028 against 0x02C in the APB
decode, the count of the roots, the cell estimate and the clock leaf's geometry.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The packer numbered primitives by counting end-of-primitive flags and could run ahead of setup, so a warp took a
       table slot that setup had not opened or that an older primitive still held.
     - high
     - A quad is accepted only after setup has taken its primitive's header (``ras_ready`` falls). A slot is opened at
       its header and retires only when set up, fully packed and with no warps left.
     - ``small``: strings of empty and one-quad primitives behind slow setup, and a full primitive table
   * - 2
     - A primitive that wraps past entry 1023 made cores read 1024 and above, which are errors.
     - medium
     - Cores form (base + i) mod 1024 in bits 9:0. Addresses of 1024 and above stay errors.
     - ``range``: reads of a wrapping primitive and out-of-range reads
   * - 3
     - Core 0's read waited three cycles for its bank, and its next read to an idle bank had to return after it, seven
       cycles after sampling, so the five-cycle bound failed for it.
     - high
     - Returns stay in order per core. The specification defines a conflict-free read and gives a worst case of twelve.
     - ``conflicts``: this case as a directed run; latency assertions in every run
   * - 4
     - Launch raised valid only toward a ready core, and a core that waited for valid before raising ready deadlocked
       the tile order.
     - medium
     - ``lch_ready`` means room for a whole warp, does not depend on ``lch_valid``, and stays high for the four beats.
     - ``order`` and ``backpressure``: core models with random stalls between warps, and the mid-warp ready assertion
   * - 5
     - A header in the idle cycle overwrote the single coefficient register while the previous component was still in
       the subtractors.
     - medium
     - Four coefficient sets, each tagged to its primitive and freed after its last product.
     - ``fp`` and ``small``: back-to-back one-component primitives, at most 4.0 cycles per component in ``small``,
       and ``setup_cycles_per_component`` at most 4.0 in ``workload``
   * - 6
     - A reset of either side of the toggle handshake after an odd number of accesses replayed the last access.
     - high
     - On its own reset the core side copies the synchronized request. The APB side clears its toggle behind a reset
       level sent to the core (see R2-1).
     - ``reset_apb`` and ``reset_core``: resets after odd and even access counts and in each cycle of an access
   * - 7
     - ``rst_n`` alone, with cores running, cut launches, lost reads and gave a running warp's slot to a new warp.
     - high
     - ``rst_n`` is asserted with the cores', the export source's, the rasterizer's and setup's resets. Latency from the
       pin is specified.
     - ``reset_core``: core models reset with ``rst_n`` in mid-traffic at the minimum length
   * - 8
     - The plan's registers alone took most of the cell area it allowed, so the outline started near 60%.
     - medium
     - The outline is derived from the synthesized area at 52%.
     - first synthesis and placement; the floorplan check in CI
   * - 9
     - A combinational path from ``apb_paddr`` to ``apb_prdata`` failed the half-period budgets.
     - medium
     - ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` come from registers.
     - APB port slack in ``func`` at SS after placement
   * - 10
     - The setup write bus had no route into the bank channels with the pins facing east.
     - medium
     - The write bus crosses on M6 to a staging register in each channel.
     - global-route congestion map over the bank row
   * - R2-1
     - APB reset replayed the access in flight, and with both resets active nothing set the toggles at power-up.
     - high
     - The APB reset clears the request toggle, behind a reset level that reaches the core one ``pclk`` earlier and ends
       one ``pclk`` before accesses resume. The core copies request to acknowledge meanwhile.
     - ``reset_apb`` and ``reset_both``
   * - R2-2
     - After a core reset, the streams restarted out of step and quads paired with the wrong primitives.
     - high
     - The specification requires the rasterizer and setup to restart at one primitive with ``rst_n``.
     - ``reset_core``: streams restarted at one primitive and checked against the model
   * - R2-3
     - An access whose setup phase fell in the APB reset hung, since ``apb_pready`` was loaded only in the setup phase.
     - medium
     - An access starts whenever ``apb_psel`` is high and the transfer has not started, in either phase.
     - ``reset_apb``: an access held across the end of the APB reset
   * - R2-4
     - A primitive with no components held a coefficient set and never became set up, which hung setup and allocation.
     - medium
     - A header with ``stp_last`` is a zero-component primitive that takes no set and no ring entry and is set up at once.
     - ``small`` and ``fp``: zero-component primitives
   * - R2-5
     - A ``GRAN_CORE`` write with warps resident made the free-granule counters inconsistent.
     - medium
     - The write is accepted only while no core holds a reservation and then loads every counter; otherwise
       ``apb_pslverr``.
     - ``release`` (refused with warps resident, accepted once all are released) and ``config`` (value limits)
   * - S-1
     - Five headers without ``stp_last`` in a row open primitives that the next header ends with no components, yet
       each takes a coefficient set. The fifth waits with all four sets held until the seventh cycle after the second
       header was taken, and ``stp_ready`` is low for four cycles. The specification said that only a header with
       components takes a set, which allows no wait here.
     - low
     - The specification says that every header without ``stp_last`` takes a set, because setup cannot tell at
       the header that no component follows. A header with ``stp_last`` takes none, but like any header it waits
       while all four are held.
     - ``small``: this string of headers just after reset, with ``stp_ready`` judged in every cycle by
       ``pwl_tb_setup_lane`` and at least one cycle of waiting required
   * - S-2
     - Dropped components (no primitive open, or beyond the 63rd) sent back to back with ``stp_valid`` high are taken
       one per cycle and ``stp_ready`` stays high. The specification gives one cycle in four for a run of components
       and does not say when a dropped beat is taken.
     - low
     - The specification says that a dropped component takes one input cycle and no multiplier cycle, and that
       the one-in-four rule is for kept components.
     - ``small``: two components with no primitive open in the same string, judged by ``pwl_tb_setup_lane``
   * - S-3
     - Agrees. A run of kept components with ``stp_valid`` high gives ``stp_ready`` one cycle in four, flat
       components included. Up to three headers go in the idle cycles between components, one-component primitives
       take four cycles each and headers without components one cycle each. A beat is taken at the earliest in the
       cycle after its transfer, which the specification does not state.
     - none
     - The specification states the earliest take, since the exact ``stp_ready`` depends on it.
     - every run, by ``pwl_tb_setup_lane``: ``stp_ready`` against a model of the two-entry buffer in each cycle from a
       core reset to the 64th header or the 1024th component, after which a full table or ring could explain a wait
   * - S-4
     - Agrees. Setup writes a plane equation at most every four cycles and to consecutive entries, so it writes a bank
       at most once in 16 cycles, within the specification's once in any eight.
     - none
     - None.
     - ``conflicts``: reads against setup writes, every read within a latency of twelve and proven conflict-free
       reads at exactly four, by ``pwl_tb_read_timing`` in every run
   * - S-5
     - Agrees. After a core reset in mid-primitive the next primitive opens at slot 0 and entry 0, its plane
       equations are exact, and ``stp_ready`` follows the buffer model from the second edge after ``rst_n`` is
       sampled high.
     - none
     - None.
     - ``reset_core``: resets with setup inside a primitive and reads in flight, checked against the model, and
       ``pwl_tb_setup_lane`` from each reset
   * - C-1
     - The only queued closed warp is allocated in the cycle in which the next warp closes. The plan took the head's
       primitive from the close event only when the queue was empty, so the new head read its record before the
       packer had written it and got the primitive of the slot's previous warp.
     - high
     - The primitive comes from the close event whenever the closing warp becomes the head at that edge, and from
       the record only for an entry pushed at an earlier edge.
     - ``workload`` and ``small``: every descriptor's primitive, base and component count against the model, with
       warps closing in the cycle of an allocation throughout
   * - C-2
     - The closed-warp head reads the primitive from the record, but the plan named only launch's read port. Sharing
       it would stop the allocator for a cycle after a pick.
     - medium
     - The record has three read ports (launch's, the primitive, the link), each with one reader, and the storage
       table counts them in the units' cells.
     - ``workload``: warp rate 100%; ``make storage-table``
   * - C-3
     - The plan did not say at which edge the link, first and last pointers and count are written. Written a cycle
       after a head load had read the old link, a warp is never loaded and a freed slot launches. Written a cycle
       earlier than the record, a head loads a stale age.
     - medium
     - Every part of an allocation lands at one edge, with the record's fields. The only-waiting-warp rule is judged
       in that cycle, and a head load reads the record one cycle after it starts, at the earliest two edges later.
     - ``order``, ``workload`` and the launch-order bench in ``tests/``: every core's warps in closing order
   * - C-4
     - The plan included a storage table that was not yet written, so its savings could not be checked.
     - low
     - ``make storage-table`` writes the table from the two releases' netlists, and it is committed with the plan.
     - ``make storage-table``
   * - C-5
     - Core 0 holds warp A and is not ready while 32 warps are allocated and launched through cores 2 and 3. Warp B of
       another tile then goes to core 1, and cores 0 and 1 become ready in one cycle. Both heads are next, but B
       launches first, because the six-bit allocation ages compare modulo 64 and A reads as the younger. The limit of
       32 waiting warps bounds how many warps wait, not how many allocations pass while one waits. Release 1.0 has
       the same compare.
     - medium
     - Made in release 1.2. A wider age would only move the limit, so the age is dropped. Launch keeps the cores of
       all waiting warps in one allocation-order list, and head i is older than head j when core i's first entry
       lies ahead of core j's. Tile order was never affected, since tickets decide it.
     - The launch-order bench's age-span round, at the end of every default run and alone in ``make
       launch-age-span``. It failed on 1.1's RTL (``runs/verify-1.rst``) and passes on 1.2's.
   * - L-1
     - The plan's cost of the list counted only flops (82 more, 222 fewer) and the subtractors taken out, so it read
       as a saving. The list's matches, shift and relations add about 1,500 generic cells to launch, and the block
       grows.
     - low
     - The plan gives the flat synthesis figures: 54,230 cells against 53,640, on 1.1's die.
     - The synthesis of the 1.2 layout run (``runs/signoff-11.rst``)
   * - E-1
     - The decode bound (``LAST_INDEX``) also drives the enables of the handshake's hold-register gate and of
       ``apb_prdata``'s gate. A copy of the changed registers' cones alone leaves the old enables, so a ``STATUS``
       read after a ``CTRL`` write performs that write again and answers 0.
     - high
     - The roots are found by comparing every register's data pin and every clock-gate enable of the two syntheses
       (``scripts/eco_cones.py``). Both enables are among the 44 roots.
     - ``config``: ``STATUS`` read right after writes to ``CTRL``, ``GRAN_CORE`` and ``ERR_STATUS``, nothing performed
       twice. Sign-off's ``equiv`` on the ECO database. ``make eco-roots-bad``.
   * - E-2
     - Reductions placed at the read data register would put about 150 um of wire (26 fF) on each of the 64
       ``free_slot_q`` nets, which start the allocator's fit-check loop, at a block setup slack of +30.8 ps.
     - high
     - New cells go to the mean place of the pins that they connect, so the first reduction gates sit beside their
       registers. Repair touches new cells only, and the loop is timed at the slow corner before and after routing.
     - The allocator loop on the placement estimate, 270.1 ps before and after the edit (``runs/status-eco-1.rst``),
       and on the routed databases at SS (``make eco-timing``), 283.3 ps in 1.2 and 280.2 ps in 1.3
       (``runs/status-eco-3.rst``).
   * - E-3
     - A synthesis has no port buffers, so a copied APB cone would start on the port net and skip the input buffer and
       the port-path hold cells.
     - medium
     - An input port leaf is the output of the port's input buffer. 1.2's port hold cells stand ahead of that buffer
       and stay in every new path. Hold on new paths is judged at the fast corner alone.
     - Sign-off's ``electrical`` check (a buffer at every port) and hold at FF on the ECO database
   * - E-4
     - A core reset alone between the ``CTRL`` write and the ``GRAN_CORE`` write returns ``CTRL`` to 0x1, a warp is
       allocated and the write is refused. A ``STATUS`` read that meets the reset, or any read of 0x028 on a 1.2
       part, answers 0 with ``apb_pslverr``.
     - medium
     - The specification gives the condition. The sequence checks ``ID``, counts only responses without
       ``apb_pslverr`` and restarts on any error.
     - ``reset_core``: a core reset between each pair of steps of the sequence, and ``STATUS`` reads across the reset
   * - E-5
     - 1.2's clock slew has 0.56 ps left at ``u_core_regs.comp_count_q[16]``, in the module that the ECO edits, so
       about 0.3 fF of new coupling takes it.
     - medium
     - New cells are kept out of a box around the leaf, the TT clock slew at the leaf is checked on the ECO's own
       extraction before the final database is written, and a faster flavor of the leaf's driver is the named remedy.
     - ``flow/scripts/clock_leaf.tcl`` on 1.2's database (59.44 ps), ``make leaf-check-bad``, and on the ECO
       database 60.09 ps, 58.55 ps after the remedy (``runs/status-eco-2.rst``). The box did not cover a second
       leaf, ``warp_count_q`` 9 to 12, which rose from 50.38 to 63.51 ps and keeps 62.09 ps after the remedy. With
       both leaves guarded by a track while the router runs, ``comp_count_q[16]`` reads 59.38 ps and no register
       clock pin is over 60 ps, with no remedy (``runs/status-eco-3.rst``, sign-off's ``clocks``).
   * - E-6
     - A ``GRAN_CORE`` write accepted in the cycle of an allocation decision had no stated outcome. Read literally,
       the write sets the free granules and the decision reserves from the old count, so granules are counted twice.
     - medium
     - The specification now says that the decisions of the write's cycle and the next allocate nothing, as the RTL
       has done since 1.0 (the allocator's load hold-off), and that writes of ``CTRL``, ``CORE_MASK`` and
       ``GRAN_WARP`` act from the second decision after them.
     - ``config``: ``GRAN_CORE`` 16 with ``GRAN_WARP`` 8 gives core 0 exactly two warps. No bench run sweeps the
       write across an allocation cycle yet.
   * - E-7
     - "Meets the core reset" had no cycle rule, and the resets section spoke of a request seen during the reset,
       which a request performed in the first cycle after the reset also is.
     - medium
     - The specification defines it: an access performed in cycle k meets the reset when edge k-1 samples ``rst_n``
       low. At the pins, an access wholly inside the reset answers with an error, one wholly outside is performed, and
       either is allowed otherwise.
     - ``reset_core``: 15 ``STATUS`` reads from 30 cycles before to 44 after a reset of minimum length, and two
       inside a reset of 128 cycles
   * - E-8
     - The cones end on 1.2 nets that then gain a pin and are routed again (``any_reserved``, the 64
       ``free_slot_q`` nets, the fit check's configuration registers) but stay dont_touch. A detour of one of them
       could cost slack that the ECO cannot repair.
     - medium
     - The plan lists those nets. Each corner of the routed ECO database is timed again in a session of its own
       against 1.2's, and sign-off judges every path. A smaller copy that keeps those nets was not built.
     - ``make eco-timing``: worst setup at SS +38.2 ps in 1.2 and +37.8 ps in 1.3, hold at FF +6.7 ps in both
       (``runs/status-eco-3.rst``), and sign-off's ``slack`` on the ECO database
   * - E-9
     - The held-wire reroute had no fallback when the router needs a held track, and the router's box check has not
       been shown to find signoff-8's corner-spacing violations.
     - low
     - Held nets named in the router's violations are routed with the changed nets in a new session from the hold
       database. The router's check covers the whole block in a session of its own, is compared with 1.2's block and
       confirmed in a 3 um box. Confirmed corner-spacing markers against held wires, which the router does not see
       while it runs, are mended by a patch that lengthens the new wire's end.
     - ``runs/status-eco-2.rst``: the check found 118 corner-spacing markers that the router had reported as 0, a
       box check found two of them again, and none of 1.2's 681 tile-edge markers came back in a box. On the
       database of ``runs/status-eco-3.rst`` the check confirmed 118, then 1, then 0, and sign-off's ``drc`` passed.
   * - E-10
     - The clock-leaf check ran on the ECO's extraction, not sign-off's, the remedy's gain was not measured, and only
       one pin was checked.
     - low
     - ``clock_leaf.tcl`` on 1.2's database with its own extraction gives 59.44 ps, the figure of sign-off's
       extraction. It now also holds every register's clock pin to the limit and lists the drivers of the leaves
       over it, and on the ECO database it read 63.51 ps where sign-off's ``clocks`` read 63.513 ps. The remedy
       gains 1.5 ps on the first leaf and 1.4 ps on the second.
     - ``flow/scripts/clock_leaf.tcl`` on 1.2's and the ECO's databases, sign-off's ``clocks``
   * - E-11
     - The plan said new cones keep 1.2's port hold cells and also counted 30 hold cells for paths that skip them.
     - low
     - In the database the hold cells stand on the port net ahead of the input buffer (``hold10478`` ahead of
       ``input271``), so new paths keep them. The estimate now counts hold cells for new paths of any kind.
     - Hold through new cells at FF in both modes (``flow/scripts/status_eco_hold.tcl``)
   * - E-12
     - The setup budget did not add up (1,160 ps against 1,150), the distance was 136 to 160 um rather than 150, and
       the held response into the copied ``pclk`` cones was left out.
     - low
     - The plan's figures were derived again and the crossing paths added.
     - The ``STATUS`` path in sign-off's timing of the ECO database
   * - E-13
     - The definition of ``WAITING`` could be read as an OR of three conditions.
     - low
     - Reworded as three "whether or not" clauses.
     - ``workload`` and every run's register check: ``STATUS`` reads 0 with allocation enabled and nothing waiting
   * - E-14
     - Three statements of when a ``GRAN_CORE`` write is accepted differed by one cycle.
     - low
     - One rule in "Status and granule changes", and the error list refers to it.
     - ``release``: a ``GRAN_CORE`` write accepted while a reservation was held over the whole access fails the run
   * - E-15
     - Step 3 of the sequence read "until both respond", the sequence had no procedure for revision 0x01 parts, and
       an access ended by an APB reset was not covered.
     - low
     - Step 3 asks for one pair of clean responses, a revision 0x01 procedure is given, and after an APB reset the
       sequence restarts and reads ``GRAN_CORE`` back.
     - Specification text. No bench run puts an APB reset inside the sequence.
   * - E-16
     - The APB-reset text of 1.2 puts the first access one edge late, calls an ``ID`` read that meets the reset
       unanswered although it can be answered, and lets ``apb_prdata`` load without ``apb_pready`` in the reset.
     - low
     - The specification counts the APB reset from the first edge that samples ``presetn`` high, answers an ``ID``
       read whose response loads before ``apb_pready`` is cleared, and states that ``apb_prdata`` can change at the
       edge that clears ``apb_pready``.
     - ``reset_apb``: an ``ID`` read held across an APB reset at nine start points
   * - E-17
     - A 1.2 net that gains a new load far from its driver keeps its 1.2 driver, which the repair may not touch.
       ``u_allocator.any_reserved``, a scan flop (``SDFHx1``), drove a new gate 124 um away, and four pins of that
       net read up to 0.368 ns SS slew against 0.32 ns after routing. E-8 named the net but not this effect.
     - high
     - The edit moves the new loads of such a net behind a ``BUFx2_ASAP7_75t_L`` beside its driver when they lie
       more than 20 um from it and beyond its 1.2 loads (29 nets), and the repair then buffers the new wire.
     - Sign-off's ``electrical`` on the ECO database (``runs/status-eco-3.rst``)
   * - E-18
     - ``reset_core``'s read before each core reset asked the model to judge all five ``STATUS`` bits. The run's
       tile switches split the quads into more warps than the two it waits for, so ``WAITING`` and the ``RESERVED``
       bit of a core whose warp has not launched can be open there. The run failed on 59 of 150 seeds, and passed
       sign-off's ``bench`` check by its seed alone.
     - medium
     - The read asks only for one core judged reserved, which is what makes the read after the reset meaningful.
       Every bit that the model judges is still compared.
     - ``coverage`` and ``bench`` on the patched bench, 4,560 runs of the 12 bench runs over seeds, and a version of
       the read with no core reserved, which fails
   * - E-19
     - ``reset_core`` requires ``apb_pslverr`` from a ``STATUS`` read started 4 to 8 cycles into a core reset of
       minimum length. The specification's pin rule allows either answer there, since it leaves the crossing's
       cycles open, so the check rests on this RTL's crossing delay.
     - low
     - The bench counts the ``clk`` edges of each access that sample ``rst_n`` low and high. A ``STATUS`` or
       ``CTRL`` read with ``rst_n`` low at every edge must end with ``apb_pslverr``, and one with ``rst_n`` high at
       every edge must be performed. Either answer is accepted in between, and an answer there must match the
       model on one side of the reset. Two reads inside a reset of 128 cycles join the 15 around a reset of
       minimum length, and the run fails unless reads inside, clear of and across the reset all occur.
     - ``reset_core``, 50 seeds. It fails on RTL variants that answer a ``STATUS`` read that meets the reset
       without ``apb_pslverr``, with data 0 or 0x1F, or that refuse one clear of the reset. The earlier 1.3 bench
       passes the last of them.
   * - E-20
     - The bench's granule change (``config``, ``reset_core``) polls ``STATUS`` in step 3 but never reads
       ``CTRL``, which the sequence's step 3 asks for, so the bench does not run the sequence as software is told
       to.
     - low
     - Step 3 reads ``STATUS`` and then ``CTRL`` until one pair without ``apb_pslverr`` reads 0 in bits 3:0 and in
       ``CTRL``. A ``CTRL`` read of 1 restarts the sequence at step 2, which replaces the bench's short poll limit
       after a core reset. ``CTRL`` must read as the model holds it: 0 after step 2, 1 once a core reset has
       followed. A read that meets the reset may give either value.
     - ``config`` and ``reset_core``, 50 seeds each. An RTL variant that reads ``CTRL`` as 1 while no core is
       reserved fails ``reset_core`` at the step 3 read, and the earlier 1.3 bench passes it.
   * - E-21
     - The granule change's writes of steps 2, 4 and 5 right after a core reset placed by ``reset_core`` accept
       either answer, although an access with ``rst_n`` high at every ``clk`` edge must be performed.
     - low
     - The writes of steps 2, 4 and 5 are judged by the ``clk`` edges of each access, as the reads of E-19 are. A
       write with ``rst_n`` high at every edge must end without ``apb_pslverr`` and then counts in the model, one
       with ``rst_n`` low at every edge must end with it, and either answer is accepted in between, where
       ``apb_pslverr`` restarts the sequence at step 2. A step 4 write after a core reset since step 2 may still be
       refused by the reservation rule. The run fails unless the three writes right after the placed resets were
       clear of them. Each placed reset ends before the next write starts, so no run reaches the cases of a write
       inside or across a reset.
     - ``reset_core`` and ``config``, 30 seeds each. An RTL variant that refuses ``CTRL`` and ``GRAN_CORE`` writes
       for 32 ``clk`` cycles after a core reset fails ``reset_core`` at step 2 on seeds 1 to 3, and the earlier 1.3
       bench passes it on the same seeds.
