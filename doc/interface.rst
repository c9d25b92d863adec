Fenghuang-PWL interface specification
=====================================

The pixel warp launcher sits between the rasterizer and setup source on its west edge and four shader cores on its east
edge. It packs 2x2 quads into warps of up to eight quads, computes one plane equation per attribute component, reserves
register granules and a warp slot on a core, and launches each warp when its tile is next in API order. The cores read
plane equations back and release their warps. The shader export bus passes through the block from south to north.

This note gives what is seen at the ports and in the registers. Cycle counts refer to rising edges of ``clk`` unless
the text names ``pclk``. A transfer on a valid/ready pair happens at a rising edge where both are high. "Edge n" is a
rising edge and "cycle n" is the clock period that follows it.

Ports
-----

Per-core and per-bank signals are packed vectors, with core 0 in the low bits.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - clk
     - core reset, active low, synchronized inside
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - pclk
     - APB reset, active low, synchronized inside
   * - ``ras_valid``, ``ras_ready``, ``ras_quad``
     - in, out, in
     - 1, 1, 64
     - clk
     - quads from the rasterizer
   * - ``stp_valid``, ``stp_ready``
     - in, out
     - 1, 1
     - clk
     - setup beats
   * - ``stp_header``, ``stp_last``, ``stp_data``
     - in
     - 1, 1, 128
     - clk
     - beat kind, end of primitive, payload
   * - ``lch_valid``, ``lch_ready``
     - out, in
     - 4, 4
     - clk
     - launch handshake, one pair per core
   * - ``lch_data``
     - out
     - 128
     - clk
     - launch bus, shared by the cores
   * - ``rd_req_valid``, ``rd_req_ready``
     - in, out
     - 4, 4
     - clk
     - plane-equation read requests
   * - ``rd_req_addr``
     - in
     - 64
     - clk
     - 16-bit request per core
   * - ``rd_rsp_valid``, ``rd_rsp_data``
     - out
     - 4, 384
     - clk
     - read returns, 96 bits per core, no backpressure
   * - ``rel_valid``, ``rel_slot``
     - in
     - 4, 16
     - clk
     - warp releases, 4-bit slot per core, no backpressure
   * - ``exp_in_data``, ``exp_in_ctl``
     - in
     - 256, 16
     - clk
     - shader export bus from the south
   * - ``exp_out_data``, ``exp_out_ctl``
     - out
     - 256, 16
     - clk
     - shader export bus to the north
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB3 control
   * - ``apb_paddr``, ``apb_pwdata``
     - in
     - 12, 32
     - pclk
     - APB3 address and write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - pclk
     - APB3 response, all from registers
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable, test mode (0 in functional use)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     -
     - scan chains, eight on ``clk`` and one on ``pclk``

Every ready and valid output is driven from a register. ``scan_en`` and ``test_mode`` must be 0 in functional operation.

Quads
-----

The rasterizer sends one quad per transfer. A quad covers 2x2 pixels.

.. list-table:: ``ras_quad``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - coverage
     - bit 4p+s is sample s of pixel p; pixels in the order (0,0), (1,0), (0,1), (1,1)
   * - 29:16
     - x
     - quad column
   * - 43:30
     - y
     - quad row
   * - 49:44
     - tile
     - screen tile of the quad
   * - 50
     - eop
     - last quad of its primitive
   * - 63:51
     - user
     - forwarded unchanged

The block reads only coverage, tile and eop. All 64 bits of a packed quad reach the core unchanged.

Every primitive that setup receives appears in the quad stream at least once, and its quads end with exactly one quad
that has eop set. A primitive that covers nothing is sent as one quad with zero coverage and eop set. Quads of one
primitive are contiguous, and primitives appear in the same order in both streams.

Packing rules
~~~~~~~~~~~~~

Quads pass a two-entry intake buffer on their way to the packer, which handles them in arrival order. The current
primitive is the one whose eop has not been seen yet. A quad is accepted only after setup has taken the header of the
current primitive, in the sense of Attribute store, so ``ras_ready`` falls while setup is behind. The rules below,
the closing of a warp included, apply when the packer takes a quad from the intake buffer. For each quad:

