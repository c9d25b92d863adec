Integration notes
=================

These notes are for the partition that instantiates ``pwl``. The interface specification gives the behaviour at the
ports; what follows is what the partition must provide around the block, and how it reads the block's views.

The notes describe release 1.3, which is the ECO database of ``signoff-17`` on release 1.2's signed database of the
same run. The ECO keeps 1.2's die, pins, supply grid, clock tree and scan chains, and the design has one setup lane.
The outline, the pins and the supply pins below are read from ``views/pwl.lef`` and ``views/pwl.pins``, and the
insertion delays and the figures of the Liberty models from ``views/1.3/pwl_ss.lib`` and ``views/1.3/pwl_ff.lib``.
The 1.3 database of ``signoff-17`` writes all four byte for byte. The IR drop, the hold slack and the figures that
only a database holds (mean register arrival, clock gates, M6 and M7 straps, chain lengths) are from that database,
its sign-off, ``make integration-figures`` and its scan shift simulation. Everything else is fixed by the
constraints, the pin order and the power grid script.

Clocks
------

- ``clk`` is the partition's core clock at 800 MHz. ``pclk`` is the APB clock at 100 MHz and has no phase relation to
  ``clk``. The block needs no other clock.
- In scan shift both clocks run at 10 ns and ``test_mode`` is held at 1. ``scan_en`` is 1 while the chains shift and
  0 for capture.
- Port budgets count from the mean clock arrival at the block's registers. The partition's tree must therefore
  deliver ``clk`` to the block pin earlier than to its own registers on the other side of a port, by about the
  block's mean register arrival. The read-in check times its top with an ideal clock at its own registers, so it sees
  the hold of ``ras_valid`` miss by about the block's insertion delay (the 1.3 models ask 191.5 ps of hold on
  ``ras_valid`` at SS and 136.9 ps at FF); a parent with a propagated tree that delivers the edge earlier to the block
  pin does not.

.. list-table:: Insertion delay from the block pin, 1.3 Liberty views (``signoff-17``)
   :header-rows: 1

   * - clock
     - corner
     - earliest sink
     - latest sink
     - mean register arrival behind the port driver
   * - ``clk``
     - SS
     - 213.1 ps
     - 428.1 ps
     - 434.6 ps
   * - ``clk``
     - FF
     - 134.8 ps
     - 260.7 ps
     - 248.0 ps
   * - ``pclk``
     - SS
     - 118.2 ps
     - 138.8 ps
     - 173.9 ps
   * - ``pclk``
     - FF
     - 72.6 ps
     - 83.3 ps
     - 95.4 ps

The earliest and latest sinks are the rising-edge clock tree arcs of the Liberty models, measured from an ideal edge
at the pin. The mean register arrival is the one from which the port budgets count, with the constraints' port driver
(``BUFx2_ASAP7_75t_R``) ahead of the clock pin, as sign-off of 1.3 in ``signoff-17`` measured it. It is not part of
the models, and the functional SDC among the views refers the port delays to a register clock pin near it. The SRAM clock
pins tap the tree above the register leaves (``flow/scripts/sram_clocks.tcl``), so that the macros' 50 ps input hold
is met behind their staging registers. Behind the port driver of the constraints (``BUFx2_ASAP7_75t_R``) every
register sees the edge later by that driver's delay, so the partition should take the edge at the pin from its own
tree.

Port budgets
------------

Each figure is the delay allowed outside the block, from the mean clock arrival at the block's registers. Every
minimum delay is 0. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and every output drives 10 fF.

.. list-table:: Functional mode
   :header-rows: 1

   * - interface
     - inputs
     - outputs
     - clock
     - input delay
     - output delay
   * - rasterizer, setup
     - ``ras_valid``, ``ras_quad``, ``stp_valid``, ``stp_header``, ``stp_last``, ``stp_data``
     - ``ras_ready``, ``stp_ready``
     - ``clk``
     - 500 ps
     - 500 ps
   * - launch, plane reads, releases
     - ``lch_ready``, ``rd_req_valid``, ``rd_req_addr``, ``rel_valid``, ``rel_slot``
     - ``lch_data``, ``lch_valid``, ``rd_req_ready``, ``rd_rsp_valid``, ``rd_rsp_data``
     - ``clk``
     - 625 ps
     - 680 ps
   * - export bus
     - ``exp_in_data``, ``exp_in_ctl``
     - ``exp_out_data``, ``exp_out_ctl``
     - ``clk``
     - 560 ps
     - 560 ps
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     - 5,000 ps
     - 5,000 ps
   * - scan chains 0 to 7
     - ``scan_in[7:0]``
     - ``scan_out[7:0]``
     - ``clk``
     - 625 ps
     - 625 ps
   * - scan chain 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - ``pclk``
     - 5,000 ps
     - 5,000 ps

