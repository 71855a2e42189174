Outhaul-SYNC correlation record
===============================

The flow times the block on estimated wires until the clock tree is built and
on extracted wires once it is routed. The estimates take each layer's
resistance and capacitance per micron from the technology set-up, scaled per
corner as the extraction is, and each stage repairs to a margin that should
cover what the estimate misses. This record compares both with extraction on
the routed block. The figures in the tables marked "release layout" come from
the layout of commit 88f6711 (run ``detour_corner_rc``, the release layout)
and sign-off's SPEF of it from the run ``record2``. The release run rebuilt
the same layout.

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

* Each corner's estimate takes these capacitances times the corner's
  extraction scale (1.12 at the slow corner, 0.88 at the fast one), as the
  routed stages and sign-off do.

The crowding u of each layer is the one figure taken from the routed block. It
is the share that gives the layer's measured capacitance against sign-off's
extraction, at the upper end of its 95% interval. We measured two routed
layouts and took the larger figure of the two, rounded up, since the set-up
must never be more optimistic than extraction. Metal5 is the exception. It
measured 0.28 on the final layout and 0.36 on the earlier one, and 0.36 would
put the final layout 11% over its extraction, so Metal5 takes 0.30. Metal1
carries no signal wire and keeps 0.5.

.. list-table:: Capacitance from the rules
   :header-rows: 1

   * - layer
     - C_near, per side
     - C_far, per side
     - crowding u
     - set-up value
   * - Metal2
     - 0.1351 fF/um
     - 0.0588 fF/um
     - 0.20
     - 0.1481 fF/um
   * - Metal3
     - 0.1350 fF/um
     - 0.0487 fF/um
     - 0.41
     - 0.1681 fF/um
   * - Metal4
     - 0.1354 fF/um
     - 0.0471 fF/um
     - 0.33
     - 0.1525 fF/um
   * - Metal5
     - 0.1347 fF/um
     - 0.0466 fF/um
     - 0.30
     - 0.1460 fF/um

The signal wire estimate is then 0.1537 fF/um and the clock wire estimate
0.1493 fF/um.

Sign-off is the reference, because the block is signed off on its extraction.
The router's extraction reads the same rules but gives Metal2 about 6% more
capacitance, for two reasons.

* The router counts the standard cells' Metal1 shapes as conductors below a
  wire, and sign-off sees only routed and supply wires. A lone 100 um Metal2
  wire over a block of cells measured 11.18 fF in the router and 8.97 fF in
  sign-off (+25%), and the same wire over bare supply rails 9.09 fF and
  8.97 fF. Metal3 over cells was 3.3% higher and Metal4 1.7%. Short nets,
  which run mostly on Metal2 just above the cells, differ most. Nets under
  10 um carry 16% more capacitance in the router's SPEF, and nets of 300 um
  or more 0.3% more.
* The two interpolate the rules' spacing table differently. Two Metal2 wires
  0.28 um apart measured 15.03 fF each in the router and 15.79 fF in sign-off
  (-4.9%), while lone wires and wires at minimum spacing agree within 0.2%.

Both SPEFs list each coupling under both of its nets and give every net a
total equal to its ground and coupling capacitance. Sign-off turns couplings
under 0.1 fF into ground capacitance, which leaves the totals unchanged. Both
typical files have a capacitance unit of 1 pF.

We take every routed signal net of 100 um or more that has no non-default
rule (13,881 nets on the final layout). For each net the database gives the
routed length on each layer and the vias in each cut layer, and the SPEF its
total capacitance and the sum of its resistors.

A fit against the lengths alone does not give a layer's capacitance, because
the capacitance per micron depends on how closely the layer is packed, and
that changes from layout to layout. The earlier layout has neighbours on the
adjacent track along 28% of its Metal5 wire, against 18% on the final layout,
and its Metal5 capacitance is 10% higher. A fit by length also lays the vias
and pin shapes of a net on the layers that it uses most.

