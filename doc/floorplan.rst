Outhaul-SYNC floorplan and power grid
=====================================

.. image:: layout.png
   :width: 800

The picture shows the placed block as a density map, with the 12 macros in
red. The phase-reference banks line the north edge, the impulse macros form two
rows along the south edge and the lane state macros stand at the west heads of
the lane bands. The hatched areas are kept clear of global placement, as
described under Shadows, and the white boxes on a square grid are the spare
cell clusters. The settings below live in the block's setup file of the flow, and the
floorplan step prints the outline that it derives.

Outline
-------

The core holds the synthesized cells and the macros at 63% utilization in a
3:2 rectangle. Every flop is counted at the area of its scan twin, since the
flops are swapped right after the floorplan, so the 63% holds for the scan
netlist. The width is rounded to the 0.48 um site and the height to the
3.78 um row. A margin of 16 sites and 2 rows lies between core and die, which
keeps the core's corner on the tracks of Metal1 to Metal5.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, flops as scan flops
     - 2,048,459 um2
   * - macros
     - 1,547,092 um2
   * - core
     - 2926.08 x 1950.48 um
   * - die
     - 2941.44 x 1965.60 um
   * - utilization at the floorplan, before the spare cells
     - 63.00%
   * - utilization at the floorplan, with the spare cells
     - 63.38%

