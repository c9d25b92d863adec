Fenghuang-PWL design plan
=========================

Fenghuang-PWL is the pixel warp launcher of the raster-to-shader partition. Each of the GPU's eight partitions holds
one. It takes 2x2 quads from the rasterizer and primitive data from setup, packs the quads into warps of up to eight
quads, computes a plane equation for every attribute component, reserves registers and a warp slot on one of four
shader cores, and launches each warp when its tile is next in API order. The cores read the plane equations back
through a 4x4 crossbar and free their resources with release messages. The shader export bus to the ROPs also passes
through the block, from its south edge to its north edge, in two register stages.

The block is one flat hard macro in ASAP7, closed at 800 MHz at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip
variation, and with hold also checked at the fast corner. What the ports and registers do is specified in the interface
specification. This plan covers the units, the clocks, the floorplan, the power grid and the budgets behind them.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - intake
     - ``pwl_intake``
     - skid buffer on ``ras_*``, one quad per cycle
   * - packer
     - ``pwl_packer``
     - forms warps, assigns quad buffer slots, keeps the closed-warp queue
   * - quad buffer
     - ``pwl_quad_buffer``
     - 32 warps of 8 quads in two ``fakeregfile_128x64`` (even and odd quads)
   * - setup
     - ``pwl_setup``, ``pwl_fp_sub``, ``pwl_fp_mul``, ``pwl_fp_dot2``
     - plane equations, one component every four cycles
   * - attribute store
     - ``pwl_attr_store``
     - four ``fakeram_256x128`` banks, write staging, primitive table, ring
   * - read crossbar
     - ``pwl_read_xbar``
     - request queues, bank grant, return crossbar
   * - allocator
     - ``pwl_allocator``
     - fit check, core choice, reservations and releases
   * - order table
     - ``pwl_order_table``
     - issue and launch tickets of 64 tiles
   * - launch
     - ``pwl_launch``
     - per-core queues and the five-beat launch bus
   * - export pipe
     - ``pwl_export_pipe``
     - 272 bits, two stages
   * - configuration
     - ``pwl_apb_regs``, ``pwl_cdc_handshake``, ``pwl_core_regs``
     - APB3 slave, toggle handshake, core-domain registers
   * - wrappers
     - ``pwl_sram_qbuf``, ``pwl_sram_attr``, ``pwl_clock_gate``, ``pwl_sync``, ``pwl_reset_sync``
     - macros, clock gates, synchronizers

Data flow
---------

Quads enter at the west edge through the intake and go to the packer. The intake accepts a quad only after setup has
taken the header of the quad's primitive, so the packer's primitive count never passes setup's header count. The packer
writes one quad per cycle into the quad buffer and closes warps at eight quads, at a tile change and at the end of a
primitive. A closed warp takes its tile's issue ticket and joins the closed-warp queue.

Setup takes a header beat with the four barycentric coefficients, then one beat per component. One multiplier lane forms
the products d1*a, d2*b, d1*c and d2*d in turn, one per cycle, and the first product of each gradient waits a cycle in a
holding register so that both reach the fused adder together. A component therefore takes four cycles, and headers fit
in the three idle input cycles between components. Four coefficient sets, each tagged to its primitive, let a header
enter while the previous primitive's components are still in the subtractors. Plane equations go to the ring of 1024
entries in the four banks, bank = address bits 1:0.

The allocator looks at the oldest closed warp once its primitive is set up. The fit check, the choice of core and the
counter update share one cycle. The warp then waits in its core's launch queue until its tile is next. Launch reads the
warp's quads from both regfiles in parallel and sends the descriptor and four quad beats to the core.

Cores read plane equations through the crossbar. A read is granted in the cycle after its request is sampled, read in the
next, and passes the bank return register, the crossbar register and the output register, which gives four cycles for a
conflict-free read against a bound of five.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``clk``
     - 1.25 ns
     - everything but the APB side
   * - ``pclk``
     - 10 ns, asynchronous
     - ``pwl_apb_regs`` and the APB half of ``pwl_cdc_handshake``

The only crossings are the toggle handshake, with two-flop synchronizers and held data, and the reset synchronizers.
Paths between the clocks are bounded by ``set_max_delay`` with the clock latency ignored, and their hold checks are
removed, because the handshake only samples held data after a synchronized toggle.

ASAP7 scan flops have no asynchronous reset, so both resets are synchronized in their own domain and used
synchronously. Only control state is reset. In ``test_mode`` the synchronizers are bypassed, so the reset pins reach the
flops directly during scan. The minimum reset lengths are 32 ``clk`` cycles and 8 ``pclk`` cycles. The core reset needs
two cycles of synchronizer and one to clear the registered outputs, and must cover the handshake: an APB reset level
crossing to the core takes two ``pclk`` edges to form and two ``clk`` edges to synchronize, 23 ns in all, inside the
40 ns of the shortest core reset. The APB reset needs two ``pclk`` cycles of synchronizer, one to send the reset level
ahead of the request clear and one to clear, so eight cycles leave a margin of four.

