Hold drift on release 1.1's routed base
=======================================

In release 1.0 the hold slack of long port wires fell between the global router's estimate and the extraction, by
16.3 ps on the path from ``scan_in[3]`` (signoff-4), and only the closing ECO mended it. Release 1.1 repairs port
paths to 20 ps of hold after global route (``flow/scripts/port_hold.tcl``). To see whether that margin covered the
drift, we ran ``make hold-drift NUM_CORES=4`` in signoff-8's checkout at 381de4c. It compares each endpoint's hold
slack on the global-route database with the slack on the routed base with the pre-ECO run's extracted parasitics
(signoff-9's ``build/signoff/pre-eco``, equal in content to signoff-8's routed base)::

    hold_drift: fast: 13426 endpoints within 40 ps in both dumps
    hold_drift:   port         266 endpoints, final minus global route: worst -10.63 ps, 1% -8.50, median -1.94, mean -1.16
    hold_drift:   scan link  10960 endpoints, final minus global route: worst -20.44 ps, 1% -3.29, median -0.54, mean -0.52
    hold_drift:   data        2200 endpoints, final minus global route: worst -16.23 ps, 1% -10.56, median -0.83, mean -1.02
    hold_drift:   56 endpoints below 10 ps with sign-off's parasitics
    hold_drift:       +4.71 ps (global route +25.15) u_allocator.slot_prim_q[0][64]$_DFFE_PP_/SI from u_read_xbar.rd_req_ready[0]$_SDFF_PP0_/QN

.. list-table::
   :header-rows: 1

   * - path class (FF)
     - worst drift
     - worst hold after extraction
   * - port (input to register)
     - -10.63 ps
     - +11.67 ps (``scan_in[1]`` to ``u_attr_store.gen_slot[6].count_q[0]``)
   * - scan link
     - -20.44 ps
     - +4.71 ps (``u_read_xbar.rd_req_ready[0]`` to a scan input of ``u_allocator.slot_prim_q[0][64]``)
   * - data
     - -16.23 ps
     - +6.66 ps (``u_attr_store.stage_data_q[351]`` to bank 3's ``wd_in[63]``)

The port margin held: the worst port drift was 10.6 ps against the 20 ps repaired to, and no port path needed the
ECO (1.0: -3.14 ps before it). The drift now binds elsewhere. One scan link lost 20.4 ps, from +25.15 ps at global
route to +4.71 ps, and sets the block's hold margin. The flow's hold margin (``HOLD_SLACK_MARGIN``) is 10 ps for every
path that is not a port path, so a drift of up to 10 ps on the others is covered and a larger one is not. Nothing
missed here; whether the scan-link drift comes from one long wire was not looked at.