These figures are those of the release 1.8 netlist (128,681 cells and 15,404
registers, as sign-off's run ``record_1_8`` counts them) on the frozen
outline, as the floorplan stage of the release 1.8 layout printed them. The
outline was recomputed from every new netlist until the RTL freeze, when the
core's width and height were written into the setup file, and every later
netlist keeps that core.

Macros
------

Every macro has a halo of 25 um, in which no row is left. Macros that stand
side by side in a strip are 50 um apart, so their halos meet and the space
between them holds no cells. Row pieces under 14 um are removed. The strips
are placed from the core's edges:

* North strip, flush with the north edge, in R0 with the pins facing south.
  Bank A (even and odd) lies west of a 400 um gap in the middle of the edge and
  bank B east of it. The FFT pins use the gap.
* Lower south row, flush with the south edge, in MX with the pins facing north.
  One 512x64 is flush with the west edge and two are flush with the east edge.
  The gap between them (524.1 um here, at least 350 um) takes the AXI, clock,
  reset and test pins.
* Upper south row, in R0 with the pins facing south onto the channel that the
  impulse logic and ``axi_control`` share. Its two 512x64 stand above the
  macros on either side of the AXI gap, so its gap lies above that gap, and
  the 256x32 is flush with the east edge.
* Lane bands between the south rows and the north strip, lane 1 below lane 0.
  Each 256x64 stands at the west head of its band. Lane 0's macro is in R0 at
  the top of its band and lane 1's in MX at the bottom, so both face the
  boundary between the bands, where the context logic lies. Lane 1's macro is
  flush with the west edge. Lane 0's stands 60 um off it, because the chan0
  pins lie below it and part of its input logic is often placed above it, and
  this column is the only short way between the two.

The height between the strips is shared out as 18% for the south channel
(223.0 um), 30% for each lane band (370.4 um) and the rest for the correlator
channel below the north strip (267.4 um). The south channel holds the impulse
logic and ``axi_control`` with room to spare. A wider channel only filled with
lane 1's logic, which was then cut off from the lane 1 band by the upper row.

Shadows
-------

No vertical layer crosses a macro, since the SRAMs block Metal1 to Metal4 and
Metal5 runs parallel to the rows. A net with pins above and below a macro,
within its width, must go round one of its ends. The placer weighs only
half-perimeters and would put logic behind a macro, away from its pins, so
two such areas are kept clear:

* the lane 1 band above the upper row's east 512x64, over the macro's width
  and the band's full height, so that logic with pins in the south channel and
  in the lane 1 band is placed beside a gap of the upper row. This is a hard
  blockage. As a soft one, the repairs after placement dropped their buffers
  in its empty rows, across the macro from their loads;
* the rows above lane 0's state macro, up to bank A's halo and, west of
  bank A, up to the north edge of the core. These are soft blockages, which
  the legalizer and the repairs may still use.

* the south channel under the upper row's west 512x64 and under the loop
  macro, over the channel's full height, but for the four rows next to the
  west macro's pins. These are soft blockages. Lane 1 does not fit its band,
  and the placer had put about a third of it into the channel right under
  these two macros, whose other side is the lane 1 band. Nets between the two
  halves then went round a macro, and 40 of them were detours on the release
  1.1 layout. With the stretches kept clear, lane 1's overflow lies in the
  middle of the channel, below the upper row's gaps, and the pin logic of the
  west macros and of the loop macro lies beside them. The four open rows hold
  the west macro's read registers. Without them, global placement put five of
  its 64 read registers above the macro, in the lane 1 band, and their scan
  and reset nets went round the macro (release 1.7, ``runs/release_1_7.rst``).

Release 1.0 also had a region for lane 1's output FIFO at the east end of the
lane 1 band. It held no cell, because its group was filled before the scan
swap, which rebuilds every flop, and the FIFO's cells are all flops. Filled
after the swap, it pushed the rest of lane 1 out of the band's east end and
raised the routed detours on all three placement seeds, so it was removed
(``runs/spares_detours.rst``).

``make detours`` counts the routed nets that are 2.5 times their pins'
half-perimeter or longer. With ``DETOUR_PLACED=1`` it judges a placed
database by the macros in the way, which reads low against the routed count.
A few short nets that detailed routing takes round a crowded spot are routed
again on their own at the end of the route stage. On release 1.4 no net is a
detour at placement seeds 1, 2 and 3 (``runs/detours_channel.rst``), and on
release 1.8 none of 32,108 nets at seed 1 (run ``checks_1_8``). Seeds 2 and 3
were not run on release 1.7 or 1.8.

Spare cells
-----------

Later fixes are made in metal only, on spare cells that the base layers
already hold. We place them as clusters of one mix on a square grid over the
core, right after the macros, rows, blockages and the scan swap, so that
placement and routing are judged with them in place. A cluster holds:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - inputs
   * - ``sg13g2_sdfrbp_1`` (reset scan flop)
     - 2
     - CLK on ``clk``, SCE on ``scan_en``, RESET_B tied high, D tied low,
       SCD on its scan chain
   * - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_a21oi_1``,
       ``sg13g2_o21ai_1``
     - 1 each
     - tied low
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_buf_2``,
       ``sg13g2_inv_1``
     - 2 each
     - tied low
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4 and 1
     - at most 8 loads each, the Liberty fanout limit

A cluster is 74.9 um of cells, 283 um2, laid into two abutting rows of at most
40 um. Every output is left open. The flops hang on the free-running ``clk``
net before the clock tree is built, so the tree balances them with the other
registers, and scan stitching puts them into the ``clk`` chains like any other
flop. A later change rewires only D, Q and RESET_B of a spare flop, and keeps
full scan and a balanced clock.

The count follows from a share of about 1% of the cell area, 20,516 um2 of the
2,051,555 um2 above, which is 73 clusters. A grid over the whole core
(5.71 mm2) would need a pitch of sqrt(5.71 mm2 / 73), or 280 um, if every
point had room. About a fifth of the points fall on macros, halos or
blockages with no room within half a pitch, so we take 230 um. Of its 104 grid
points, 77 carry a cluster and 27 are left empty, most of them in the channel
stretches that are kept clear under the upper row. The rows free of macros,
halos and blockages cover about 2.95 mm2, so a cluster serves about
0.040 mm2, a square of 200 um.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clusters
     - 77
   * - spare cells
     - 1,463, of them 154 flops and 385 tie cells
   * - area
     - 21,795 um2, 1.05% of the cell area
   * - utilization at the floorplan
     - 63.00% before, 63.38% with them

Every spare is named ``spare_<cluster>_<kind>_<index>``, placed FIXED, and kept
out of the repairs by a don't-touch mark, which the clock tree stage lifts
only while it builds the trees.

Pins
----

Pins are placed by port name on Metal2 and Metal4 (north and south edges) or
Metal3 and Metal5 (east and west edges), at least 3 tracks apart.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - range
   * - ``chan0_*``, ``chan1_*``
     - west
     - the part of each lane band beside its context logic, clear of the macro
   * - ``sym0_*``, ``sym1_*``
     - east
     - the full height of each lane band
   * - ``fft_*``
     - north
     - the gap between the banks, less the halos
   * - ``axi_*``, ``clk``, ``rst_n``, ``test_mode``, ``scan_*``
     - south
     - the AXI gap, less the halos

Power grid
----------

The grid has three layers. Every supply connection of the core is a stack from
a Metal1 rail to a TopMetal1 strap, since Metal5 runs parallel to the rails.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch
   * - Metal1
     - rails on the rows
     - 0.44 um
     - 3.78 um
   * - Metal5
     - horizontal straps, midway between rails
     - 1.8 um
     - 98.28 um (26 rows)
   * - Metal5 over each SRAM
     - straps across the macro's Metal4 supply pins
     - 2.0 um
     - 20 um
   * - TopMetal1
     - vertical straps, the block's supply pins
     - 2.2 um
     - 75.6 um, VDD and VSS 37.8 um apart

The SRAMs' ``VDD!`` and ``VDDARRAY!`` join VDD and ``VSS!`` joins VSS. Their
Metal4 pins run the full height of the macro, but part of ``VDD!`` stops
38.8 um from the pin edge, and a 20 um pitch crosses that part twice.

The chip feeds the block where its TopMetal2 straps cross the block's
TopMetal1 straps. We take a TopMetal2 pitch of 100 um, so every TopMetal1 strap
is fed at least every 100 um, which gives 762 feed points on VDD and 780 on
VSS. The floorplan step writes them as sign-off power sources.

The rails are cut at every macro halo, and a rail piece between a halo and the
nearest strap is fed from one end only. At a TopMetal1 pitch of 100.8 um such a
piece beside the AXI gap reached 1.37% of drop. At 75.6 um the worst drop fell
to 0.61% on that netlist, with the same congestion and slack, so we keep
75.6 um.

Sign-off's static analysis of the release 1.8 layout (run ``record_1_8``,
commit 8db52df), at the typical corner with the workload's activity
(153.0 mW) and the feed points as sources, gives the drops below. The worst
VDD point lies at (1641.6, 1939.6) um, at ``input21358`` near the core's
north edge. That is close to where it lay on release 1.5, at about
(1640, 1947) um, at the east end of a rail piece that the halo of
``u_bank_b_even`` cuts off from its east strap, with 0.227% of drop. On
release 1.7 it lay at (2139.5, 502.5) um, in the upper row's channel. The
worst VSS point lies at (1283.5, 566.7) um, at ``_146441_``. Neither point of
release 1.8 was traced. At 0.245% against the limit of 2.5% the floorplan
keeps both pitches.