1. A quad with zero coverage is not packed. Only its eop flag is used.
2. A quad with nonzero coverage whose tile differs from the open warp's tile first closes the open warp.
3. The quad is appended to the open warp, opening one if none is open. A warp that reaches eight quads closes.
4. A quad with eop set closes the open warp, if any. Its primitive is then fully packed.

A warp therefore holds quads of one primitive and one tile, in arrival order, and has one to eight quads. The quad
buffer holds 32 warps, each from its first quad until launch frees its slot. Launch frees the slot in a cycle between
the one in which the warp's descriptor first appears on ``lch_data`` and the one in which its last beat is on
``lch_data``, and the packer can use the slot from the next cycle. The packer takes a quad only while a buffer slot is
free, also a quad that joins the open warp, so at most 31 closed warps wait while the open warp holds the last slot.
``ras_ready`` falls when the intake buffer is full, so up to two quads more than the free slots are accepted at the
port. Warps are numbered per tile in closing order. The first warp of a tile after reset has ticket 0, and the ticket
counts modulo 64.

Setup beats
-----------

Setup sends a header beat for each primitive, then one beat per attribute component. ``stp_last`` marks the last beat
of a primitive. A header beat with ``stp_last`` set is a primitive with no components.

.. list-table:: ``stp_data`` in a header beat (``stp_header`` = 1)
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - a, x coefficient of the first barycentric
   * - 63:32
     - b, x coefficient of the second barycentric
   * - 95:64
     - c, y coefficient of the first barycentric
   * - 127:96
     - d, y coefficient of the second barycentric

.. list-table:: ``stp_data`` in a component beat (``stp_header`` = 0)
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - v0, value at the first vertex
   * - 63:32
     - v1, value at the second vertex
   * - 95:64
     - v2, value at the third vertex
   * - 96
     - flat: the component is constant over the primitive
   * - 127:97
     - reserved, must be 0

A primitive has at most 63 components. Beats that break the format are handled as follows, and each sets
``SETUP_FORMAT`` in ``ERR_STATUS``:

- a component beat with a nonzero reserved bit is processed normally;
- a component beat beyond the 63rd of its primitive is taken and dropped, and a ``stp_last`` on it still ends the
  primitive;
- a component beat while no primitive is open is taken and dropped;
- a header beat while a primitive is open ends that primitive with the components taken so far, and opens the new one.

Plane equations
~~~~~~~~~~~~~~~

All values are IEEE 754 binary32. For each component:

- d1 = v1 - v0 and d2 = v2 - v0, each rounded once;
- gx = d1 * a + d2 * b and gy = d1 * c + d2 * d, each computed exactly (exact products and an exact sum) and rounded once;
- the reference value is v0.

If flat is set, gx and gy are +0 whatever v1, v2 and the coefficients hold, and the reference value is v0. The plane equation is stored as reference in bits 31:0,
gx in bits 63:32 and gy in bits 95:64.

Arithmetic rules:

1. Every input (a, b, c, d, v0, v1, v2) that is subnormal is replaced by a zero of its sign before use. The reference
   value is v0 after this replacement.
2. Any NaN operand gives the quiet NaN 0x7FC00000. The reference value is 0x7FC00000 when v0 is a NaN. A NaN d1 or d2
   gives NaN gradients, also when the other product is infinite.
3. Invalid operations give 0x7FC00000: the difference of two infinities of one sign, an infinity times a zero in a
   product, and the sum of two infinite products of opposite signs.
4. Otherwise an infinite operand gives an infinite result with the IEEE sign.
5. Rounding is to nearest, ties to even. A result whose rounded magnitude reaches 2^128 (with an unbounded exponent)
   is an infinity of its sign.
6. The exact nonzero result is rounded to 24 significant bits with an unbounded exponent. If that value is below
   2^-126 in magnitude, the result is a zero with the sign of the exact result. A value that rounds up to 2^-126 is kept.
   No subnormal is produced.