The check therefore predicts each net's capacitance from its geometry. Each
side of each wire takes the rules' value at the spacing of its nearest
neighbour, signal or supply, and the nets' capacitance is then fitted
against these predictions, one factor per layer. Each net is weighted by the
inverse of its length. The factor holds what the table leaves out (wires
above and below, vias and pins), and it stays the same from one layout to the
next. A layer's measured value is its factor times the rules' mean value at
the routed spacing. Resistance is fitted against the lengths and the vias of
each cut layer with the same weights. The flow's value of a layer should lie
within 5% of the measured one, and the check also fails when the 95% interval
of a figure is wider than 2%.

.. list-table:: Layer factors on the two layouts
   :header-rows: 1

   * - layer
     - sign-off, final
     - sign-off, earlier
     - router, final
     - router, earlier
   * - Metal2
     - 0.935
     - 0.933
     - 0.996
     - 0.997
   * - Metal3
     - 1.013
     - 1.007
     - 1.027
     - 1.022
   * - Metal4
     - 1.032
     - 1.036
     - 1.017
     - 1.022
   * - Metal5
     - 0.963
     - 0.971
     - 0.971
     - 0.977

.. list-table:: Against sign-off's typical SPEF, release layout (run ``record2``)
   :header-rows: 1

   * - layer
     - capacitance, flow / measured
     - 95% interval
     - difference
     - resistance, flow / measured
     - difference
   * - Metal2
     - 0.1481 / 0.1462 fF/um
     - ±0.0008
     - +1.3%
     - 0.440 / 0.437 ohm/um
     - +0.7%
   * - Metal3
     - 0.1681 / 0.1700 fF/um
     - ±0.0003
     - -1.1%
     - 0.440 / 0.443 ohm/um
     - -0.6%
   * - Metal4
     - 0.1525 / 0.1552 fF/um
     - ±0.0002
     - -1.7%
     - 0.440 / 0.440 ohm/um
     - +0.0%
   * - Metal5
     - 0.1460 / 0.1525 fF/um
     - ±0.0002
     - -4.3%
     - 0.440 / 0.440 ohm/um
     - +0.0%
   * - Via1 to Via4
     -
     -
     -
     - 20.0 / 20.03 to 20.12 ohm
     - -0.2% to -0.6%

On the release layout every figure lies within 5% of sign-off's extraction,
measured on its 14,077 signal nets of 100 um or more. Over that sample the
flow gives 638.3 pF against 651.7 pF extracted (-2.1%). Metal5 is the closest
to the bound. Its crowding on the release layout
is 0.337, against the set-up's 0.30, so the set-up's Metal5 value is 4.3%
under the extraction there. The earlier layouts below measured 0.28 and 0.36.

.. list-table:: Against sign-off's typical SPEF, the earlier sign-off layout (``final1``)
   :header-rows: 1

   * - layer
     - capacitance, flow / measured
     - 95% interval
     - difference
     - resistance, flow / measured
     - difference
   * - Metal2
     - 0.1481 / 0.1462 fF/um
     - ±0.0006
     - +1.3%
     - 0.440 / 0.438 ohm/um
     - +0.4%
   * - Metal3
     - 0.1681 / 0.1635 fF/um
     - ±0.0003
     - +2.8%
     - 0.440 / 0.443 ohm/um
     - -0.6%
   * - Metal4
     - 0.1525 / 0.1483 fF/um
     - ±0.0002
     - +2.8%
     - 0.440 / 0.440 ohm/um
     - +0.1%
   * - Metal5
     - 0.1460 / 0.1416 fF/um
     - ±0.0002
     - +3.1%
     - 0.440 / 0.440 ohm/um
     - -0.1%
   * - Via1 to Via4
     -
     -
     -
     - 20.0 / 20.04 to 20.11 ohm
     - -0.2% to -0.6%

.. list-table:: Against the router's extraction, the earlier sign-off layout (``final1``)
   :header-rows: 1

   * - layer
     - capacitance, flow / measured
     - 95% interval
     - difference
     - resistance, flow / measured
     - difference
   * - Metal2
     - 0.1481 / 0.1558 fF/um
     - ±0.0006
     - -4.9%
     - 0.440 / 0.438 ohm/um
     - +0.4%
   * - Metal3
     - 0.1681 / 0.1659 fF/um
     - ±0.0002
     - +1.4%
     - 0.440 / 0.439 ohm/um
     - +0.2%
   * - Metal4
     - 0.1525 / 0.1461 fF/um
     - ±0.0002
     - +4.4%
     - 0.440 / 0.440 ohm/um
     - +0.1%
   * - Metal5
     - 0.1460 / 0.1428 fF/um
     - ±0.0001
     - +2.3%
     - 0.440 / 0.440 ohm/um
     - +0.1%
   * - Via1 to Via4
     -
     -
     -
     - 20.0 / 19.94 to 19.98 ohm
     - +0.1% to +0.3%

