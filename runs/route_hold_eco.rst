Routing and the hold repair on extracted wires
==============================================

The routing stage ran on the tree of the run above. Global routing with the
layer adjustments of the set-up (Metal2 0.65, Metal3 0.5, 0.15 above) ended
with no edge over its full capacity. 105 gcell edges went over the adjusted
capacity, by 148 tracks in all, and the fullest spot (936 to 965 um in x, 590
to 619 um in y, in the gap of the upper south row) reached 97% of what detailed
routing can fill.

Repair on the global routes met setup and hold at both corners with margin.
Antenna repair on the global routes added 38 diodes and the router's own cure
43 more, and detailed routing on 8 threads closed from 4,653 violations to none
in seven passes. On extracted parasitics, though, a
few input-port registers of the impulse unit missed hold at the fast corner::

    route: fast corner, setup WNS 1.904 ns TNS 0.000 ns, hold WNS -0.028 ns TNS -0.089 ns
    u_impulse.u_input.pin_data[11]$_DFF_P_/D (sg13g2_sdfrbpq_1)    0.90    0.87   -0.03 (VIOLATED)

These paths had been padded to the 0.10 ns margin on the global routes and
lost 0.13 ns in detailed routing. The finishing stage therefore starts with a
repair on the routed database when extraction shows any miss. It takes the
fillers out, repairs setup and then hold at the routing margins (0.05 ns setup,
0.10 ns hold), legalizes, removes the wires of every net on a new, resized or
moved cell and routes incrementally, then fills again. The repair added 801
hold buffers, since every end under the 0.10 ns margin counts, and detailed
routing closed from 275 violations to none.

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - after the repair
   * - setup WNS, slow / fast
     - +0.594 / +1.904 ns
     - +0.593 / +1.906 ns
   * - hold WNS, slow / fast
     - +0.121 / -0.028 ns
     - +0.336 / +0.122 ns
   * - hold TNS, fast
     - -0.089 ns
     - 0.000 ns
   * - router violations
     - 0
     - 0
   * - antenna violations
     - 0
     - 0
   * - cell area without fill
     - 2,194,551 um2
     - 2,201,087 um2
   * - register spread, slow
     - not reported
     - -0.080 to +0.099 ns

Both slacks come from the flow's own extraction with the platform's rules,
which sign-off repeats with its own corners of RC. The repair at a 0.10 ns
margin is larger than the misses need, and a smaller margin would have added
fewer buffers at the risk of a miss at sign-off. The GDS was merged from the
routed DEF with the kit's cell and SRAM layouts, and no DRC or LVS deck has
been run on it yet.
