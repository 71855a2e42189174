Placement without and with setup repair
=======================================

The first placement of the full netlist (131,204 cells, 15,366 registers) ran
global placement, design repair and detailed placement only. It missed setup
at the slow corner in lane 1's interpolator, where a filter-tap multiplier's
partial products reach their pipeline register late::

    g_lane1.u_lane1.u_interp.filter_tap[7].u_multiply_i.partial_low[23]$_DFF_P_/D   8.35   8.69   -0.34 (VIOLATED)
    g_lane1.u_lane1.u_interp.filter_tap[7].u_multiply_i.partial_low[24]$_DFF_P_/D   8.35   8.69   -0.34 (VIOLATED)

The path is logic with a few weak drivers on long wires, and design repair
fixes only slew and load limits, so it left them. We added a setup repair at
the placement margin that the technology set-up gives (0.30 ns), ahead of
detailed placement. It sized 7,935 cells, removed 1,594 buffers and added 871,
and rebuilt 797 small cones of logic, which the equivalence check of the
placed netlist must cover.

.. list-table::
   :header-rows: 1

   * - figure
     - without setup repair
     - with setup repair
   * - setup WNS, slow corner, ideal clocks
     - -0.34 ns
     - +0.71 ns
   * - setup TNS
     - -0.93 ns
     - 0.00 ns
   * - utilization after placement
     - 64.05%
     - 63.85%
   * - gcell edges over the adjusted capacity
     - 338 (557 tracks)
     - 353 (574 tracks)

Both runs used the same floorplan and scan chains, and the stage took about
20 s on 8 threads. Hold was not judged, since the clocks are still ideal. The
congestion figures come from 30 rounds of global routing with the routing
step's layer adjustments, and no edge was over its full capacity.