Over the sample of the final layout the flow's values give 602.6 pF where
sign-off finds 584.9 pF (+3.0%) and the router 589.9 pF (+2.1%).

* Every figure of the final layout lies within 5% of both extractions, and
  every capacitance at or above sign-off's.
* Metal2 sits 4.9% under the router's extraction, which sees the cells below
  it. A layout with more Metal2 over cells can fail ``make correlation`` on
  Metal2 while ``make correlation-signoff`` passes.
* On the earlier layout the set-up lies within 1.7% of sign-off on Metal2 to
  Metal4, but 6.1% under it on Metal5 (0.1460 against 0.1555 fF/um), where
  that layout is more crowded. Estimates of long Metal5 wires on such a
  layout are optimistic by that much.
* Before this change the set-up had 0.47 on Metal3 and 0.27 on Metal4, fitted
  by length against the router's extraction. Against sign-off that put
  Metal3 9.2% over and Metal4 4.3% under the measured value.

Stage timing
------------

We take the 500 worst endpoints of the routed block in the functional mode,
by setup slack at the slow corner and by hold slack at the fast corner. Each
is timed again on the database after the clock tree, with propagated clocks
and wires estimated from placement, as the clock-tree stage timed it. The
estimate counts as the slack less the stage's margin, and an endpoint fails
when this is more than 0.25 ns above the routed slack. Sign-off's SPEF is the
reference, because the block is signed off on it.

.. list-table:: Release layout against sign-off's SPEF (run ``record2``)
   :header-rows: 1

   * - stage, margin
     - check
     - mean
     - most optimistic
     - endpoints over 0.25 ns
   * - after the clock tree, 0.50 ns
     - setup, slow corner
     - -0.477 ns
     - +0.237 ns (``u_control.u_control_regs.core_data[25]``)
     - none (passes)
   * - after the clock tree, 0.10 ns
     - hold, fast corner
     - -0.096 ns
     - -0.014 ns
     - none (passes)
   * - after placement, 0.55 ns, ideal clocks
     - setup, slow corner
     - -0.562 ns
     - +2.028 ns (``u_control.u_control_regs.core_data[17]``)
     - 47 (not judged)
   * - after placement, no margin, ideal clocks
     - hold, fast corner
     - +0.042 ns
     - +0.144 ns
     - none (not judged)

The specification bounds the estimate after the clock tree, and
``make correlation-signoff`` judges that stage alone. Before the tree the
clocks are ideal, so an endpoint whose capture clock the tree later sets early
is far more optimistic there than any margin of the placement stage covers.
The placement figures are given for the record.

.. list-table:: After the clock tree, setup at the slow corner, against sign-off's SPEF, by layout
   :header-rows: 1

   * - layout
     - routed detours
     - most optimistic
     - endpoints over 0.25 ns
   * - frozen floorplan, frozen RTL
     - 65
     - +0.380 ns
     - 12 of 500
   * - frozen floorplan, RTL de4fb28 (``int1``)
     - 68
     - +0.559 ns
     - 4 of 500
   * - shadowed floorplan, RTL de4fb28 (``final1``, the earlier sign-off
       layout)
     - 40
     - +0.742 ns
     - 3 of 500
   * - with the FIFO region and the hard shadow (``detour_fifo_hard_shadow``)
     - 2
     - +0.561 ns
     - 2 of 500
   * - also with the tap rule (``detour_taps``)
     - 5
     - +0.502 ns
     - 6 of 500
   * - also with the estimate scaled per corner (``detour_corner_rc``, the
       release layout)
     - 12
     - +0.237 ns
     - none

