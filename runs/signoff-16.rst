signoff-16: scan_en timed against pclk in the shift mode, releases 1.2 and 1.3 from one make signoff
=====================================================================================================

In the shift mode ``scan_en`` had an input delay against ``clk`` only. Its paths to the ``SE`` pins of the 80
flops of scan chain 8 and to the test enables of ``u_cdc_handshake.u_hold_gate`` and ``u_apb_regs.u_prdata_gate``
therefore ran from ``clk`` to ``pclk``, where the crossing's hold false path removed their hold check in every mode
and in every repair step. d525f51 gives ``scan_en`` a second delay, referenced to ``pclk`` (minimum 0, maximum half
the shift period), in the shift mode and in the flow's own mode, so that every endpoint is checked against its own
clock and the crossing exceptions cover only the other clock's launch.

A path search on the clock-tree database, in both modes, found ``scan_en`` the only input that reaches registers of
both clocks, and no output fed from both.

Two attempts that stopped
-------------------------

``make signoff NUM_CORES=14 ROUTE_CORES=12`` at 57774d8 built the tree and then crashed in the global route stage,
in the shift-mode check of ``route_done.tcl``::

    [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.
    12# sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*)

The stage loads ``4_cts.sdc``, where ``scan_en`` has delays referenced to both clocks, before the committed SDC is
read again. Its first ``set_input_delay`` on ``scan_en`` had no ``-add_delay``, so OpenSTA deleted the ``pclk``
delay with its reference pin and later crashed. A session that loads that run's ``4_cts.odb`` and ``4_cts.sdc`` and
switches to the shift constraints and back twice crashed the same way (signal 11). With ``-add_delay`` on both
delays (d853f72) nothing is deleted, and the same session ran through with equal constraints after each switch.

The second attempt, at d853f72, stopped after global route::

    port_hold: the constraints after the repair differ from those before it

``port_hold.tcl`` lowers every minimum input delay by 20 ps, repairs hold and sets each delay back. With two
references a ``set_input_delay`` on ``scan_en`` merges into its delays and cannot raise the minimum again, so the
comparison failed, as it should. From 372c391 the script leaves a port with delays on two clocks as it is and prints
its worst hold.

The run
-------

The build folder was empty at 15:16. On a clean clone of 372c391, ``make signoff NUM_CORES=14 ROUTE_CORES=12`` ran
unbroken. The tree and its repairs came out as in both earlier attempts (1,266 hold buffers, three shift-mode delay
cells on the reset synchronizers, setup +0.2 ps and hold +10.0 ps on placement estimates). On the global routes
``port_hold`` read::

    port_hold: scan_en has delays on two clocks and keeps them, slow: worst hold 40.72 ps
    port_hold: scan_en has delays on two clocks and keeps them, fast: worst hold 19.68 ps
    port_hold: after, fast: port paths worst hold 19.68 ps, 1 endpoints below 20 ps

Before d525f51 the 20 ps repair also covered that ``scan_en`` path, so the database now holds one buffer fewer
(59,004 logic cells against 59,005 in signoff-15). The detailed router took five passes (19,461, 2,415, 1,642, 37,
0 violations) where signoff-15 took seven, so the routes differ throughout. The pre-ECO timing run met every check
(setup +29.6 ps, hold +5.1 ps, no shift-mode miss), and the closing ECO had nothing to repair.

Release 1.2
-----------

Sign-off failed only on the committed views, as it must when the layout changes::

    FAIL  rebuilt      2 of 4 items passed, 1 s
            fail views/pwl_ss.lib: 1071 entries differ from build/views/pwl_ss.lib: ...
            fail views/pwl_ff.lib: 723 entries differ from build/views/pwl_ff.lib: ...
    SIGNOFF FAIL pwl (not signed off): 28 passed; failed: rebuilt; ...

The LEF and the pin order were equal byte for byte. Every script passed (read-in, slices at 1.38 um, Vt mix, scan
shift on 9 of 9 chains, four-state on 8 of 8 outputs). The new Liberty models were committed (207b663), the clone
was pulled to that commit, whose change touches no input of any stage, and ``make signoff-check NUM_CORES=8`` ran
again in the same build beside the 1.3 ECO (15 min 7 s)::

    SIGNOFF PASS pwl: 29 passed; not applicable: frozen, antenna, levels, faults, record
    make signoff: the sign-off run and every script passed

So 1.2 is signed off on this build, but not in one ``make signoff``: a rebuild at 207b663 or later must still show
that the committed views come out unchanged.

scan_en at the pclk endpoints
-----------------------------

Sign-off's shift-mode timing now holds a hold check from ``scan_en`` at each of the 82 ``pclk`` endpoints (the
``SE`` pins of the 80 chain 8 flops and the test enables of the two gates). Its own path table (``sta.tsv``) gives::

    FF  slack  min  hold  0.082081  u_apb_reset.reset_meta_q$_DFF_P_/SE    scan_en
    FF  slack  min  hold  0.082473  u_apb_regs.apb_pslverr$_SDFFE_PP0P_/SE  scan_en
    FF  slack  min  hold  0.261926  u_cdc_handshake.u_hold_gate.u_icg/SE   scan_en
    FF  slack  min  hold  0.313874  u_apb_regs.u_prdata_gate.u_icg/SE      scan_en
    SS  slack  min  hold  0.149760  u_apb_regs.apb_pslverr$_SDFFE_PP0P_/SE  scan_en
    SS  slack  min  hold  0.443588  u_cdc_handshake.u_hold_gate.u_icg/SE   scan_en

