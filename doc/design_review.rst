Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only the requirements and the plan.
Each fault below was shown with a concrete failing case, and the plan was changed. The last column names the bench run
(``+test=NAME``) or the flow run that covers the fault. A second review of the plan gave the cases marked R2.

A review of the one-lane setup unit against the specification gave the cases marked S. For S-1 and S-2 the RTL is
kept and the specification's text is still to be changed. S-3 to S-5 are points that agree, listed with the runs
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
     - The specification is to say that every header without ``stp_last`` takes a set, because setup cannot tell at
       the header that no component follows. A header with ``stp_last`` takes none, but like any header it waits
       while all four are held.
     - ``small``: this string of headers just after reset, with ``stp_ready`` judged in every cycle by
       ``pwl_tb_setup_lane`` and at least one cycle of waiting required
   * - S-2
     - Dropped components (no primitive open, or beyond the 63rd) sent back to back with ``stp_valid`` high are taken
       one per cycle and ``stp_ready`` stays high. The specification gives one cycle in four for a run of components
       and does not say when a dropped beat is taken.
     - low
     - The specification is to say that a dropped component takes one input cycle and no multiplier cycle, and that
       the one-in-four rule is for kept components.
     - ``small``: two components with no primitive open in the same string, judged by ``pwl_tb_setup_lane``
   * - S-3
     - Agrees. A run of kept components with ``stp_valid`` high gives ``stp_ready`` one cycle in four, flat
       components included. Up to three headers go in the idle cycles between components, one-component primitives
       take four cycles each and headers without components one cycle each. A beat is taken at the earliest in the
       cycle after its transfer, which the specification does not state.
     - none
     - The specification is to state the earliest take, since the exact ``stp_ready`` depends on it.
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