* The estimate cannot see a net that must go round a macro. No vertical layer
  crosses an SRAM, so a net with pins above and below one, within its width,
  goes round its nearer end. ``make detours`` counts the routed nets that are
  2.5 times their pins' half-perimeter or longer. The frozen floorplan had 65,
  and its worst endpoint against sign-off, ``u_lane0.u_input.skid_q[0]``, lay
  behind such a net. The floorplan now keeps placement out of the rows behind
  lane 0's macro and out of the lane 1 band above the upper row's east 512x64,
  holds lane 1's output FIFO to the east end of its band, and takes each
  macro's clock trunk from a tap on its own side. 12 detours remain on the
  release layout (record "Detours round the macros").
* Once the detours of lane 1's FIFO were gone, the misses lay on paths inside
  the lane 1 band with no detoured net, where every net extracted 15 to 50%
  over its estimate. Part of that came from the estimate itself: before
  routing it took the nominal capacitance at every corner, and sign-off's slow
  SPEF carries 1.12 times the nominal. Each corner's estimate now takes its
  extraction's scale. Timed again with the scale, the earlier sign-off
  layout's worst endpoint moved from +0.742 to +0.380 ns.
* Over four routed layouts of the shadowed floorplan on the frozen netlist the
  setup estimate less the routed slack on sign-off's SPEF had a mean of
  +0.05 to +0.17 ns, a 99th percentile of +0.40 to +0.70 ns and a largest
  value of +0.81 to +1.69 ns. A margin of 0.50 ns kept the 99th percentile
  inside the bound on all four. The largest values come from single nets, and
  a margin large enough for them (up to 1.44 ns) would only add repair at the
  clock-tree stage. Those layouts were timed with the nominal estimate.
* For hold the estimate less the routed slack had a mean of +0.006 to
  +0.009 ns, a 99th percentile of +0.054 to +0.070 ns and a largest value of
  +0.245 ns on the same layouts, so the hold margin of 0.10 ns stays.
* The stage margins were not set again, since 12 detours remain. They stay at
  0.55 ns at placement and 0.50 ns after the tree, as the four layouts above
  derived them. With the scaled estimate, the release layout passes with
  13 ps to spare, so the bound is met but not by much.

Release 1.1 and placement seeds
-------------------------------

Release 1.1 adds the spare cells, trunks that may run y first, a finish stage
that repairs only what misses and port buffers that no repair after the clock
tree may change. The post-CTS estimate and the layers were judged on that flow
at placement seeds 1, 2 and 3, each against sign-off's SPEF of its own layout
(runs ``record_1_1`` for seed 1 and ``seeds_e9d1b05`` for seeds 2 and 3). Seed 1
is the release layout.

.. list-table:: Seed 1, layers against sign-off's typical SPEF
   :header-rows: 1

   * - layer
     - flow C, fF/um
     - measured C
     - difference
     - flow R, ohm/um
     - measured R
     - difference
   * - Metal2
     - 0.1481
     - 0.1505
     - -1.6%
     - 0.440
     - 0.4384
     - +0.4%
   * - Metal3
     - 0.1681
     - 0.1689
     - -0.5%
     - 0.440
     - 0.4437
     - -0.8%
   * - Metal4
     - 0.1525
     - 0.1516
     - +0.6%
     - 0.440
     - 0.4346
     - +1.2%
   * - Metal5
     - 0.1460
     - 0.1509
     - -3.2%
     - 0.440
     - 0.4398
     - 0.0%

.. list-table:: After the clock tree against sign-off's SPEF, by seed
   :header-rows: 1

   * - seed
     - routed detours
     - setup, most optimistic
     - setup endpoints over 0.25 ns
     - hold, most optimistic
     - layers
   * - 1 (release)
     - 40
     - +0.154 ns (``u_control.u_control_regs.core_data[27]``)
     - none
     - -0.017 ns
     - every figure within 5% (Metal5 C -3.2%)
   * - 2
     - 19
     - +0.286 ns (``u_lane0.u_nco.cosine[8]``)
     - 5 of 500
     - +0.005 ns
     - every figure within 5%
   * - 3
     - 10
     - +1.355 ns (``g_lane1.u_lane1.u_interp.coefficients[81]``)
     - 2 of 500
     - -0.023 ns
     - Metal5 C -5.1% (miss)

