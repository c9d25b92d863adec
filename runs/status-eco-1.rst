Release 1.3 ECO, first runs: roots, cones and the held-wire reroute
=====================================================================

We ran the release 1.3 ECO (the plan, STATUS register in release 1.3) on a copy of signoff-11's build, whose
``eco`` variant is 1.2's signed database, in a work folder of its own. ``make eco-patch`` and the three sessions of
``make status-eco`` were run one by one while the scripts were written, on four to twelve threads beside signoff-13.

Roots and cones
---------------

The patched RTL synthesizes with 1.2's settings in 1.5 minutes. ABC restructures the whole netlist, so 6,087 of the
14,065 points have cones that differ in structure from 1.2's, and a point-by-point SAT check with ``equiv_simple``
had not passed the setup multiplier after 30 minutes. ``scripts/eco_cones.py`` therefore builds one miter of all
points and lets ABC's SAT sweeping (``&fraig``) merge what it proves::

    eco_cones: 14065 points compared, 14021 proven equal, 44 changed
    eco_cones: 209 cells, 209 new nets and 204 leaves in the roots' cones, written to .../patch.tsv

Of the 44 changed points, 6 were set by random patterns and 38, which need the full 0x028 decode, by one SAT call
each. They are the 32 bits of ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``waiting_q``, ``req_q``,
``rsp_err``, ``rsp_rdata`` 0 to 4, and the enables of ``u_apb_regs.u_prdata_gate`` and
``u_cdc_handshake.u_hold_gate`` (design review E-1). Two registers carry another Yosys type suffix in the patched
synthesis (``apb_prdata[0]`` and ``[1]``), so registers are matched without it. The synthesis is repeatable: a
second run gave the same patch file byte for byte.

``make eco-roots-bad`` shows the comparison failing on bad inputs. 1.2's synthesis against itself gives
``14065 proven equal, 0 changed``. Against a copy in which the first ``AND2x2`` is an ``OR2x2`` it gives 41 roots and
a 72-cell cone that holds the ``OR2x2``.

Edit and placement
------------------

The edit session copies the 209 cells, moves the 44 root pins and removes 117 gates of 1.2 that were left without a
load (110 synthesized gates and 7 placement buffers). The first-level ``free_slot_q`` reductions are placed beside
the allocator's registers (x 172 to 191 um), and no new net spans more than 71 um, so repair_design added no buffer.
At the slow corner on the placement estimate, the worst path through new cells keeps 213.1 ps (from ``rst_n``
through the reset bypass into ``rsp_rdata[2]``), the read path from ``acc_addr`` 317.0 ps and the APB decode
4,332.5 ps. The allocator loop reads 270.1 ps before and after the edit on the same estimate. At the fast corner,
hold through new cells is +34.7 ps in both modes, so no hold cell was added.

Reroute
-------

The changed nets are routed with every other net held (``flow/scripts/eco_hold.tcl``). The first trials did not
close:

.. list-table::
   :header-rows: 1

   * - trial
     - nets routed
     - violations left
     - cause seen
   * - every net that gained or lost a pin, one round
     - 441
     - 10 after 27 passes
     - a net that only lost a load (``_35845_``) could not reach its 1.2 pin again, and two new cells met 1.2 pins
   * - nets that only lose a pin keep their wires
     - 413
     - 2
     - two new cells' pins beside a 1.2 register's data pin
   * - new cells padded by one site, second round with the held nets in and within 1, 3 and 6 um of the violations
     - 413, then up to 1,000 more
     - 5 in every round
     - two ``OAI22x1`` cells whose ``A1`` pin meets the data pin of ``net8927`` (``u_attr_store`` base registers)
   * - those cells moved in the route session
     - 
     - DRT-0218
     - the next global route dropped the wires of about 1,300 other nets
   * - those cells placed 3 um higher in the edit session
     - 413, then 120
     - 2
     - two other ``OAI22x1`` cells took the same two sites
   * - the two sites kept free of new cells
     - 413
     - 0, but the 209 new nets had no wire
     - the incremental global router wrote no guides for nets made in an earlier session

The two sites are kept free of new cells since then (``eco/blocked_sites.txt``): a new cell that the legalizer puts
there leaves a locked copy of itself on its site while it is legalized again, and the copy is removed.

That trial showed that the router had never routed the new nets, because the incremental global router, started in
the route session, wrote no guides for nets that the edit session had made. The route session's own check of every
net for a wire found it (``eco: 209 nets have no wire``). So the violations of the earlier trials were those of the
leaf nets alone, and the two blocked sites rest on them. Each round now runs a full global route after the changed
nets give up their wires.

With the new nets routed, the first round does not close:

.. list-table::
   :header-rows: 1

   * - trial
     - nets routed
     - violations left
     - cause seen
   * - full global route, 15 passes, then 754 held nets in and within 1 um of the violations
     - 413, then 1,167
     - 14, then DRT-0218
     - 12 of the 14 are new nets against held nets, one against a clock leaf. The second round's global route gave
       clock pins no guide.
   * - full global route, 40 passes
     - 413
     - 29 after 36 passes, between 14 and 45 from the eighth pass on
     - the same kind; stopped by hand

Violations per pass in the last trial::

    655 120 75 39 35 34 34 15 14 14 14 14 14 14 25 20 20 19 19 14 14 14 45 33 30 30 15 15 15 15 39 32 29 29 29 29

The held-wire reroute that served the closing ECO's few cells does not route 209 new nets among 59,000 held ones.
Not run yet: a second round that routes the held signal nets near the violations with guides from an incremental
global route (clock nets held), the final report, the GDS, the TT clock slew after the ECO, the 1.3 views and the
ECO's sign-off run.
