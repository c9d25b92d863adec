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
     - plane equations, one component every two cycles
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

Quads enter at the west edge through the intake and go to the packer. The packer takes a quad only after setup has taken
the header of the quad's primitive, so its primitive count never passes setup's header count. It writes one quad per
cycle into the quad buffer and closes warps at eight quads, at a tile change and at the end of a primitive. A closed warp
takes its tile's issue ticket and joins the closed-warp queue.

Setup takes a header beat with the four barycentric coefficients, then one beat per component. Two multiplier lanes
form one gradient's two products per cycle, so a component takes two cycles and a header fits in the idle input cycle
between components. Four coefficient sets, each tagged to its primitive, let a header enter while the previous
primitive's components are still in the subtractors. Plane equations go to the ring of 1024 entries in the four banks,
bank = address bits 1:0.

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
first stage. The scan flop has only an inverted output, so the chains invert. The ``shift`` mode runs every clock at
10 ns with ``scan_en`` and ``test_mode`` held at 1.