* Seed 1 passes, and seeds 2 and 3 miss. Their worst endpoints lie on paths
  whose cells the tree stage and sign-off see in the same places, at the
  mouth of the upper row's gap (seed 3) and in lane 0's NCO (seed 2). The
  routed nets there run round congestion, and on seed 3 the gates of the
  path took up to three times their estimated delay on sign-off's wires. The
  estimate after the tree times wires from placement and cannot see that. Timing the repairs
  after the tree on global routes would let it see them, and was not tried in
  this release.
* Metal5 measured 0.1509, 0.1548 and 0.1539 fF/um on the three seeds
  (crowding 0.33, 0.35 and 0.34), against 0.1460 in the set-up (crowding
  0.30). One figure cannot hold all three within 5% and the release 1.0
  layout too (crowding 0.28). The set-up keeps 0.30, which the release layout
  meets.
* Earlier builds of this round missed for causes that were fixed in the
  flow: an SRAM clocked behind its registers on seed 3, and port buffers that
  a hold repair after the tree shrank to add delay, on seeds 1 and 2. The run
  record "Spare cells, detours and placement seeds" has them.
* The stage margins were not set again, since seeds 2 and 3 miss and detours
  remain.

Release 1.4 and placement seeds
-------------------------------

Release 1.4 keeps lane 1's overflow out of the south channel under the upper
row and routes detoured nets again after detailed routing
(``runs/detours_channel.rst``). Its layouts have no detour at any of the
three seeds, and every layer lies within 5% of sign-off's extraction on each
(Metal5 C -2.8%, -2.0% and -2.5%). The estimate after the tree still misses
on each seed, each time on one to four endpoints with about 1.4 ns of routed
slack (runs ``seed1_c4c2ff0``, ``seeds2_c4c2ff0`` and ``seeds3_c4c2ff0``,
sign-off's SPEF of each layout by ``--only parasitics,slack``).

.. list-table:: After the clock tree against sign-off's SPEF, release 1.4 flow
   :header-rows: 1

   * - seed
     - routed detours
     - sign-off setup / hold
     - setup, most optimistic
     - over 0.25 ns
     - hold, most optimistic
     - the same tree database on global routes
   * - 1 (release)
     - 0
     - +0.513 / +0.101 ns
     - +0.686 ns (``u_phase_ref.z_current[11]``)
     - 1 of 500
     - +0.042 ns
     - +0.182 ns, none over
   * - 2
     - 0
     - +0.703 / +0.104 ns
     - +0.267 ns (``g_lane1.u_lane1.u_fifo.entries[9][39]``)
     - 4 of 500
     - -0.053 ns
     - +0.169 ns, none over
   * - 3
     - 0
     - +0.549 / +0.097 ns
     - +0.389 ns (``u_lane0.u_nco.cosine[2]``)
     - 1 of 500
     - -0.066 ns
     - +0.225 ns, none over

* The worst endpoint of seed 1 ends a path of weak cells on long wires in the
  row under the north strip. A ``sg13g2_buf_1`` drives 825 um and a
  ``sg13g2_nand2_1`` 527 um there, both routed nearly straight but on Metal5
  between close neighbours, at 0.25 fF/um against the estimate's 0.17 at the
  slow corner. With slews of 0.9 to 1.3 ns the three gates took 1.06 ns more
  than estimated, and the endpoint has 1.405 ns of routed slack.
* On seed 3 the worst routed path runs through a long string of repair
  buffers from lane 0's NCO phase index. Each stage extracts a little above
  its estimate, and the string adds 0.89 ns.
* The last column times the database after the tree on global routes, with
  the route stage's layer adjustments, in place of placement wires, against
  the same margin of 0.50 ns (``estimate_parasitics -global_routing``). Every
  seed then passes, and the mean optimism falls to -0.68 to -0.96 ns. This is
  the estimate that a repair after the tree on global-route parasitics would
  work to.

We then built two trials of such a flow at all three seeds, from release
1.4's placements, with the tree stage routing globally and repairing on those
parasitics at its margin of 0.50 ns, and each judged on sign-off's SPEF of its
own layout.

.. list-table:: Trials with the repairs after the tree on global routes
   :header-rows: 1

   * - trial, seed
     - sign-off setup / hold
     - detours
     - tree stage on global routes, most optimistic
     - over 0.25 ns
   * - repairs on global routes, 1
     - +0.490 / +0.060 ns
     - 0
     - +0.089 ns (``u_phase_ref.z_current[9]``)
     - none
   * - repairs on global routes, 2
     - +0.679 / +0.100 ns
     - 0
     - +0.414 ns (``scan_out[11]``)
     - 3 of 500
   * - repairs on global routes, 3
     - +0.480 / +0.096 ns
     - 0
     - -0.217 ns (``scan_out[2]``)
     - none
   * - also the output buffer strings kept, 1
     - +0.486 / +0.056 ns
     - 0
     - -0.315 ns (``u_phase_ref.b_odd_data[3]``)
     - none
   * - also the output buffer strings kept, 2
     - +0.704 / +0.102 ns
     - 0
     - +0.066 ns (``fft_strip_ens[2]``)
     - none
   * - also the output buffer strings kept, 3
     - +0.479 / +0.091 ns
     - 0
     - -0.294 ns (``u_phase_ref.b_odd_data[3]``)
     - none

* In the first trial seed 2 missed at ``scan_out[11]``. The buffer that ends
  the chain, ``scan_out_buffer_11``, drives 0.22 pF to the south edge. It was
  a ``sg13g2_buf_4`` after the tree, and the shift-mode hold repair of the
  route stage shrank it to ``sg13g2_buf_1`` to add delay, which took 1.08 ns
  of functional setup that the tree stage had counted on. The port buffers
  were already kept out of the repairs after the tree for the same reason.
  The second trial also keeps every buffer between an output port and its
  logic, and passes on all three seeds. Hold against the estimate passes in
  both trials.
* The second trial's hold slack at seed 1, +0.056 ns, is the lowest of the
  six layouts, against +0.101 ns on release 1.4. The detour count stays at
  none.
* These trials ran as uncommitted changes on release 1.4's flow (runs
  ``gr_seed1`` to ``gr_seed3`` and ``gr_keep_seed1`` to ``gr_keep_seed3``).
  The same change, with the tree stage's global routing in a procedure that
  the correlation check also calls, is commit 8202d16 on a branch of its own.
  Built at seed 1 from that commit (run ``candidate_8202d16_seed1``), it gave
  the same sign-off slacks as the trial (+0.486 and +0.056 ns), and ``make
  correlation-signoff``, which now times the tree stage on global routes,
  passed with -0.315 ns at worst. Seeds 2 and 3 were not built from the
  commit. It changes the cells and wires after the tree, so it needs an
  all-layer release of its own, on which revision 2 must be mapped again. Until then the misses stand in
  ``signoff/pending`` (``correlation-signoff`` for the release layout,
  ``correlation-seeds`` for seeds 2 and 3).
