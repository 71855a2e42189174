Outhaul-SYNC correlation record
===============================

The flow times the block on estimated wires until the clock tree is built and
on extracted wires once it is routed. The estimates take each layer's
resistance and capacitance per micron from the technology set-up, and each
stage repairs to a margin that should cover what the estimate misses. This
record compares both with extraction on the routed block. The figures are those
of the routed layout with 15,362 scan flops in 16 chains, 144,809 nets and a
worst setup slack of +0.675 ns at the slow corner.

Two extractions serve as the reference. The router's own extraction, with the
platform's rules, is the one that the finishing stage writes. Sign-off
extracts the same layout afresh with the same rules and writes a SPEF per
corner, whose capacitance is scaled by 1.12 at the slow corner and by 0.88 at
the fast one (the unit line of each file). Both give the nominal figures at the
typical corner.

Layer resistance and capacitance
--------------------------------

We take every routed signal net of 100 um or more that has no non-default rule
(14,773 nets). For each net the routed length on each layer and the number of
vias in each cut layer are read from the database, and its total capacitance
(couplings counted as grounded, as the timer does) and the sum of its
resistors from the SPEF. A least-squares fit over the nets gives the
capacitance per micron of each layer, and the resistance per micron of each
layer with the resistance of each cut. As a cross-check we also divide the
capacitance of the nets that run 90% or more on one layer by their length.
The flow's value of a layer should lie within 5% of the fitted one.

.. list-table:: Resistance, against the router's extraction
   :header-rows: 1

   * - layer
     - wire in the sample
     - flow
     - fitted
     - difference
   * - Metal2
     - 336 mm
     - 2.535 ohm/um
     - 0.440 ohm/um
     - +477% (miss)
   * - Metal3
     - 951 mm
     - 1.543 ohm/um
     - 0.440 ohm/um
     - +251% (miss)
   * - Metal4
     - 1,152 mm
     - 0.631 ohm/um
     - 0.440 ohm/um
     - +44% (miss)
   * - Metal5
     - 1,561 mm
     - 0.684 ohm/um
     - 0.440 ohm/um
     - +56% (miss)
   * - Via1 to Via4
     - 239,115 vias
     - 20.0 ohm
     - 19.95 to 19.97 ohm
     - +0.2% to +0.3%

.. list-table:: Capacitance
   :header-rows: 1

   * - layer
     - flow
     - fitted, router
     - fitted, sign-off
     - single-layer nets, sign-off
     - difference to the router's fit
   * - Metal2
     - 0.169 fF/um
     - 0.138 fF/um
     - 0.133 fF/um
     - 0.135 fF/um (10 nets)
     - +22% (miss)
   * - Metal3
     - 0.183 fF/um
     - 0.187 fF/um
     - 0.187 fF/um
     - 0.169 fF/um (327 nets)
     - -2.4%
   * - Metal4
     - 0.167 fF/um
     - 0.135 fF/um
     - 0.141 fF/um
     - 0.151 fF/um (354 nets)
     - +24% (miss)
   * - Metal5
     - 0.089 fF/um
     - 0.150 fF/um
     - 0.149 fF/um
     - 0.157 fF/um (623 nets)
     - -41% (miss)

Against sign-off's typical SPEF the resistance figures agree with those above
within 2%, and the capacitance differences are +27%, -2.1%, +19% and -40%.
Over the whole sample the flow's values give 561 pF where extraction finds
622 pF (-9.7%), and 8.9 kohm where extraction finds 6.5 kohm (+36%).

* Seven of the eight layer figures miss. The resistance misses are all on the
  pessimistic side. The set-up takes the larger of the platform's value and
  the technology LEF's, and both lie above what the rules extract (0.44 ohm/um
  on every layer from Metal2 to Metal5). The via resistance matches.
* Metal5 capacitance is 41% optimistic, the one figure on the unsafe side.
  Metal5 carries the longest wires, so the long nets are the ones that the
  estimate underrates. Metal2 and Metal4 are pessimistic by about a fifth.
