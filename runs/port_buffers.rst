Buffers on the ports
====================

A partial sign-off run (slack, clocks, electrical, routing and antennas) on the
layout of the previous record passed every group but one::

    fail port_buffers: 146 ports meet logic with no buffer or pad between: axi_araddr[10], axi_araddr[11], axi_araddr[13], axi_araddr[15], axi_araddr[2] and 141 more

Placement buffered only the ports whose loads its repairs had to split, so
most AXI inputs and many outputs drove or took logic directly. The clock tree
stage now starts with a ``sg13g2_buf_4`` on every switching port (241 inputs
and 184 outputs, the clock ports and the ports under case analysis left out)
and legalizes them before the tree is built. The buffers belong in placement
and should move there when that stage is next changed.

The short wires behind the new buffers also ended the hold misses on the
impulse unit's input registers, so the repair on the routed database now finds
nothing to do.

.. list-table::
   :header-rows: 1

   * - figure
     - without port buffers
     - with port buffers
   * - setup WNS, slow / fast, extracted
     - +0.594 / +1.904 ns
     - +0.545 / +1.875 ns
   * - hold WNS, slow / fast, extracted
     - +0.121 / -0.028 ns
     - +0.219 / +0.090 ns
   * - hold buffers after the tree / on global routes / on the routed block
     - 653 / 594 / 801
     - 518 / 393 / none
   * - gcell edges over the adjusted capacity, after repair
     - 101 (136 tracks)
     - 81 (115 tracks)
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - cell area without fill
     - 2,201,087 um2
     - 2,175,241 um2
   * - SRAM clock advance, slow, after the tree
     - 0.54 to 1.00 ns
     - 0.62 to 1.03 ns
   * - SRAM clock advance, slow / fast, extracted
     - 0.64 to 0.97 / 0.27 to 0.46 ns
     - 0.64 to 0.96 / 0.27 to 0.46 ns

A second partial sign-off run on the new layout passed electrical (19 of 19
items), slack (42 of 42) and clocks (16 of 16), with 0.735 ns of setup and
0.109 ns of hold slack by its own extraction. The routing and antenna groups
passed on the layout without port buffers and were not run again, and
placement, grid, power, equivalence, DRC and LVS have not been run.