* Release 1.1's layout passed with 13 ps to spare. Its worst endpoints were
  others, and we did not look for the cause of the change.

Release 1.5 and placement seeds
-------------------------------

Release 1.5 takes the second trial's flow into the flow library. The tree
stage routes globally and repairs on those parasitics
(``route_global_estimate``), and every buffer between an output port and its
logic stays out of the repairs after the tree. ``make correlation-signoff``
times the tree stage on the same global routes. We built the release commit at
all three seeds, with floorplan and outline unchanged, and judged each on
sign-off's SPEF of its own layout (runs ``release_1_5_seed1`` to
``release_1_5_seed3``).

.. list-table:: Release 1.5 at three placement seeds
   :header-rows: 1

   * - seed
     - sign-off setup / hold
     - detours
     - setup, most optimistic
     - hold, most optimistic
     - over 0.25 ns
   * - 1 (release)
     - +0.486 / +0.056 ns
     - 0
     - -0.315 ns (``u_phase_ref.b_odd_data[3]``)
     - +0.000 ns (``u_lane0.u_input.skid_q[12]``)
     - none
   * - 2
     - +0.704 / +0.102 ns
     - 0
     - +0.066 ns (``fft_strip_ens[2]``)
     - -0.005 ns (``u_impulse.upper.u_average4.u_macro/A_DIN[14]``)
     - none
   * - 3
     - +0.479 / +0.091 ns
     - 0
     - -0.294 ns (``u_phase_ref.b_odd_data[3]``)
     - -0.027 ns (``u_impulse.u_input.pin_data[24]``)
     - none