``make scan-enable-hold`` on the signed database and sign-off's parasitics agrees, and fails with the constraints of
d525f51's parent on the same files.

.. list-table::
   :header-rows: 1

   * - shift-mode hold from ``scan_en``, 1.2
     - constraints before d525f51
     - 372c391
   * - ``pclk`` endpoints with a hold check
     - 0 of 82 (not checked)
     - 82 of 82
   * - worst, FF
     - not checked
     - +82.1 ps (``u_apb_reset.reset_meta_q`` ``SE``)
   * - worst, SS
     - not checked
     - +149.8 ps (``u_apb_regs.apb_pslverr`` ``SE``)
   * - ``u_hold_gate``, ``u_prdata_gate`` test enables, FF
     - not checked
     - +261.9 ps, +313.9 ps
   * - excepted endpoints (sign-off's figure)
     - 464
     - 23,780

The excepted endpoints grow by 23,316, which is twice the 11,658 ``clk`` endpoints of ``scan_en`` (11,325 flops and
333 clock gates): its ``pclk`` launch reaches them through the crossing's one-period bound and hold false path, while
each keeps its check against the ``clk`` launch.

.. list-table::
   :header-rows: 1

   * - figure, 1.2
     - signoff-15
     - signoff-16
   * - setup, hold (worst of both modes, SS, TT, FF)
     - +30.8 ps, +6.7 ps
     - +29.6 ps, +5.1 ps
   * - TT clock slew, port skew at SS
     - 59.44 ps, 42.6 ps
     - 59.51 ps, 55.9 ps
   * - IR drop, VDD and VSS
     - 1.69%, 1.52%
     - 1.69%, 1.52%
   * - cell area, logic cells, SLVT share
     - 8,945.7 um2, 59,005, 6.8%
     - 8,945.6 um2, 59,004, 6.8%
   * - power on the workload at TT
     - 50.6 mW
     - 50.6 mW

Release 1.3: the ECO on the new 1.2 database
--------------------------------------------

``make status-eco`` ran beside 1.2's sign-off. The edit gave status-eco-3's counts (209 cells and nets for 44
roots, 117 cells removed, 29 isolation buffers), and hold through the new cells was +34.7 ps at FF in both modes.
The first route session of 470 nets left 17 violations, which named 30 held nets, among them the clock nets
``clknet_1_0__leaf_u_attr_store.gen_slot[3].base_clk``, ``clknet_3_4__leaf_clk`` and two ``clk_regs`` leaves. The
second session routed 500 nets to 0 violations. The router's whole-block check then confirmed 141 of its 145 new
markers, most of them corner spacing between a new wire and a held one (status-eco-3 had 118). The corner patch
lengthened 67 wire ends and then stopped::

    Error: status_eco_corners.tcl, 117 eco: no wire end found for the marker {Corner Spacing} M3 141966 20059
        141984 20059 {net:clknet_1_0__leaf_u_attr_store.gen_slot\[3\].base_clk
        net:clknet_0_u_attr_store.gen_slot\[2\].base_clk}

The marker lies between two clock nets, the first rerouted in the second session. The patch looks for the end of a
new wire that it can lengthen past the held wire's end, and finds none here. The cause is not known yet, and no
database of 1.3 was written, so ``make signoff-eco`` did not run and ``make signoff`` exited 2 after 161 min. The
item is listed as ``status-eco`` in ``signoff/pending``. Release 1.3 stays the database of signoff-15.

Not run
-------

- ``make signoff`` at 207b663 from an empty build, which would show that the committed Liberty views come out
  unchanged.
- The 1.3 sign-off with the ``scan_en`` constraint, and ``make scan-enable-hold`` on a 1.3 database.