Clock gates are instantiated in the RTL through ``pwl_clock_gate``, the kit's integrated clock gate with its test
enable on ``scan_en``. They gate the export pipe's data quarters, the setup pipeline stages and the wide return
registers of the read path. The flow infers none.

Scan is full. After floorplan the flow swaps every flop for the kit's scan flop, and after global placement it stitches
eight chains on ``clk`` and one on ``pclk`` by location, never mixing clocks and never ending a chain on a synchronizer's
first stage. The scan flop has only an inverted output, so the chains invert. Once the clock tree is built, the chains
are stitched again along the tree (``flow/scripts/scan_reorder.tcl``), so that a scan link joins two flops on one leaf
or on two leaves that hang from the same net, with the chain count, clocks, ports, lengths and synchronizer pairs kept.
The ``shift`` mode runs every clock at 10 ns with ``test_mode`` held at 1. ``scan_en`` is timed there as an input of
both ``clk`` and ``pclk``, with half the period on each side. Every endpoint of the scan enable tree therefore has
setup and hold checks against its own clock, the pclk chain's 80 flops and the test enables of the two ``pclk`` clock
gates included, and the crossing exceptions cover only the other clock's launch.

Clock tree
----------

The tree builder makes a register tree and a separate tree for the clock gates. Three steps follow it in
``flow/scripts/cts_done.tcl``, each aimed at one class of hold cells that the first routed block needed
(``runs/cts-3.rst`` gives the counts):

- SRAM clock pins. The macros' Liberty views ask 50 ps of hold at every input. Each SRAM clock pin gets a buffer of
  its own beside the pin, fed from the register tree at the lowest level at which every input of that clock meets
  the hold margin plus 10 ps (``flow/scripts/sram_clocks.tcl``). The SRAM is then clocked ahead of its staging
  registers by the macro's hold time less their clock-to-output delay, and no SRAM clock pin loads a register leaf.
- Port registers. Input budgets count from the mean clock arrival, so a register behind an input port that is
  clocked after the mean needs that much more hold delay. A leaf whose port registers come more than 8 ps after the
  mean at the fast corner is fed from one buffer level higher (``flow/scripts/port_clocks.tcl``).
- Scan links, by the reorder above.

Hold is repaired after the tree under the flow's constraints and then again under the ``shift`` constraints
(``flow/scripts/shift_hold.tcl``), where the reset pins are timed inputs; the same second repair runs after global
routing. Delay cells are inserted by script at any endpoint that ``repair_timing`` leaves.

Size and setup lanes
--------------------

The trial synthesis of the whole RTL at commit b799626 gave 62,487 cells with two setup lanes, 12,537 of them flops, and
9,270 um2 of standard cells with the flops counted as scan flops. With one lane it gave 59,429 cells, 4.9% fewer. Both
are well above the estimate of about 50,000 cells, by 25% with two lanes and 19% with one. The overrun is storage in the
control units, not the multipliers: the launch queues and warp records (2,588 flops), the primitive table with its warp
counters (2,561 flops in the attribute store), the allocator's slot tables (1,121) and the order table (768).

``SETUP_LANES`` takes the value whose synthesis comes nearest the estimate, so it is 1. The requirements (Function)
accept one lane, at one component every four cycles, when the trial synthesis runs over the estimate, as it did here.
The workload figure ``setup_cycles_per_component`` is held to at most four. The planned size is the one-lane synthesis,
59,429 cells at b799626.

Changing the RTL default of ``SETUP_LANES`` from 2 to 1 is the one RTL change after the freeze at b799626, and the size
rule above is its reason. The two-lane datapath stays in the RTL and is selected with ``SETUP_LANES`` = 2.

Control storage in release 1.1
------------------------------

Release 1.1 keeps every function, rate and latency of 1.0 and takes out storage that the table below shows to hold
one fact twice or to be deeper than the rates need. The table is written by ``scripts/storage_table.py`` (``make
storage-table``) from the flat synthesized netlist, which names every flop by its array, and from a second synthesis
of the same RTL with the unit hierarchy kept, which gives each unit's cells and area. Flops are counted at the area of
their scan twin. Combinational logic is counted per unit only, since the flat netlist does not say which array a
read multiplexer belongs to.

.. include:: storage_table.rst

