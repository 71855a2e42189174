Synthesis with the reset pins untimed
=====================================

The first synthesis of the full RTL (LANES = 2) missed the clock by 0.73 ns in
the synthesis estimate. Its latest path ran from the ``axi_aresetn`` pin to the
bridge request register of the AXI slave::

    Path from axi_aresetn to u_control.u_axi_slave.bridge_request$_DFF_P_/D: ... slack -0.733
    Path from g_lane1.u_lane1.u_null.u_square_q.product[8]$_DFF_P_/Q to g_lane1.u_lane1.u_null.average[23]$_DFFE_PP_/D: ... slack -0.290
    Path from rst_n to axi_wready: ... slack -0.242

Both reset paths run through the test-mode bypass of the reset synchronizers.
Synthesis merges that multiplexer into the logic behind it, and its estimate
then times the raw pin into the registers and into ``axi_wready`` although
``test_mode`` holds the bypass off in functional mode. Static timing of the
same netlist with the functional constraints gives the bridge request path
8.19 ns of slack. Because the estimate took the clock for out of reach, it also
left the null detector's average path 0.29 ns late.

We now leave both reset pins untimed in synthesis alone. The layout steps and
sign-off read the constraints as written, where the reset pins keep their
budgets and the release of ``axi_aresetn`` into the clock domain of ``clk``
keeps a bound of one ``clk`` period.

.. list-table::
   :header-rows: 1

   * - figure
     - reset pins timed
     - reset pins untimed
   * - slack by the synthesis estimate
     - -0.73 ns
     - +0.28 ns
   * - worst slack, ideal clocks and fanout wires
     - -2.25 ns
     - -1.41 ns
   * - cells
     - 128,594
     - 128,755
   * - registers
     - 15,362
     - 15,362
   * - area (cells and macros)
     - 3,378,186 um2
     - 3,376,134 um2

Both runs used the same RTL, constraints and technology set-up, on 4 threads.
The netlist of the second run was proved equal to the RTL. Hold is not judged
in synthesis, and the slacks with ideal clocks count no repair, so they say
nothing of the layout yet.
