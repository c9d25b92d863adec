Port reference in the closing ECO against sign-off
==================================================

Release 1.1's closing ECO read the worst setup path, ``rd_req_addr[33]`` to ``u_read_xbar.head_bank_q[9]``, at
+3.8 ps, and sign-off read the same path on the same parasitics at +1.1 ps (``runs/signoff-9.rst``). We traced the
2.7 ps on signoff-10's signed database.

The port delays count from the mean clock arrival at the registers. The project's constraints ask the sign-off
helper ``at_mean_arrival`` for the register whose clock arrival lies nearest the mean, and use its clock pin as the
reference pin of every port delay of that clock. The helper measures over every corner that the timer has loaded
and takes the register with the smallest largest offset. Sign-off times each corner in a run of its own, so at SS
it takes the register nearest the SS mean. The ECO loads SS and FF together (setup and hold in one session), so it
takes the register nearest the mean at both corners, which is a different one.

We read the signed database, its SS and FF parasitics and the project's constraints in OpenROAD in four ways, and
reported the path at SS each time.

.. list-table::
   :header-rows: 1

   * - corners loaded
     - constraint mode
     - reference register
     - reference arrival at SS (ps)
     - slack (ps)
   * - SS
     - func
     - ``u_setup.g_ctl[5].ref_q[13]``
     - 432.74
     - +1.11
   * - SS
     - flow (no mode, as the ECO)
     - ``u_setup.g_ctl[5].ref_q[13]``
     - 432.74
     - +1.11
   * - SS and FF
     - func
     - ``u_read_xbar.head_valid_q[1]``
     - 430.06
     - +3.79
   * - SS and FF
     - flow
     - ``u_read_xbar.head_valid_q[1]``
     - 430.06
     - +3.79

The first row equals sign-off's report (+1.1 ps) and the last equals the ECO's (+3.8 ps). The constraint mode does
not matter, the number of loaded corners does. The arrival at the reference moves every input and output budget of
the core clock by the same 2.7 ps at SS, the right way for outputs and the wrong way for inputs, and the hold
budgets move at FF in the same manner.

Not done: the ECO still times the ports against the two-corner reference. Matching sign-off exactly needs the
ECO's setup work in a session with SS alone and its hold work in one with FF alone, each with its own constraint
read. Until then an input port path that the ECO reads within about 3 ps of zero can still fail sign-off, and the
ECO's setup floor would have to cover that. Release 1.1 passed with 1.1 ps on this path.