7. An exact zero difference is +0, except (-0) - (+0), which is -0. An exact zero gradient is -0 only when both
   products are zeros of negative sign. A product's sign is the exclusive OR of its factors' signs, also for zeros.

The rules apply in order. The input flush comes first, so an infinity times a subnormal coefficient is invalid. Each
difference is rounded to binary32 before it enters a product, so a difference that overflows enters as an infinity.
A difference of two normal numbers below 2^-126 is exact and is always flushed.

Example: v0 = 1.0, v1 = 3.0, v2 = 0.5, a = 2.0, b = 4.0, c = -1.0, d = 0.25 give d1 = 2.0, d2 = -0.5,
gx = 2.0 (0x40000000), gy = -2.125 (0xC0080000) and reference 0x3F800000.

Attribute store
~~~~~~~~~~~~~~~

Plane equations go into a ring of 1024 entries. A primitive's header opens it at the ring head, which is its base, and
its components take consecutive entries, component i at (base + i) mod 1024. A primitive with no components has the
current ring head as its base. The primitive table holds 64 primitives in slots numbered in header order modulo 64.

A primitive retires, oldest first and one per cycle, once all its plane equations are written, it is fully packed and
every one of its warps has been released. Its entries and its table slot are then free.

Beats wait in setup's two-entry input buffer, and ``stp_ready`` falls when that buffer is full. A beat is taken when
setup moves it out of the buffer, at the earliest in the cycle after the beat's transfer. Every rule of this note that
names a taken beat or header means this step. A component waits while the ring is full, and a header waits while the
table is full or all four coefficient sets are in use. Every header without ``stp_last`` takes a set, also one whose
primitive the next header ends with no components. A set can be taken again from the seventh cycle after the one in
which setup takes the beat that ends its primitive, or from the fifth with ``SETUP_LANES`` = 2. A header with
``stp_last`` takes one input cycle and no set. A dropped component takes one input cycle and no multiplier cycle, so
the rates below are for kept components.

With ``SETUP_LANES`` = 1, the default, setup has one multiplier lane, which forms the four products of a component in
four consecutive cycles. The sustained setup rate is therefore one component every four cycles, flat components
included. Headers are taken in the three idle input cycles between components, so one-component primitives also run
at that rate. In a run of components with ``stp_valid`` held high, ``stp_ready`` is high one cycle in four.

With ``SETUP_LANES`` = 2, setup sustains one component every two cycles, also for one-component primitives, and
``stp_ready`` is high one cycle in two in a run of components.

Warp allocation
---------------

Each core has 16 warp slots and a pool of register granules. Closed warps are allocated strictly in closing order, one
decision per cycle. A quad transferred at edge e, while a buffer slot is free and no quad waits in the intake buffer, is
taken by the packer at edge e+1. A warp that this quad closes is offered to the decision of cycle e+2, unless an older
closed warp is waiting. The oldest closed warp is allocated when its primitive's plane equations are all written,
``CTRL.ENABLE`` is 1, and at least one core fits. Core c fits when it is set in ``CORE_MASK``, it has a free slot and
its free granules are at least ``GRAN_WARP``. Among the cores that fit, the allocator picks the one with the most free
granules, the lowest index on a tie, and that core's lowest free slot. The reservation takes ``GRAN_WARP`` granules,
which the slot keeps until its release, whatever later writes to ``GRAN_WARP`` do.

A release on ``rel_valid[c]`` with slot ``rel_slot[4c+3:4c]`` is sampled at the edge that starts cycle n. If that slot
of core c holds a reservation made before cycle n, the slot and its granules are freed. Otherwise the release is ignored
and ``REL_ERROR[c]`` is set in ``ERR_STATUS``. The decision in cycle n+1 sees both the release and any reservation made
in cycle n. A release and a reservation on one core in one cycle both apply, and a release sampled at the edge that
starts cycle n is never seen by the decision of cycle n.

Launch
------

Allocated warps wait in one queue per core, in allocation order. A warp may launch only when its ticket equals its
tile's launch ticket, which counts the tile's launched warps modulo 64. When the bus is free, it takes the oldest queue
head, in allocation order, whose core has ``lch_ready`` high and whose tile is next. Warps of one tile therefore launch
in closing order. Warps of different tiles may pass one another.

