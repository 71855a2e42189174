Outhaul-SYNC correlation record
===============================

The flow times the block on estimated wires until the clock tree is built and
on extracted wires once it is routed. The estimates take each layer's
resistance and capacitance per micron from the technology set-up, and each
stage repairs to a margin that should cover what the estimate misses. This
record compares both with extraction on the routed block. The figures are those
of the routed layout with 15,364 scan flops in 16 chains and a worst setup
slack of +0.520 ns at the slow corner.

Two extractions serve as the reference. The router's own extraction, with the
platform's rules, is the one that the finishing stage writes. Sign-off
extracts the same layout afresh with the same rules and writes a SPEF per
corner, whose capacitance is scaled by 1.12 at the slow corner and by 0.88 at
the fast one (the unit line of each file). Both give the nominal figures at the
typical corner. The routing and finishing stages now read their own extraction
with the same scaling, so that their repairs see the slews and loads that
sign-off sees.

Layer resistance and capacitance
--------------------------------

The technology set-up derives every layer's figures from the extraction rules
and the technology LEF.

* Resistance per micron is the rules' value for a lone wire of the layer's
  width (the first row of the layer's ``RESOVER 0`` table). This is
  0.440 ohm/um on Metal2 to Metal5 and 0.6875 ohm/um on Metal1.
* Each cut takes the resistance of the technology LEF (20 ohm on Via1 to
  Via4), which is also what extraction uses.
* Capacitance per micron comes from the table of a wire over the layer below
  (``OVER n-1``). Each side of the wire counts its coupling as grounded. Over a
  share u of its length a side has a neighbour at minimum spacing (the first
  row of the table), and elsewhere it has none within reach (the last row, at
  2.52 um). The layer's value is then 2 (u C_near + (1 - u) C_far).
* Wires without a layer, as the placement estimate sees them, take the mean of
  Metal2 to Metal5, and clock wires the mean of Metal4 and Metal5.

The crowding u of each layer is the one figure taken from the routed block. We
solved it from the fitted capacitance of two layouts and took the mean.

.. list-table:: Capacitance from the rules
   :header-rows: 1

   * - layer
     - C_near, per side
     - C_far, per side
     - crowding u
     - set-up value
   * - Metal2
     - 0.1352 fF/um
     - 0.0588 fF/um
     - 0.20
     - 0.1481 fF/um
   * - Metal3
     - 0.1350 fF/um
     - 0.0487 fF/um
     - 0.47
     - 0.1785 fF/um
   * - Metal4
     - 0.1354 fF/um
     - 0.0472 fF/um
     - 0.27
     - 0.1419 fF/um
   * - Metal5
     - 0.1347 fF/um
     - 0.0466 fF/um
     - 0.31
     - 0.1478 fF/um

The previous set-up took the larger of the platform's correlated figure and the
technology LEF's value for each layer. Both lay far above the rules in
resistance (up to 2.5 ohm/um on Metal2), and the platform's Metal5 capacitance
was 42% below extraction, so the long Metal5 wires were underrated.

We take every routed signal net of 100 um or more that has no non-default rule
(13,881 nets). For each net the routed length on each layer and the number of
vias in each cut layer are read from the database, and its total capacitance
(couplings counted as grounded, as the timer does) and the sum of its
resistors from the SPEF. A least-squares fit over the nets gives the
capacitance per micron of each layer, and the resistance per micron of each
layer with the resistance of each cut. As a cross-check we also divide the
capacitance of the nets that run 90% or more on one layer by their length.
The flow's value of a layer should lie within 5% of the fitted one.

.. list-table:: Against the router's extraction, final layout
   :header-rows: 1

   * - layer
     - wire in the sample
     - resistance, flow / fitted
     - capacitance, flow / fitted
     - capacitance difference
   * - Metal2
     - 323 mm
     - 0.440 / 0.437 ohm/um
     - 0.1481 / 0.1409 fF/um
     - +5.1% (miss)
   * - Metal3
     - 956 mm
     - 0.440 / 0.439 ohm/um
     - 0.1785 / 0.1729 fF/um
     - +3.3%
   * - Metal4
     - 1,134 mm
     - 0.440 / 0.440 ohm/um
     - 0.1419 / 0.1425 fF/um
     - -0.4%
   * - Metal5
     - 1,514 mm
     - 0.440 / 0.440 ohm/um
     - 0.1478 / 0.1367 fF/um
     - +8.1% (miss)
   * - Via1 to Via4
     - 223,190 vias
     - 20.0 / 19.93 to 19.98 ohm
     -
     -

Over the whole sample the flow's values give 603 pF where extraction finds
590 pF (+2.2%), and 6.19 Mohm where it finds 6.18 Mohm (+0.2%). Before the
change the same sums were -10.9% and +35.9%.

* Every resistance now lies within 0.7% of the fit, against +44% to +477%
  before.
* Two capacitance figures still miss, both on the pessimistic side. The fit of
  one layer moves by more than the tolerance from one layout to the next,
  because the lengths on the four layers rise and fall together from net to
  net. Over three layouts the fitted Metal5 value ran from 0.137 to
  0.155 fF/um and the Metal2 value from 0.141 to 0.155 fF/um, so no fixed
  value holds all of them within 5%.
* The single-layer figures differ from the fit by up to 15%, since those nets
  also carry their vias and pin shapes.
* Against sign-off's typical SPEF the capacitance differences are +10.2%,
  +4.6%, -2.5% and +9.3% on Metal2 to Metal5, and the resistance figures lie
  within 0.7%.

Stage timing
------------

We take the 500 worst endpoints of the routed block in the functional mode,
by setup slack at the slow corner and by hold slack at the fast corner. Each
is timed again on the database after the clock tree, with propagated clocks
and wires estimated from placement, as the clock-tree stage timed it. The
estimate counts as the slack less the stage's margin, and an endpoint fails
when this is more than 0.25 ns above the routed slack.

.. list-table:: After the clock tree, against the router's extraction
   :header-rows: 1

   * - check
     - set-up
     - margin
     - mean
     - most optimistic
     - endpoints over 0.25 ns
   * - setup, slow corner
     - previous
     - 0.25 ns
     - -0.268 ns
     - +0.404 ns
     - 8 of 500 (miss)
   * - setup, slow corner
     - rules, first layout
     - 0.25 ns
     - -0.212 ns
     - +0.471 ns
     - 1 of 500 (miss)
   * - setup, slow corner
     - rules, final layout
     - 0.50 ns
     - -0.431 ns
     - +0.238 ns
     - none
   * - hold, fast corner
     - previous
     - 0.10 ns
     - -0.092 ns
     - +0.173 ns
     - none
   * - hold, fast corner
     - rules, final layout
     - 0.10 ns
     - -0.099 ns
     - +0.022 ns
     - none

* With the previous set-up the worst misses sat behind ports (``scan_in[1]``
  and ``sym1_ready``), where the hold repair on the global routes added up to
  0.65 ns of delay cells. The estimate after the clock tree put the lane 1
  registers 0.17 ns behind the mean clock arrival, and the global routes put
  them 0.27 ns behind it, because the clock trunks run on Metal5, whose
  capacitance was underrated. With the rules' values the worst hold slack on
  the global routes, before their repair, is +0.020 ns at the fast corner
  (-0.121 ns before), so that repair adds little delay behind the ports.
* The remaining optimism grows with path length. The worst endpoint of the
  first layout with the new values (``g_lane1.u_lane1.u_nco.sine[7]``) ends a
  path of 22 cells of drive 1, each about 9% slower routed than estimated,
  since the routed wires run longer than their Steiner trees. The setup
  margin after the clock tree is therefore 0.50 ns, and placement's 0.55 ns.
* The worst endpoints of the final layout are the skid registers of lane 0's
  input (``u_lane0.u_input.skid_q[0]``, +0.238 ns). Their nets join the chan0
  port buffers below lane 0's state macro to logic above it. The macro blocks
  Metal1 to Metal4 and Metal5 runs parallel to the rows, so these wires go
  round the macro's east end (about 1.7 mm for pins 200 um apart). 65 nets of
  the layout are detoured this way, by 55 mm in all, at lane 0's state macro
  and at the upper south row beside the AXI gap. The estimate cannot see the
  detours. The repairs on global routes and on the routed block do, and they
  buffer the nets where their slew or load needs it.
* Against sign-off's slow SPEF, with its 12% more capacitance, 12 setup
  endpoints are over the bound (39 before), the worst again at
  ``u_lane0.u_input.skid_q[0]`` (+0.380 ns, against +1.024 ns before). Hold
  has none over it.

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