Five stores change. The 1.0 plan expected about 2,000 cells from the first two. The flat synthesis of the 1.1 RTL
gives 53,640 cells and 8,159 um2, against 59,423 cells and 8,925 um2 for 1.0, so 5,783 cells (9.7%) and 766 um2 go.
The RTL at the freeze (162fd15) gave 53,472 cells. The table is from 82120a9, in which launch's next-row register
loads on an enable instead of a clock gate (128 multiplexers more).
Most of it is read multiplexers, not flops (944 fewer). The order table alone loses about 3,200 cells with its four
check ports and its update read, and the packer and launch lose about 3,100 with the second copy of the warp fields.

- **Shared warp record.** In 1.0 a closed warp's tile, ticket, primitive and quad count waited in the packer's
  closed-warp queue (32 x 27 bits) until allocation, and were then copied through the allocator into launch's record
  of the same buffer slot. Each warp occupied one store at a time, so half of the 64 places were always empty. In 1.1
  the record table (``pwl_warp_table``) has one record per quad-buffer slot and two writers. The packer writes tile,
  ticket, primitive and quad count at the close event, in the cycle in which the warp takes its ticket and joins the
  closed-warp queue. Launch writes core slot, granules, base and component count when the allocation reaches it (and, in 1.1, a
  six-bit allocation age).
  The closed-warp queue keeps only the buffer slot, and its head register adds the primitive. The record has a
  narrow read port of its own for that primitive, beside launch's port. When the head is loaded from a queued entry,
  that entry was pushed at an earlier edge, so its record is already written. When the closing warp itself becomes
  the head at this edge (the queue is empty, or its only warp is allocated in this cycle), the primitive comes from
  the close event, since the record is written at the same edge.
- **Ownership of a record.** The packer owns a slot from the first quad of its warp to the close event. From then
  until allocation the slot is only queued, and no one writes it. Launch owns it from allocation until the cycle
  that reads the warp's last quad row, when it frees the slot to the packer. Launch reads the record at two times
  only, when the warp becomes a queue head and in the cycle after the warp is picked, and both come before that
  free. A slot is therefore never written while a reader still needs it, and each field has one writer.