A launch is five beats on ``lch_data`` to one core, each held until it transfers: the descriptor, then four beats of two
quads each. ``lch_valid[c]`` is high for the five beats and only one bit of ``lch_valid`` is high at a time.

.. list-table:: Launch descriptor (first beat)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - slot
     - the core's warp slot reserved for this warp
   * - 11:4
     - granules
     - granules reserved
   * - 21:12
     - base
     - ring entry of component 0 of the warp's primitive
   * - 27:22
     - components
     - component count of the primitive (0 to 63)
   * - 33:28
     - tile
     - tile of the warp
   * - 37:34
     - quads
     - number of quads, 1 to 8
   * - 45:38
     - mask
     - bit q set for each quad present, (1 << quads) - 1
   * - 51:46
     - primitive
     - primitive table slot
   * - 57:52
     - ticket
     - the warp's ticket in its tile
   * - 127:58
     - 0
     -

Beat k (1 to 4) carries quad 2k-2 in bits 63:0 and quad 2k-1 in bits 127:64. A quad position beyond the warp's count is
sent as zero.

``lch_ready[c]`` means that core c has room for a whole warp. It must not depend on ``lch_valid[c]``, and once the
descriptor is accepted it stays high for the four quad beats. If a core drops ready within a warp, the bus holds the
beat until ready returns. This is a protocol error of the core.

The launcher needs at most eight cycles per warp when the cores are ready, so it sustains one eight-quad warp every
eight cycles. A warp's descriptor appears on ``lch_data`` at the earliest seven cycles after the cycle of its
allocation decision. Release 1.0 took four, and release 1.1 adds two cycles to load a queue head from the warp's
record and one to check its tile's launch ticket. The choice among queue heads is the same, because a head whose check
is pending holds off every younger head of a ready core.

Plane-equation reads
--------------------

A core reads the plane equation of component i of a warp at (base + i) mod 1024, formed in bits 9:0 of its 16-bit
request. ``rd_req_ready`` comes from a register, and each core has a two-entry request queue. ``rd_req_ready[c]`` is
high exactly in the cycles in which fewer than two of core c's reads wait in its queue.

.. list-table:: Read request and return
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - request address
     - ``rd_req_addr[16c+15:16c]``
     - plane-equation address; 1024 and above is an error
   * - return reference
     - ``rd_rsp_data[96c+31:96c]``
     - reference value
   * - return gx
     - ``rd_rsp_data[96c+63:96c+32]``
     - x gradient
   * - return gy
     - ``rd_rsp_data[96c+95:96c+64]``
     - y gradient

The entry lives in bank (address mod 4). Each cycle each bank grants one core among those whose oldest waiting request
targets it, round robin: the pointer moves to the core after the one granted, and after a core reset every bank's
pointer is at core 0. A setup write to a bank takes the bank for that cycle and its reads wait. A read of an entry in
the cycle that setup writes it returns the new value. Returns to one core come back in request order and carry no
tag. ``rd_rsp_valid[c]`` is high for exactly one cycle per read, and the cores always accept it. ``rd_rsp_data`` for
a core holds its value until that core's next return.

A read of 1024 or above needs no bank and sets ``RANGE_ERROR[c]`` in ``ERR_STATUS``. It leaves its queue in the first
cycle k in which it is its core's oldest waiting read, so it waits only for that core's earlier reads, and its return
of all zeros is driven, in order, from edge k+4.

Read latency. The latency of a read is the number of edges from the edge that samples its request to the edge that
first drives its return on ``rd_rsp_*``. A read is conflict-free when, in the cycle after its request is sampled, every
earlier read of its core has been granted, no other core's waiting read targets its bank, and setup does not write its
bank. A conflict-free read has a latency of exactly four. A read at the head of its queue waits at most three cycles for
other cores and one for a setup write, and the second read in a queue waits for the first, so no read exceeds a latency
of twelve. Setup writes each bank at most once in any eight consecutive cycles.

Export bus
----------