* The fit and the single-layer figure differ by up to 10% on Metal3 and
  Metal4, since the single-layer nets also carry their vias and pin shapes.
  The Metal5 figure holds in both.
* The layer values may only be tightened. That allows raising the Metal5
  capacitance to about 0.15 fF/um, and leaves the pessimistic misses as they
  are. Nothing has been changed for this record.

Stage timing
------------

We take the 500 worst endpoints of the routed block in the functional mode,
by setup slack at the slow corner and by hold slack at the fast corner. Each
is timed again on the database after the clock tree, with propagated clocks
and wires estimated from placement, as the clock-tree stage timed it. The
stage repaired to margins of 0.25 ns for setup and 0.10 ns for hold, so its
estimate counts as the slack less that margin. An endpoint fails when this is
more than 0.25 ns above the routed slack.

.. list-table:: After the clock tree, against routed timing
   :header-rows: 1

   * - check
     - routed timing
     - mean
     - most optimistic
     - endpoints over 0.25 ns
   * - setup, slow corner
     - router's extraction
     - -0.424 ns
     - +0.487 ns
     - 17 of 500 (miss)
   * - setup, slow corner
     - sign-off's extraction
     - -0.350 ns
     - +1.024 ns
     - 39 of 500 (miss)
   * - hold, fast corner
     - router's extraction
     - -0.098 ns
     - +0.262 ns
     - 1 of 500 (miss)
   * - hold, fast corner
     - sign-off's extraction
     - -0.092 ns
     - +0.272 ns
     - 1 of 500 (miss)

On average the estimate after the clock tree is pessimistic by more than its
margin, but a few endpoints miss the 0.25 ns bound, and none of the misses
makes routed slack negative. For comparison, the placement estimate (ideal
clocks, setup margin 0.30 ns, no hold margin) has 39 setup and 9 hold
endpoints over the bound, the worst at +2.368 ns and +0.485 ns.

* Fifteen of the 17 setup misses on the router's extraction are data inputs
  of lane 1's output FIFO (``g_lane1.u_lane1.u_fifo.entries``), twelve of
  them in entry 13, the worst by +0.487 ns. Their path starts at
  ``sym1_ready``, where the routing stage's hold repair put a delay cell
  (``hold27599``, 0.70 ns) behind the port buffer. The estimate cannot foresee
  a later repair, and the path still has 1.20 ns of slack. The other two are
  scan inputs in lane 1's interpolator.
* The worst setup miss on sign-off's extraction, at
  ``u_lane0.u_input.register_q[8]``, comes from a detour. The net from
  ``_213630_`` (``sg13g2_a22oi_1``) to ``_213631_`` joins pins 197 um apart,
  but it is routed over 1,457 um of Metal5 and 194 um of Metal4. It carries
  0.19 pF nominal and 0.21 pF at the slow corner, and its slew reaches
  2.81 ns. On the router's extraction the same endpoint has 1.41 ns and lies
  outside the 500 worst, so the slow corner's 12% more capacitance costs this
  path 0.25 ns.
* The hold miss is the scan input of ``u_lane0.u_interp.mu_phase[29]``. It is
  estimated at 0.434 ns and routed at 0.072 ns (0.062 ns at sign-off), which
  still meets hold.

Running the checks
------------------

Both checks read the finishing stage's database and write their reports to
``build/checks/correlation``. They fail on any miss.

.. list-table::
   :header-rows: 1

   * - target
     - reference
     - reports
   * - ``make correlation``
     - the router's extraction of the finishing stage
     - ``layers.rpt``, ``cts_routed.rpt`` and ``.tsv``
   * - ``make correlation-signoff``
     - sign-off's SPEF of the same layout (``SIGNOFF_OUT`` names its folder)
     - ``layers_signoff.rpt``, ``cts_signoff.rpt`` and ``.tsv``

``CORRELATION_STAGES="place cts"`` adds the placement estimate. The layer
check takes the flow's values from the technology set-up, so a change there is
judged by the same rule. It passes with values near the fitted ones, and it
was seen to fail on the flow's values above.