.. list-table::
   :header-rows: 1

   * - net
     - worst drop
     - limit
   * - VDD
     - 1.82 mV (0.152%)
     - 2.5%
   * - VSS
     - 2.94 mV (0.245%)
     - 2.5%

Scan
----

Every flop is swapped for its scan twin after the floorplan, before the power
grid, and the enable of each goes to ``scan_en``. After the first global
placement the flops are ordered along a serpentine of 50 um bands and cut into
16 chains. A chain holds the flops of one clock only. The chains are shared
between the clocks so that the longest is as short as possible, and within a
clock they differ by at most one flop. No chain ends on the first stage of a
reset synchronizer. ``scan_en`` gets its own tree of ``sg13g2_buf_2`` with at
most 8 loads a buffer.

.. list-table::
   :header-rows: 1

   * - clock
     - chains
     - flops a chain
   * - ``clk``
     - 15
     - 1029 to 1030, the 154 spare flops among them
   * - ``axi_clk``
     - 1
     - 114

Placement
---------

Placement is timing driven at a target density of 0.70. ``scan_en`` is kept
out of the placer's buffering until its own tree is built, because the
functional constraints hold it constant. Design repair and a setup repair at
the placement margin of 0.55 ns follow, then detailed placement.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - utilization after placement
     - 64.67%
   * - setup WNS, slow corner, ideal clocks
     - -1.67 ns, at ``u_control.u_control_regs.bridge_read_data[4]`` alone
       (the next endpoint +0.50 ns)
   * - setup TNS
     - -1.67 ns
   * - ``scan_en`` tree
     - 2225 buffers in 4 levels
   * - global route
     - 7 gcell edges over the adjusted capacity by 7 tracks at the route
       stage, none over the full capacity (release 1.1: 478 edges by 721
       tracks)
   * - routed nets with a detour
     - 0 (release 1.1: 40)

These are the figures of the release 1.8 layout (seed 1, commit 8db52df),
from its place and route stages and ``make detours`` (run ``checks_1_8``). The
one failing endpoint after placement was not traced. The clock tree stage's
repair met it, and that stage ended with +0.589 ns of setup slack at the slow
corner. The adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above) are those
of the routing step.
The run record "Spare cells, detours and placement seeds" gives the detours
of earlier layouts by cause and seed.

Floorplan check
---------------

A short script holds the floorplan and placed DEF files to the rules above:
utilization at the floorplan within 1% of 63%, halos on every macro with no
cell inside, macros only in R0 or MX and in their strips, every pin on its
interface's edge and lane strip, signal pins and wires on Metal1 to Metal5
with the supply pins on TopMetal1, and 16 chains that run from ``scan_in[i]``
to ``scan_out[i]`` through every scan flop, each on one clock, and a
``scan_en`` tree that reaches every scan enable with at most 8 loads a net. A
small bad floorplan among the test cases must fail all eight checks.