.. list-table:: ``exp_in_ctl`` and ``exp_out_ctl``
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - valid of data quarter q (data bits 64q+63:64q)
   * - 15:4
     - tag, carried with the data

The export bus passes through two register stages with a latency of exactly two cycles pin to pin. The value that
edge n samples on ``exp_in_ctl`` is the first stage's after edge n and appears on ``exp_out_ctl`` after edge n+1, so
the source drives it in cycle n-1 and the sink sees it in cycle n+1. Each data quarter loads only with its valid bit, at
both stages, and otherwise holds. So ``exp_out_data`` quarter q after edge n+1 equals ``exp_in_data`` quarter q sampled
at the latest edge m <= n at which ``exp_in_ctl[q]`` was 1. The control bits are cleared while ``rst_n`` is in effect. Data quarters are not
reset, so a quarter is unknown until it first loads.

Configuration registers
-----------------------

The APB3 port follows the usual protocol with wait states. An access starts in the first ``pclk`` cycle in which
``apb_psel`` is high and the transfer has not started yet, in the setup or the access phase. ``apb_pready`` is high for
one cycle per transfer, and ``apb_prdata`` and ``apb_pslverr`` are loaded at the same edge as ``apb_pready`` and hold
until the next transfer's response. ``apb_prdata`` is zero for writes and errors. ``ID`` is in the ``pclk`` domain and
every other register in the core domain. An access to ``ID``, and one whose address is misaligned or unmapped, is
answered from the ``pclk`` side with ``apb_pready`` in the cycle after the one in which the access starts, so it has
no wait state and never meets the core reset. Every other access, writes to the read-only core registers included,
passes through a request and acknowledge handshake to the core domain. At the rated clocks its ``apb_pready`` is high
in the fourth ``pclk`` cycle after the one in which the access starts. An error response writes nothing.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x50574C02
     - bits 31:8 identification (0x50574C), bits 7:0 register map revision
   * - 0x004
     - CTRL
     - RW
     - 0x1
     - bit 0 ENABLE: allocation enabled
   * - 0x008
     - CORE_MASK
     - RW
     - 0xF
     - bits 3:0, cores that take warps
   * - 0x00C
     - GRAN_WARP
     - RW
     - 0x8
     - bits 7:0, granules per warp, 1 to 255
   * - 0x010
     - GRAN_CORE
     - RW
     - 0x80
     - bits 8:0, granules per core, 0 to 256
   * - 0x014
     - ERR_STATUS
     - RW1C
     - 0x0
     - bits 3:0 RANGE_ERROR per core, 7:4 REL_ERROR per core, 8 SETUP_FORMAT
   * - 0x018
     - QUAD_COUNT
     - RO
     - 0x0
     - quads accepted on ``ras_*``
   * - 0x01C
     - WARP_COUNT
     - RO
     - 0x0
     - descriptors accepted on ``lch_*``
   * - 0x020
     - COMP_COUNT
     - RO
     - 0x0
     - plane equations written
   * - 0x024
     - READ_COUNT
     - RO
     - 0x0
     - read returns on ``rd_rsp_*``
   * - 0x028
     - STATUS
     - RO
     - 0x0
     - bits 3:0 RESERVED, core c holds at least one warp-slot reservation; bit 4 WAITING, a closed warp waits for
       allocation

Unused bits read as zero and ignore writes. The counters are 32 bits and wrap. The following give ``apb_pslverr``:
an address with bits 1:0 nonzero, an unmapped address, a write to a read-only register, a write to ``GRAN_WARP`` whose bits 7:0 are 0,
a write to ``GRAN_CORE`` whose 32-bit value is above 256, a write to ``GRAN_CORE`` that the reservation rule below
refuses, and any core-domain access that meets the core reset.

