Integration notes
=================

These notes are for the partition that instantiates ``pwl``. The interface specification gives the behaviour at the
ports; what follows is what the partition must provide around the block.

Clocks
------

- ``clk`` is the partition's core clock at 800 MHz. ``pclk`` is the APB clock at 100 MHz and has no phase relation to
  ``clk``. The block needs no other clock.
- Port budgets count from the mean clock arrival at the block's registers. The partition's tree must deliver ``clk``
  to the block pin so that the block's internal insertion delay, given in its Liberty model, lines up with the
  partition's own registers on the other side of each port.
- In scan shift every clock runs at 10 ns, with ``scan_en`` and ``test_mode`` at 1.

Resets
------

- ``rst_n`` must be asserted together with the resets of the four shader cores, of the export source, of the
  rasterizer and of the setup source, for at least 32 ``clk`` cycles with the clock running. All of them must restart
  at one primitive: setup with its header and the rasterizer with its first quad. The block discards every warp,
  reservation, read and primitive in flight, so a core or source that kept its state would fall out of step.
- ``presetn`` resets only the APB side and must be held for at least 8 ``pclk`` cycles. The core keeps running on its
  last configuration.
- At power-up both resets are asserted together.
- Both resets are synchronized inside the block with two flops, so outputs react two edges after the pin. In
  ``test_mode`` the synchronizers are bypassed.

Shader cores
------------

- ``lch_ready[c]`` must mean room for a whole warp, must not wait for ``lch_valid[c]``, and must stay high for the four
  quad beats once a descriptor is accepted. A core that drops it mid-warp only stalls the shared bus, but that is a
  protocol error of the core.
- Read returns carry no tag and cannot be stalled. A core must count its outstanding reads and accept every return in
  the cycle it arrives.
- A core releases each warp exactly once, with the slot number from its descriptor. A release of a slot that is not
  reserved is ignored and reported in ``ERR_STATUS``.

Physical views
--------------

- The block is a flat macro with signal routing on M2 to M7 and its supply pins on M8 and M9 straps. The partition's
  grid must connect on M9 or above.
- Pins are placed from ``flow/pins/pwl.pins``: rasterizer, setup, APB, clocks, resets and test on the west edge, the
  core interfaces on the east edge, the export bus entering on the south edge and leaving on the north edge within
  the x range of the bank row.
- The two SRAM types have a typical timing view only, so every path through them carries an extra 5% derate and is an
  estimate.
- The simulation models in ``rtl/models/`` hold the read data between reads. The regfile's read port is registered,
  and the launch unit relies on the held value.