``scan_en`` and ``test_mode`` are held at 0 in the functional mode. ``rst_n`` and ``presetn`` are asynchronous. The
wire from each to its first synchronizer stage is bounded to 1,250 ps and has no hold check. In the shift mode
``test_mode`` is held at 1, and every other port gets half of the 10 ns period (5,000 ps) against the clock of the
logic behind it, the reset pins included. ``scan_en`` switches between shift and capture and is not held, so it is
timed as an input of both clocks with the same 5,000 ps. Its paths to the 80 flops of the ``pclk`` chain and to the
test enables of the two ``pclk`` clock gates are checked for setup and hold against ``pclk``, and those to the
``clk`` flops and gates against ``clk``.

Resets
------

- ``rst_n`` must be asserted together with the resets of the four shader cores, of the export source, of the
  rasterizer and of the setup source, for at least 32 ``clk`` cycles with the clock running. All of them must restart
  at one primitive: setup with its header and the rasterizer with its first quad. The block discards every warp,
  reservation, read and primitive in flight, so a core or source that kept its state would fall out of step.
- ``presetn`` resets only the APB side and must be held for at least 8 ``pclk`` cycles. The core keeps running on its
  last configuration.
- At power-up both resets are asserted together. They may be released in either order, but an APB access to a
  core-domain register that meets the core reset ends with ``apb_pslverr`` and writes nothing.
- Both resets are synchronized inside the block with two flops, so outputs react two edges after the pin. In
  ``test_mode`` the synchronizers are bypassed and the reset pins act on the flops directly.

Scan
----

Every flop is a scan flop. The chains are stitched by location after placement, eight on ``clk`` and one on ``pclk``.
After the clock tree is built they are stitched again in the order of its leaves, so that most links join two flops
on one leaf. The count, clocks and ports of the chains stay as first stitched, and each clock's flops are split into
chains whose lengths differ by one flop at most, but the lengths change with each routed database. The scan flop has
only an inverted output and the chains hold no inverter, so every stage inverts, and a chain of odd length returns
its input inverted. In the shift mode ``test_mode`` is held at 1, and ``scan_en`` is timed as an input (see Port
budgets). The scan shift simulation of the 1.3 netlist in ``signoff-17``, with its chains as reordered after the tree,
passed on all nine chains in 1,544 shift cycles.