A write to ``GRAN_CORE`` that is accepted sets every core's free granules to the new value. It is accepted only while
no core holds a reservation, so no reserved granule is lost or counted twice. A write of ``CTRL``, ``CORE_MASK`` or
``GRAN_WARP`` performed in cycle n acts on the decisions from cycle n+2 on. Bits written as 1 in ``ERR_STATUS`` are
cleared. An error event in the same cycle as its clear leaves the bit set. A release sampled at the edge that starts
cycle n makes its ``REL_ERROR`` event in cycle n+2. A read of 1024 or above makes its ``RANGE_ERROR`` event in the
cycle after the one in which it leaves its queue, and a format error makes its ``SETUP_FORMAT`` event in the second
cycle after the one in which setup takes the beat.

The register map has revision 0x02. Releases up to 1.2 have revision 0x01: they read ``ID`` as 0x50574C01 and answer
0x028 with ``apb_pslverr``, like any unmapped address. Addresses 0x02C and above are unmapped in both.

Status and granule changes
~~~~~~~~~~~~~~~~~~~~~~~~~~

A core-domain access is performed in one ``clk`` cycle, some cycles after it starts on APB. A ``STATUS`` read performed
in cycle n returns what the allocation decision of cycle n sees. ``RESERVED[c]`` is 1 when core c holds a reservation
made before cycle n that no release sampled before the edge that starts cycle n has freed. ``WAITING`` is 1 when a
closed warp is offered to the decision of cycle n, whether or not its plane equations are written, whether or not
that decision allocates it, and whatever ``CTRL`` holds. A reservation made in cycle n, and a release sampled at the edge that starts cycle n, show from cycle n+1.

A write to ``GRAN_CORE`` performed in cycle n is accepted when its value is at most 256, no core holds a reservation in
cycle n-1 and no warp is allocated in cycle n-1. This is the reservation rule that the list of errors refers to. The
decisions of cycles n and n+1 allocate no warp, and the decision of cycle n+2 sees the new free granules. Software changes the granules per core with this sequence:

1. Read ``ID``. Use ``STATUS`` only if bits 7:0 are 0x02 or above.
2. Write 0 to ``CTRL``. No decision after this write's response allocates a warp.
3. Read ``STATUS`` and ``CTRL`` until, in one pair of responses without ``apb_pslverr``, ``STATUS`` bits 3:0 are 0 and
   ``CTRL`` is 0. If ``CTRL`` reads 1, restart at step 2.
4. Write ``GRAN_CORE``.
5. Write 1 to ``CTRL``.

Any response with ``apb_pslverr`` in steps 2 to 5 restarts the sequence at step 2. The write of step 4 is then accepted
unless the core reset acts between the write of step 2 and the write of step 4. A core reset alone returns ``CTRL`` to
0x1, so warps are allocated again, and it answers an access that meets it with ``apb_pslverr`` and ``apb_prdata`` at
0. Only responses without ``apb_pslverr`` count in step 3 for this reason, and a part of release 1.2 or earlier, which
answers 0x028 the same way, never passes step 3. The ``CTRL`` read of step 3 ends a poll that a core reset would
otherwise keep waiting behind new reservations. A core reset after step 4 returns ``GRAN_CORE`` to 0x80 like every
core-domain register, and the block gives no sign of it. Software learns of core resets from the partition's reset
control and writes its configuration again. An access that ends without a response because of an APB reset may or
may not have been performed, so after an APB reset the sequence restarts at step 2 and reads ``GRAN_CORE`` back.

A part of revision 0x01 has no ``STATUS``. There software writes 0 to ``CTRL``, waits until its cores have released
every warp that they hold, and writes ``GRAN_CORE`` until the write is accepted.

Resets
------

Both resets are synchronized in their own domains by two flops, so each acts two edges of its clock after the pin.
Their minimum lengths are 32 ``clk`` cycles for ``rst_n`` and 8 ``pclk`` cycles for ``presetn``, both clocks running.
At power-up both are asserted together.

``rst_n`` is the partition's core-clock reset. It is asserted together with the reset of the shader cores, of the
export source, of the rasterizer and of setup. All of them discard partial launches, outstanding reads, pending
releases and partial primitives, and the rasterizer and setup restart at one primitive, setup with its header and the
rasterizer with its first quad. Here edge n is the first ``clk`` edge that samples ``rst_n`` low and edge r the first
that samples it high. ``ras_ready``, ``stp_ready``, ``rd_req_ready``, ``lch_valid`` and ``rd_rsp_valid`` are low from
edge n+2 and ``exp_out_ctl`` is zero from edge n+2, and they stay so until edge r+2. The core reset drops every warp,
reservation, primitive and plane equation in flight, and returns the registers in the core domain to their reset
values. A read of a ring entry that has not been written since the last core reset returns an undefined value.