* Every seed keeps all 500 endpoints within 0.25 ns at slow setup and fast
  hold, and the layer check passes at each (every figure within 5%). The
  slacks equal those of the trials at the same seeds, so the committed flow
  does what the trial did.
* The mean optimism of the tree stage is -0.65 ns at seeds 2 and 3, so the
  stage now works to a pessimistic estimate. Against release 1.4 at seed 1
  the layout has 1,550 more placed cells (147,798), 1.1% more cell area,
  1.4% more wire and 0.4% more power (runs ``record_base_1_4`` and
  ``record_base_1_5``), and sign-off's setup slack is 27 ps lower (+0.486 ns).
* Release 1.5's hold slack at seed 1 is +0.056 ns, against +0.101 ns on
  release 1.4, and stays the lowest of the three seeds.

Release 1.7
-----------

Release 1.7 is a new all-layer layout of new RTL on release 1.5's flow, with
four more open rows under the upper row's west macro, a string of buffers at
the ``axi_clk`` root and the finish stage's trim of it. Its clean run
(``release_1_7``, commit 000bbb9) gave, at seed 1 alone:

* layers against sign-off's typical SPEF: every figure within 5%, the largest
  Metal5's capacitance (-3.8%) and Metal4's resistance (+1.6%);
* the tree stage against sign-off's timing, 500 endpoints: most optimistic
  +0.000 ns at slow setup (``g_lane1.u_lane1.u_nco.sine[7]``) and +0.078 ns at
  fast hold (``u_control.u_axi_slave.axi_rdata[14]``), none over 0.25 ns;
* sign-off's setup +0.666 ns and hold +0.028 ns.

The trim moves the ``axi_clk`` registers after the tree stage, which the
estimate cannot see, and the hold figure at ``axi_rdata[14]`` is one of the
paths it moves. Seeds 2 and 3 were not built for release 1.7.

Release 1.8
-----------

Release 1.8 is a new all-layer layout of the lanes' new RTL. Its flow buffers
far data inputs at their pins and gives the AXI inputs 0.10 ns more hold
slack in the repairs, and the finish stage trims the ``axi_clk`` string as on
release 1.7. We judged the layout of commit 8db52df at seed 1 alone, with
``make correlation`` and ``make correlation-signoff`` on sign-off's SPEF of
that layout (run ``checks_1_8``). Sign-off's slacks come from run
``record_1_8``.

.. list-table:: Release 1.8, seed 1
   :header-rows: 1

   * - figure
     - result
   * - layers against sign-off's typical SPEF, 13,745 nets
     - every figure within 5%, the largest Metal3's capacitance (+3.4%) and
       Metal4's resistance (+1.3%), the sample +1.4% (600.2 against
       591.9 pF)
   * - tree stage, setup at the slow corner, 500 endpoints
     - most optimistic -0.130 ns (``g_lane1.u_lane1.u_nco.sine[0]``), none
       over 0.25 ns
   * - tree stage, hold at the fast corner, 500 endpoints
     - most optimistic +0.065 ns (``u_control.u_axi_slave.write_address[0]``,
       its scan input), none over 0.25 ns
   * - sign-off's setup and hold slack
     - +0.794 ns and +0.073 ns

``make correlation`` prints the layers against the router's extraction
without judging them. There the set-up's Metal2 capacitance lies 7.5% under
the measured value and its Metal4 capacitance 5.7% over it. The stages pass
against that extraction as well. Seeds 2 and 3 were not built for release
1.8.

Running the checks
------------------

Both checks read the finishing stage's database and write their reports to
``build/checks/correlation``. The layers are judged against sign-off's
extraction alone. Against the router's extraction ``make correlation`` prints
them and judges only the stages. Each judged part fails on any miss.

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
judged by the same rule. It was seen to fail with the Metal4 capacitance of the
set-up raised by 10%.