All 11,405 flops are scan flops on a chain (1.2's synthesis in ``signoff-11``, and the ECO adds no register). Their
``SE`` pins and the ``SE`` pins of the 335 clock gates are driven from ``scan_en`` through repeaters, with no
inversion.

.. list-table:: Scan chains, 1.3's database in ``signoff-17``
   :header-rows: 1

   * - chain
     - clock
     - ports
     - flops
     - output
   * - 0, 1, 3, 4, 6
     - ``clk``
     - ``scan_in[n]``, ``scan_out[n]``
     - 1,416
     - true
   * - 2, 5, 7
     - ``clk``
     - ``scan_in[n]``, ``scan_out[n]``
     - 1,415
     - inverted
   * - 8
     - ``pclk``
     - ``scan_in[8]``, ``scan_out[8]``
     - 80
     - true

Shader cores
------------

- ``lch_ready[c]`` must mean room for a whole warp, must not wait for ``lch_valid[c]``, and must stay high for the four
  quad beats once a descriptor is accepted. A core that drops it mid-warp only stalls the shared bus, but that is a
  protocol error of the core.
- Read returns carry no tag and cannot be stalled. A core must count its outstanding reads and accept every return in
  the cycle it arrives.
- A core releases each warp exactly once, with the slot number from its descriptor. A release of a slot that is not
  reserved is ignored and reported in ``ERR_STATUS``.

Pins
----

The die is 215.136 x 136.080 um (``views/pwl.lef``), and the core spans 2.160 to 212.976 um in x and 2.160 to 133.920 um
in y (27,777.1 um2 in the sign-off of ``signoff-17``). The outline follows each synthesis. Signal pins are 0.24 um long
at the minimum width of their layer, and alternate between two layers along each edge. They are spread evenly over their
span and set on a track of their own layer, so the spacing varies a little. Positions are measured from the south end of
the west and east edges and from the west end of the others.

.. list-table:: Pins, ``views/pwl.pins``
   :header-rows: 1

   * - edge
     - pins
     - layers
     - span
     - spacing
     - order
   * - west
     - 303
     - M4, M6
     - 2.364 to 133.692 um
     - 0.43 um (0.87 um on one layer)
     - APB, ``pclk``, ``presetn``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``clk``, ``rst_n``,
       rasterizer, setup
   * - east
     - 616
     - M4, M6
     - 2.268 to 133.840 um
     - 0.21 um (0.43 um on one layer)
     - core 0, core 1, ``lch_data``, core 2, core 3
   * - south
     - 272
     - M5, M7
     - 57.660 to 157.520 um
     - 0.37 um (0.74 um on one layer)
     - ``exp_in_data[127:0]``, ``exp_in_ctl``, ``exp_in_data[255:128]``
   * - north
     - 272
     - M5, M7
     - 57.660 to 157.520 um
     - 0.37 um (0.74 um on one layer)
     - ``exp_out_data[127:0]``, ``exp_out_ctl``, ``exp_out_data[255:128]``

Buses run from bit 0 upward. Each core group on the east edge holds ``rel_valid``, ``rel_slot``, ``rd_req_valid``,
``rd_req_ready``, ``rd_req_addr``, ``rd_rsp_valid``, ``rd_rsp_data``, ``lch_valid`` and ``lch_ready`` of its core. The
clock pins are on the west edge on M6, ``clk`` at 47.184 um and ``pclk`` at 37.584 um. Each export output pin has the x
and the layer of its input pin on the opposite edge, so the partition can run the bus straight through. The pin order
file among the views lists every pin with its edge, layer and position.

Supply
------

The block's supply pins are its M8 and M9 straps, and the partition's grid must connect on M9 or above. An M6 strap
runs under each M8 strap and an M7 strap under each M9 strap, so that every via stack from M5 lands on straps as the
deck's width and enclosure rules need. The M6 and M7 straps are covered by the block's obstructions and are not pins.

The power grid script gives all four layers a pitch of 10.8 um. The M8 and M9 straps are 1.6 um wide and the M6 and
M7 straps 0.288 um. The center line of the first ``VSS`` strap is 2.0 um from the core edge on M8 and M9 and
2.656 um on M6 and M7, and each ``VDD`` strap lies 2.0 um beyond its ``VSS`` strap. An M6 or M7 strap therefore
runs along the upper or east edge of the strap above it. The number and length of the straps follow the outline.

.. list-table:: Supply straps, pins from ``views/pwl.lef``, M7 and M6 from 1.3's database in ``signoff-17``
   :header-rows: 1

   * - layer
     - direction
     - width
     - straps per net
     - first ``VSS`` strap
     - first ``VDD`` strap
     - extent
   * - M9
     - vertical
     - 1.600 um
     - 20
     - x = 3.360 to 4.960 um
     - x = 5.360 to 6.960 um
     - y = 2.151 to 133.929 um
   * - M8
     - horizontal
     - 1.600 um
     - 13 (``VSS``), 12 (``VDD``)
     - y = 3.360 to 4.960 um
     - y = 5.360 to 6.960 um
     - x = 2.160 to 212.976 um
   * - M7
     - vertical
     - 0.288 um
     - 20
     - x = 4.672 to 4.960 um
     - x = 6.672 to 6.960 um
     - y = 3.360 to 134.560 um (``VSS``), 5.360 to 125.760 um (``VDD``)
   * - M6
     - horizontal
     - 0.288 um
     - 12
     - y = 4.672 to 4.960 um
     - y = 6.672 to 6.960 um
     - x = 2.400 to 210.160 um (``VSS``), 2.592 to 212.160 um (``VDD``)

Each M7 strap ends at the outermost M8 straps of its net, and each M6 strap at the outermost M5 straps of its net.
The top ``VSS`` strap on M8 (y = 132.960 to 134.560 um) has no M6 strap under it, because that strap would lie at
y = 134.272 to 134.560 um, beyond the core edge at 133.920 um. The M6 and M7 straps are under the obstructions, so
the views do not show them.

The specification allows 3% of static drop per rail, and the drops of the block and of the partition add. With an
ideal supply on its 20 M9 pins per rail, the block's own static drop on the 1.3 database is 1.69% on ``VDD`` and
1.52% on ``VSS`` of the 0.7 V supply (sign-off of ``signoff-17``), that is 11.8 mV and 10.7 mV, both worst at the odd
quad-buffer regfile (51.7, 83.9 um). That leaves the partition 1.31% on
``VDD`` and 1.48% on ``VSS`` up to the block's pins. These figures use 3.0 mW per attribute bank and 1.8 mW per regfile, which
are estimates, and the power of the workload run at TT (50.6 mW in all).

SRAM views
----------

- The two SRAM types have a typical timing view only, so every path through them carries an extra 5% derate and is an
  estimate. The block's Liberty models are written from the SRAMs' typical view at both corners.
- The simulation models in ``rtl/models/`` hold the read data between reads. The regfile's read port is registered,
  and the launch unit relies on the held value.

Views
-----

``make views`` writes the views to ``build/views`` from the final database in ``VIEWS_RESULTS`` (by default
``build/flow/results/asap7/pwl/eco``, the closing ECO's result, which is the signed database) and from its
extraction. Every text view begins with a line that says it is
generated and by what. The LEF, both Liberty files and the pin order are the release's views and are kept under
``views/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is built
   * - layout
     - ``pwl.gds``
     - copy of ``6_final.gds``
   * - abstract
     - ``pwl.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, with obstructions kept on M1 to M7 only. Each of those layers is
       covered over the whole block, and the supply pins are exactly the grid's M8 and M9 straps, which the script
       checks.
   * - netlist
     - ``pwl.v``
     - copy of ``6_final.v``, without supply ports
   * - timing models
     - ``pwl_ss.lib``, ``pwl_ff.lib``
     - ``write_timing_model`` in one session per corner, on the extraction, with ``VDD`` and ``VSS`` as supply pins
   * - parasitics
     - ``pwl_ss.spef``, ``pwl_ff.spef``
     - copies of the flow's ``6_final.spef``, or of the files that ``VIEWS_SPEF_SS`` and ``VIEWS_SPEF_FF`` name. One
       rule set serves both corners, so the two are equal. In ``signoff-1`` the flow's extraction and sign-off's
       differed only in their date line.
   * - constraints
     - ``pwl_func.sdc``, ``pwl_shift.sdc``
     - ``write_sdc`` after reading the block's constraints in each mode, with the port delays referred to a register
       clock pin near the mean arrival, for flat timing with the netlist
   * - pin order
     - ``pwl.pins``
     - the pins of the database by edge, with layer and position, checked against the pin order that the floorplan
       was given

The timing models are written from the constraints of the flow, in which ``scan_en`` and ``test_mode`` are free, so
every port has its arcs in both modes. ``set_driving_cell`` is left out, because ``write_timing_model`` would count
the clock port's driver into every arc (44 ps on the clock-to-output of ``apb_pready`` at SS in ``signoff-1``). With
both corners loaded in one session the fast model would get the slow delays, so each corner has a session of its own.
The models carry no on-chip variation derate, since ``write_timing_model`` leaves the session's derates out (the SS
model of ``signoff-1`` came out the same with and without them). The partition's derates then apply to the block's
delay arcs like any cell's, and its setup and hold arcs carry none. The 1.3 SS model gives ``apb_pready`` a rising
clock-to-output of 316 to 548 ps over its load table, and the FF model 167 to 273 ps, with the insertion delay above
included.

``make read-in`` reads the views as the partition would, with no edits. It checks that the ports of the netlist
equal the pins of the LEF and of both Liberty files, with their directions, and that every input has a setup arc and
every output a clock arc. It then builds a top that registers ``ras_valid`` and ``ras_ready`` on ``clk`` and
``apb_psel`` and ``apb_pready`` on ``pclk``, reads it with the kit's technology and cell LEFs, floorplans it, places
the macro and the registers, and times each register through the block's arcs at SS and FF, one corner per session.
Any warning or error fails it, and so does a path that is missing or unconstrained. ``make read-in-bad-inputs`` shows
it failing on a LEF with ``ras_valid`` renamed and on an SS model without the setup arc of ``ras_valid``.

Not checked on the 1.3 views: a flat read of the netlist, SPEF and functional SDC in ``sta`` (made once at SS on the
views of ``signoff-1``, with no warning beyond the kit's own and sign-off's worst setup slack), routing into the
block's pins under the full-cover obstruction, merging the GDS at the partition, and flat timing at FF. The block
leaves +5.1 ps of hold slack at its worst endpoint (sign-off of the 1.3 database in ``signoff-17``), which is all the
room that flat timing at the partition has before an internal hold path misses.

Release 1.3
-----------

Release 1.3 changes only logic inside the block: the ``STATUS`` register and the revision in ``ID`` (the interface
specification, Status and granule changes). No port, pin, outline, macro or supply changes, and the ECO moves no cell
of 1.2 and adds no register, so the clock tree and the scan chains are 1.2's. A partition that has read 1.2 takes
these views again:

- ``pwl_ss.lib`` and ``pwl_ff.lib`` (``views/1.3/``). The arcs of the APB ports change, because the decode and the
  read data are new cells.
- ``pwl.gds``, ``pwl.v``, ``pwl_ss.spef`` and ``pwl_ff.spef``, and the SDC of each mode, from ``make views`` on the
  ECO's database (``VIEWS_RESULTS=build/flow/results/asap7/pwl/status``).

``views/1.3/`` holds the two Liberty views. ``make signoff-eco`` writes every view into ``build/views-1.3``, and the
ECO's sign-off configuration (``signoff/pwl_eco.toml``) compares its Liberty views with ``views/1.3/`` and its LEF and
pin order with ``views/pwl.lef`` and ``views/pwl.pins``, which stay 1.2's, byte for byte. No clock buffer of 1.2
changes flavor. Software that must also run on 1.2 parts reads ``ID`` first, since a 1.2 part answers 0x028 with
``apb_pslverr``.