Releases sampled from edge n to edge r+1 have no effect after the reset, and a release sampled at edge r+2 acts. An
export transfer sampled at edge n still appears on ``exp_out_*`` after edge n+1. Export transfers sampled from edge
n+1 to edge r+1 are dropped, but the data quarters of one sampled at edge n+1 still load into the second stage. An APB
access to a core-domain register that meets the core reset ends with ``apb_pslverr``, and nothing is written.

``presetn`` resets the APB side only, and the core keeps running on its last configuration. Here edge j is the first
``pclk`` edge that samples ``presetn`` low and edge m the first that samples it high. A response loaded at edge j+1
is still given, so an ``ID`` read that starts in cycle j gets ``apb_pready`` in cycle j+1. ``apb_pready`` is low from
edge j+2, and an access still in progress then ends without a response. If its request has already crossed to the
core it is performed there exactly once, and it is never replayed. A core-domain response can still load
``apb_prdata`` at edge j+2, the edge at which the reset clears ``apb_pready``, so ``apb_prdata`` can change there
without a response. No access starts from cycle j+1 to cycle m+2. An access whose ``apb_psel`` is high in cycle
m+3 starts then, whether ``apb_psel`` was held across the reset or raised in any cycle since ``presetn`` rose, and
completes normally. An ``ID`` read that starts in cycle m+3 gets ``apb_pready`` in cycle m+4.

Neither reset replays, invents or loses a completed access. The handshake is kept consistent as follows. On APB reset
the request toggle is cleared, and a reset level crosses to the core one ``pclk`` before the clear and ends one
``pclk`` before accesses resume. While the core sees that level, or is in its own reset, its acknowledge copies the
synchronized request and performs nothing. A core-domain access performed in cycle k meets the core reset when edge
k-1 samples ``rst_n`` low, and it is answered with ``apb_pslverr`` and ``apb_prdata`` 0. Seen at the pins, an access during
which every ``clk`` edge from its start on APB to its response samples ``rst_n`` low gets that answer, one during
which every edge samples it high is performed, and either answer is allowed otherwise.

In ``test_mode`` the reset synchronizers are bypassed and the reset pins act directly, for scan.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - setup write and core reads on one bank in one cycle
     - the write goes first; the reads wait a cycle
   * - two or more cores on one bank in one cycle
     - round robin per bank; the others wait
   * - read of an entry in the cycle it is written
     - the read waits and returns the new value
   * - reservation and release on one core in one cycle
     - both apply; the next decision sees both
   * - release of a slot reserved in the same cycle
     - ignored as unreserved, ``REL_ERROR`` set
   * - two warps of one tile allocated to different cores
     - they launch in ticket order, whatever the cores' readiness
   * - several queue heads ready and next
     - the oldest in allocation order goes first
   * - APB access meets the core reset
     - ends with ``apb_pslverr``, nothing performed
   * - APB access meets the APB reset
     - answered only if its response loads by edge j+1 of Resets; performed at most once, never replayed
   * - error event and its clear by ``ERR_STATUS`` write in one cycle
     - the bit stays set
   * - ``GRAN_CORE`` write with reservations held
     - refused with ``apb_pslverr``
   * - ``STATUS`` read and a reservation on core c in the cycle the read is performed
     - ``RESERVED[c]`` shows the state before the reservation
   * - ``STATUS`` read and a release of core c sampled at the edge that starts the cycle the read is performed
     - ``RESERVED[c]`` shows the state before the release
   * - ``STATUS`` read and the allocation of the waiting warp in the cycle the read is performed
     - ``WAITING`` is 1
   * - ``STATUS`` read meets the core reset
     - ``apb_pslverr`` with ``apb_prdata`` 0