- **Queue heads load from the record.** In 1.0 a warp allocated to an empty core queue went straight into the head
  register from the allocator's output. That path carried tile, ticket and quad count past the record, so in 1.1
  every head is loaded through the record's read port, two cycles after its allocation. The record port serves one
  head load per cycle, never in the cycle after a pick (1.0's rule), and it reads the descriptor in the cycle after a
  pick.
- **Core queues as links.** In 1.0 each core had a 16-entry queue of buffer slots, 64 entries for at most 32 waiting
  warps. In 1.1 each record has a link to the next warp allocated to the same core, and each core keeps the slot of
  its first waiting warp, the slot of its last, and a count of waiting warps (five bits, up to 16). Everything about
  an allocation lands at one edge, the end of the cycle in which the allocator's output reaches launch: the record's
  allocation fields, the link of the core's last warp (or the first pointer when none will be waiting), the last
  pointer and the count. A head load starts at the earliest in the next cycle and reads the record one cycle later,
  so it never reads a record or link before it is written. A head load starts by taking the first pointer and
  moving it along the link, which a third read port of the record gives. When the only waiting warp starts its head
  load in the cycle in which another is allocated to the same core, the new warp becomes the first directly and no
  link is written, so a link is never read in the cycle in which it is written.
- **One order-table check port.** In 1.0 each core's head read its tile's launch ticket through a port of its own,
  four 64-way reads. In 1.1 the table has one check port. Each head keeps two flags, checked and next. A loaded head
  is unchecked. In each cycle the check port reads the launch ticket of the lowest-numbered unchecked head, and sets
  its flags. When a warp of tile t and ticket k launches, the table's ticket of t advances in the next cycle, and in
  that same cycle every head of tile t is marked checked, and next if its ticket is k + 1. That update takes
  precedence over the port, whose read of tile t in that cycle would still see k. Two cores waiting on the next tile
  are therefore checked in two successive cycles, or by the update of the launch that made them next.
- **Choice rule kept.** The bus still takes the oldest head whose core is ready and whose tile is next. A younger
  head cannot win while an older head of a ready core is still unchecked, so an unchecked head only delays the
  pick. In 1.1 six-bit ages ordered the heads, as in 1.0, which is not exact when two heads lie 32 or more
  allocations apart (design review C-5). Release 1.2 orders them by an allocation-order list instead (below). Heads
  are checked within two cycles of loading, and picks are at least seven cycles apart, so the warp rate stays at one
  every eight cycles.
- **Five-bit launch tickets.** A warp holds its buffer slot from its ticket to its launch, so at most 32 warps wait
  between the two, and the tickets of one tile's waiting warps are 32 consecutive values at most. Equality of the
  low five bits with the launch ticket is then equality of the whole ticket. Issue tickets stay six bits, since
  the descriptor carries the ticket modulo 64. The launched warp's ticket was its tile's launch ticket, so the table
  writes that ticket plus one and needs no read for the update.

The record therefore has three read ports: launch's full read (head load or descriptor), the primitive for the
closed-warp head, and the link for a head load. Each serves one reader, so none stalls the allocator or the launch.

What the ports show changes in timing only. The interface specification's rules for allocation order, tile order and
the choice among heads are unchanged. A warp that is allocated to an idle launcher reaches ``lch_valid`` three cycles
later than in 1.0 (two for the head load through the record, one for the check), which no rate figure notices.

Launch order in release 1.2
---------------------------

A head can wait on a stalled core while any number of warps are allocated to the other cores and launched. A
counted age of any width therefore wraps in some traffic, and a wrapped age can order two heads the wrong way
(design review C-5). Release 1.2 drops the age from the record and keeps the allocation order itself.

- **Allocation-order list.** Launch keeps one 32-entry list that holds the core of every waiting warp, oldest first,
  and a six-bit count of its entries. At most 32 warps wait, one per quad-buffer slot, so the list never overflows.
  An allocation appends its core at the tail. A pick removes the first entry of the winner's core, and every entry
  behind it moves up one place. When both happen in one cycle, the entry is removed first and the new core lands at
  the new tail. Each core's entries stay in the order of its queue, so the first entry of a core belongs to its head.
- **Order of the heads.** Head i is older than head j when the first entry of core i lies ahead of the first entry of
  core j. The twelve relations are computed from the list and registered, so the choice reads flops only. The
  registered relations are one cycle late. That is safe because a head is loaded at the earliest two cycles after
  its core's entries change, and picks are at least seven cycles apart.
- **Cost.** The list is 64 flops and the count 6, and the registered relations 12. The record loses its six-bit age
  (192 flops), and the heads and launch's age counter lose 30. The list's matches, shift and relations add more
  logic than the six age subtractors took out, so the block grows. The flat synthesis gives 54,230 cells (11,405
  flops, 8,185 um2 with scan flops) against 1.1's 53,640 (11,545 flops, 8,159 um2), and the outline rule keeps
  1.1's die at 51.7%.

The choice rule of the interface specification is unchanged and is now exact. What the ports show changes only in
the case of design review C-5, where the older head now launches first.

STATUS register in release 1.3
------------------------------

Release 1.3 adds the read-only ``STATUS`` register at 0x028 and the register map revision 0x02 in ``ID`` (the
interface specification, Status and granule changes). It is made as a functional ECO on release 1.2's signed
database, so 1.2's RTL, bench and flow scripts stay as they are and ``make`` still rebuilds 1.2. The RTL change and
the bench change are patches in ``eco/`` that ``make eco-src`` applies to a copy of the sources.

- **RTL.** The allocator gives one bit per core that is 1 when any of the core's 16 ``free_slot_q`` bits is 0. The
  core registers read those four bits and the packer's closed-warp head valid (``cw_valid``, a register) as
  ``STATUS``. ``STATUS`` joins the count registers among the registers whose writes are refused, and the APB side's
  decode bound (``LAST_INDEX``) moves from 9 to 10. No flop, port or clock gate is added.
- **Roots.** ``scripts/eco_cones.py`` cuts both syntheses at every register, clock gate, macro and port, and compares
  each point's function by name: every register's data pin, every clock-gate enable, every macro input and every
  output port. A miter of all 14,065 points goes through ABC's SAT sweeping, which proves 14,021 equal, and each of
  the rest is shown to differ by a random pattern or by a SAT call. The 44 roots are ``apb_prdata`` 0 to 31,
  ``apb_pready``, ``apb_pslverr`` and ``waiting_q`` of the APB registers, the request toggle ``req_q``, ``rsp_err``
  and ``rsp_rdata`` 0 to 4 of the handshake, and the enables of two clock gates: ``u_prdata_gate``, which loads
  ``apb_prdata``, and the handshake's ``u_hold_gate``, which loads the held request. The decode bound drives both
  enables, so a copy of the changed registers alone would leave the old enables and repeat the previous access on a
  ``STATUS`` read. Registers are matched without the type suffix that Yosys appends (``$_DFF_P_``), since the two
  syntheses infer two of them differently.
- **Cones.** The roots' fan-in cones in the patched synthesis hold 209 cells, up to 204 leaves: register outputs and
  input ports. Register names match between the syntheses and the database, gate and net names do not, so the cones
  are copied as new cells (``eco13_*``) and connect to the database's leaves by register name. An input port leaf
  is the output of the port's input buffer (``inputN``), so no copied cone starts on a port net. Where 1.2's hold
  repair put delay cells on an APB port, they stand on the port net ahead of that buffer (``hold10478`` ahead of
  ``input271`` on ``apb_paddr[3]``), so the new cones keep them. Each root pin then leaves its 1.2 net, and every 1.2 gate left without a load is removed,
  back through its inputs. The comparison's cut gives 117 such gates.
- **Placement.** Each new cell goes to the mean place of the pins that it connects (the driver of each input and the
  loads of its output), and the new cells settle over 60 rounds with every 1.2 pin fixed. The ``free_slot_q``
  reductions therefore sit beside the allocator's registers, and each of the 64 ``free_slot_q`` nets gains one
  gate input next to its driver instead of 150 um of wire to the read data register. Detailed placement moves new
  cells only, with every start cell locked, and a blockage keeps new cells out of a box 3 um wider than the clock
  leaf of ``u_core_regs.comp_count_q[16]`` (below).
- **Isolation buffers.** A 1.2 net whose new loads lie more than 20 um from its driver and beyond its 1.2 loads
  would carry their wire on a 1.2 driver that the repair may not touch. Its new loads therefore move behind a
  ``BUFx2_ASAP7_75t_L`` placed beside the driver. On 1.2's database 29 nets take one, among them ``any_reserved``,
  whose scan flop drove a new load 124 um away (0.368 ns SS slew after routing in ``runs/status-eco-2.rst``), and
  the handshake's held address bits 2 to 5, 75 to 87 um.
- **Buffering and repair.** Every 1.2 cell and net is dont_touch while the resizer runs, so that repair_design and
  repair_timing buffer and size the new nets and cells alone. Setup is repaired with the slow corner loaded alone,
  hold with the fast corner alone, in the functional and shift constraints, since a session with both corners
  takes another port reference register than sign-off (Closing ECO).
- **Routing.** The nets of new cells, and the 1.2 nets that gain or lose a pin, are routed again with every other
  net held (``flow/scripts/eco_hold.tcl``). A net that only loses a pin is routed again too, since the branch to
  the removed pin would stay behind as a stub below the M1 minimum area. A held net that the router's violations
  name is routed with the changed nets in the next session, which starts again from the database before routing
  (``make status-eco`` allows six).
- **Router's check.** While the router runs the held nets are special wiring, and the router does not see every
  rule against them: in a trial it reported 0 violations and left 118 corner-spacing markers between new and held
  wires on M2 and M3 (0.02 um between convex corners). So the router's own check of the whole block runs in a session of its own (in the route
  session it reads the router's copy and misses the same markers). Its markers are compared with those of 1.2's
  signed block, and each new one is checked again in a 3 um box, since a whole-block check also marks shapes cut at
  the edges of its 3.99 um tiles (all 681 markers of 1.2's block lie there). Routing the nets of the markers again
  only moves them, since the router is as blind to the rule the second time. Each confirmed corner-spacing marker is
  therefore mended by a patch on the new wire that lengthens its end 2 nm past the held wire's end, so that each
  corner faces the other wire's side (``flow/scripts/status_eco_corners.tcl``), and the check repeats. Fill
  follows, and the check is repeated on the filled block.

The new setup paths are the ``STATUS`` read, from ``free_slot_q`` in the allocator (x 172 to 191 um) to
``rsp_rdata`` in the handshake (x 31 to 36 um, so 136 to 160 um apart), the decode and ID paths on ``pclk``, and the
held response (``rsp_rdata``, ``rsp_err``) into the copied ``apb_prdata`` and ``apb_pslverr`` cones, which cross to
``pclk`` under the crossing's bounded delay. For the read we budget 60 ps of clock to output, 60 ps for the 16-input
reduction, 220 ps for up to 160 um of buffered wire, 120 ps for the read multiplexer and 30 ps of setup, about 490 ps.
A 1.25 ns cycle leaves 1,210 ps after 40 ps of uncertainty, and about 1,150 ps once the 5% OCV derate is taken from
the data path. The ``pclk`` paths have half of a 10 ns period. The allocator's fit, choice and update loop
gains only the gate inputs beside its registers, and is timed at the slow corner before routing against the same
estimate on 1.2's database.

We estimate 209 cells copied, 117 removed, up to 10 buffers on nets that cross the block and up to 30 hold cells on
new paths, so about 250 cells added. The 29 isolation buffers were not in that estimate. The ECO's sign-off allows twice that.

The cones end on 1.2 nets that gain a pin, and those nets are routed again with the new ones: all 64 ``free_slot_q``
nets, ``any_reserved``, the configuration registers that feed the fit check, bits 4:0 of the event counters and the
handshake's held address and data. The ECO cannot resize or buffer them, so each corner is timed again on the routed
ECO database in a session of its own (``flow/scripts/eco_timing.tcl``) against the same script on 1.2's database,
and sign-off judges every path. A smaller copy, with cones cut at 1.2 nets proven equal to patched ones, would leave
most of those nets alone. We did not build it.

The clock leaf of ``u_core_regs.comp_count_q[16]`` sets 1.2's clock slew, 59.44 ps at TT against 60 ps
(``flow/scripts/clock_leaf.tcl`` on signoff-11's database and extraction). Its net,
``clknet_2_3_0_u_core_regs.comp_clk``, is driven by a ``BUFx12_ASAP7_75t_L`` at x 124 um and runs 113.5 um along
the south edge to six sinks: a clock load inverter beside the driver, ``comp_count_q[7]`` at x 146 um and four
count registers at x 37 um, 87 um from the driver. It carries 22.7 fF of wire and 4.4 to 5.9 fF of pins, and the
far registers see the slow edge. The counter registers of ``u_core_regs`` and the new read multiplexer lie in the
same module, so new wire beside the leaf could take its 0.6 ps. The ECO keeps new cells out of the box around the
leaf and checks the TT clock slew at that pin on its own extraction before the database is written. If it is over,
the remedy is a faster flavor of the leaf's driver, ``BUFx12_ASAP7_75t_SL`` on the same footprint, so no wire
changes, and the ECO's sign-off configuration must then list that cell under ``frozen.except``. Sign-off fails an
entry there that matches no change, so the list follows the database that the ECO writes.

The box kept new cells away, but not new wires. On the ECO database of ``runs/status-eco-2.rst`` the leaf of
``comp_count_q[16]`` read 60.09 ps, and a second gated leaf of the same module, ``warp_count_q`` 9 to 12
(``clknet_2_3__leaf_u_core_regs.u_warp_gate.gclk``, 121.9 um along the same edge), rose from 50.38 to 63.51 ps with
its wire and sinks unchanged. The check therefore holds every register's clock pin to the limit, and the remedy
swaps the driver of each leaf over it. The swap brings the first leaf to 58.55 ps but leaves the second at
62.09 ps, since the wire sets its slew. The route sessions therefore widen the held copies of both leaves by one
track on each side while the router runs (``ECO_GUARD_NETS``), and on a trial route the second leaf read 52.90 ps
with no remedy. On the database of ``runs/status-eco-3.rst``, with the isolation buffers and both guards, the
first leaf read 59.38 ps and no register clock pin was over 60 ps, so the remedy did not run.

Floorplan
---------

The outline follows the synthesized netlist. ``flow/scripts/outline.py`` takes the standard-cell area with scan flops
and the six macros and sizes a 1.6:1 core at 52%. The core height is a multiple of 2.16 um (eight rows and 45 M4
tracks) and the width a multiple of 0.432 um. Of the two heights on that grid nearest the ideal one, the script keeps
the one whose utilization comes closer to 52%, so it snaps to the nearest step, up or down. One step changes the
utilization by about 1.6 points here.

The 1.1 netlist (53,472 cells, 11,545 flops) has 8,150 um2 of standard cells with scan flops and 6,180 um2 of
macros. The core comes out at 210.816 x 131.760 um at 51.6%, in a die of 215.136 x 136.080 um, 29,276 um2 against
the specification's 30,219 um2. Release 1.0 (59,423 cells, 12,489 flops, 8,926 um2) had a core of 214.272 x
133.920 um at 52.6% and a die of 218.592 x 138.240 um (30,218 um2), and the two-lane netlist a core of 217.7 x
136.1 um.

- The four attribute banks (16.72 x 84.0 um) stand in one row in the middle, mirrored (MY) so that their pins face
  east, each with a channel on its pin side for its write staging register and its read-return slice. The channels
  carry a partial blockage during global placement, which is made soft afterwards, so that other logic does not crowd
  the bank pins.
- The two quad-buffer regfiles stand upright west of the bank row, pins facing the packer. The narrow strips beside
  them are blocked.
- The export bus pins lie on the south and north edges within the x range of the bank row, and the two export stages
  are placed as slices in the bands south and north of the banks, so the bus crosses the west-to-east flow where no
  other logic sits.
- The setup pipeline runs in bit-ordered columns between the west pins and the bank row. The crossbar and its output
  slice sit at the east edge in the order of ``rd_rsp_data``.
- Pins follow ``flow/pins/pwl.pins``, written by ``flow/pins/make_pins.py``: rasterizer, setup, APB, clocks, resets and
  test on the west, cores on the east, alternating M4 and M6, bit-ordered so that each slice faces its pins.
- Signals route on M2 to M7. M8 and M9 carry only the supply.

The slice script (``flow/scripts/slices.tcl``) places 4,278 registers of the setup pipeline, the read return path,
the crossbar and the export stages at computed sites before global placement, and ``check_slices.tcl`` fails the run
if any ends more than 2 um from its site after repair and detailed placement.

Power grid
----------

The grid has M1 and M2 rails on every row, M5 straps at a 5.4 um pitch that also cross the macros' M4 supply pins, and
M8 and M9 straps 1.6 um wide at a 10.8 um pitch, which carry the block's supply pins. An M6 strap 0.288 um wide lies
under each M8 strap and an M7 strap under each M9 strap, so that every via stack from M5 up lands on a strap of each
layer it passes. The DRC deck limits M6 and M7 to 0.64 um and bars even multiples of their minimum width, and a stack
straight from M5 to M8 left M6 and M7 pads as tall as the M8 strap. The straps take about 7% of the M6 and M7 tracks. The macros are counted at 3.0 mW
per bank and 1.8 mW per regfile. The specification allows 3% static drop per rail, 21 mV of the 0.7 V typical
supply at which the drop is judged.

Timing budgets
--------------

Every port is timed from the mean clock arrival at the registers. The budgets leave these shares of the 1,250 ps
period inside the block, less 40 ps of uncertainty and the 5% derates:

.. list-table::
   :header-rows: 1

   * - interface
     - outside
     - inside
     - how it is met
   * - rasterizer and setup inputs
     - 500 ps
     - 750 ps
     - input register or skid buffer next to the pins
   * - ``ras_ready``, ``stp_ready`` outputs
     - 500 ps
     - 750 ps
     - straight from a register
   * - core requests and releases
     - 625 ps
     - 625 ps
     - request queue or release register at the east edge
   * - launch and read returns
     - 680 ps
     - 570 ps
     - output registers at the east edge
   * - export bus
     - 560 ps
     - 690 ps
     - stage registers at the pins
   * - APB
     - 5,000 ps
     - 5,000 ps
     - response outputs from registers

Two internal paths set the clock. The read grant runs from the request queue at the east edge through the bank
arbiter to the bank address pins in the middle of the block in one cycle, and the allocator's fit check, core choice
and counter update share one cycle with the primitive-table lookup of the oldest warp. At placement, with scan flops
and the derates in, the worst paths were the allocator's ``any_reserved`` into the packer (+85.8 ps) and the first
setup subtractor's alignment (+90.3 ps).

Closing ECO
-----------

``make signoff`` first times the routed database with sign-off's own timing group and extraction. The closing ECO
(``make eco``, ``flow/scripts/eco.tcl``) then reads those parasitics and the project's constraints and repairs what
they show on the routed database. Its result, the ``eco`` variant, is the signed database. With nothing to repair,
the database is written through unchanged. The repairs come in this order:

- Setup misses, where no slew or capacitance miss stands, are repaired by swapping cells on the failing paths to a
  faster flavor of the same footprint, with hold kept at its floor (``runs/signoff-9.rst``).
- Hold misses alone, in either mode, are repaired by swaps to a slower flavor (``runs/eco-2.rst``).
- Anything else (slew, capacitance, or setup or hold that no swap reaches) is repaired with new and resized cells, and
  the nets on added, resized or moved cells are routed again on ``ROUTE_CORES`` threads.

The flavors of a cell share one footprint and pin layout, so a swap changes no wire, and a cell that only changed
flavor keeps its wires in the routed repair as well.

While the router runs, every other routed net is held as special wiring (``flow/scripts/eco_hold.tcl``). The router
routes the changed nets alone and moves no neighbour, and the held nets get their own wires back unchanged
(``runs/eco-4.rst``). We hold them because a reroute over the whole block cost a 36-minute first pass for one hold
buffer and left 1,595 spacing violations (``runs/eco-3.rst``). ``make eco-hold-check`` holds every net of a routed
database and compares the held geometry with the nets' own wiring in KLayout, layer by layer. ``make
eco-hold-check-bad`` shows it failing on a held DEF with wire segments removed.

Holding has two weak points:

- A held net cannot move. If a new or resized cell needs a track that a held wire takes, the stage fails on its
  violation count and writes no database, since the ECO does not release the blocking nets and route them again.
  In 1.0, eco-4's one hold buffer routed with 0 violations. In the first 1.1 sign-off run (``runs/signoff-6.rst``)
  75 slew misses on one net were repaired with 33 cells, the router left 4 violations on M2 beside the held nets,
  and the run stopped. The flow now repairs that slew before detailed routing.
- The router's count after a routed repair does not cover every rule against the held wiring. In signoff-8 it
  reported 0 violations after the reroute of one 86-pin net, and sign-off's rule check found 3 corner-spacing
  violations on M2 and M3 between that net and held nets (``runs/signoff-8.rst``). Since 2392b72 setup goes to
  flavor swaps first and the net of a flavor-only cell is not rerouted, so the signed databases hold no rerouted
  net. A routed repair still depends on sign-off's rule check to find such a violation.

The ECO does not repair antennas. The kit has no antenna rules, so sign-off marks the antenna check not applicable.

The ECO loads SS and FF together, so its port delays take another reference register than sign-off's per-corner
runs take, 2.7 ps earlier at SS. Release 1.1's worst input path, ``rd_req_addr[33]``, read +3.8 ps in the ECO and
+1.1 ps in sign-off (``runs/port-reference-1.rst``). The ECO does not correct for this yet.

Hold after routing
------------------

The flow repairs hold against the global router's estimate, with a 10 ps margin (``HOLD_SLACK_MARGIN``), and from
release 1.1 it repairs port paths to 20 ps after global route (``flow/scripts/port_hold.tcl``). ``scan_en`` is left
out of that step, because its delays refer to both clocks and cannot be set back once lowered, so its paths keep the
10 ps margin. What the extraction
takes beyond that margin is left to the ECO. ``make hold-drift`` compares each endpoint's hold slack after global
route, which the flow's repair sees, with its slack on the pre-ECO run's extraction, per path class.

- In 1.0 the path from ``scan_in[3]`` left global route at +13.15 ps and lost 16.3 ps to the extraction. The ECO
  swapped ``scan_in_buffer_3`` to a slower flavor, from -3.14 to +7.10 ps (``runs/signoff-4.rst``).
- In 1.1 the routed base met hold in both modes before the ECO, at worst +0.36 ps (func, FF) in signoff-6 and
  +4.71 ps in signoff-8. Both margins are thin. On signoff-8's base the port paths drifted by at most 10.6 ps and
  kept 11.7 ps of hold, but one scan link drifted by 20.4 ps, beyond the flow's 10 ps margin, and sets the block's
  hold margin (``runs/hold-drift-2.rst``).

Verification
------------

The reference model (``model/pwl_model.py``) computes the plane equations bit-exactly with exact fractions and gives
the packing, ring addresses, descriptors, read returns and the allocation choice. ``model/gen_cases.py`` writes the
setup vectors that the bench reads: 2,000 primitives and 5,952 components covering ties, flushes at 2^-126, overflow,
products beyond the binary32 range, invalid operations, NaNs, cancellation to every bit position and flat components.

The testbench was written from the interface specification without reading the RTL. Its twelve runs drive all ports
with random backpressure, check every launched warp and descriptor, every plane-equation read, the register file and
the error bits, and assert the read latency (exactly four for a conflict-free read, at most twelve for any) and the
export latency on every cycle. The workload run prints the four rate figures. Its primitives carry 16 quads and four
components each, so that quads, warps and setup run at their full rates together: with one setup lane a primitive of
eight components takes 32 cycles, and the rasterizer would wait for setup.

``tests/pwl_reset_errors_tb.sv`` places error events at the ``clk`` edges around a core reset, following the
interface specification's Resets, Configuration registers and Setup beats sections, and was written with the RTL at
hand. Edge n is the first that samples ``rst_n`` low and edge r the first that samples it high. In each case every
core releases an unreserved slot or requests an address of 1024 or above, or setup sends one component beat while no
primitive is open, at one edge from n-3 to n+1 or at the reset's end: releases at r to r+3, reads and beats at r+3
and r+4, since ``rd_req_ready`` and ``stp_ready`` are low until edge r+2. ``ERR_STATUS`` must read 0 after the reset,
or the event's bits for a release at r+2 or later and for a read or beat after the reset. Rounds without a reset
first show that the same events set their bits. In the design a release's error reaches ``ERR_STATUS`` three edges
after the release is sampled, so one sampled at edge n-1 is still on its way when the reset acts at edge n+2.

The design's bench and the launch-order bench pass with the error event register left out of the core reset.
Sign-off's ``faults`` check plants that fault (``tests/faults/err_event_no_reset.patch``) and requires ``make
reset-errors``, which runs the new bench on the RTL, and ``make eco-reset-errors``, on 1.3's patched sources, to fail
on it. The new bench catches it three times: with the releases and the beat at edge n-1, and with the reads at edge n.

Mutation testing catches 29 of the 30 general mutants and all control mutants of the draw. The one survivor inverts
bit 5 of the tile that the packer sends to the order table's issue port. The issue counters are read and incremented
only through that index, and the launch counters have their own, so the mutant only swaps which entry holds the issue
count of tile t and of tile t+32. Every ticket and every output stays the same, so no test can catch it.
