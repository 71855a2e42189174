First whole sign-off runs
=========================

Two runs of the sign-off command were made on the routed layout. The first
(all groups but the function group) ran on the layout of commit 2d42af5. Its
layout checks passed, DRC and LVS included, but every check that reads the
final netlist stopped at one line::

    ERROR rtl  ... final.v:580104: ERROR: Cannot add cell `\scan_en_tree_0_1002'
    because a signal with the same name was already created

The scan-enable tree gave each buffer the name of the net it drives. The
buffers now take a name of their own. The same run found 1,757 nets without
parasitics, all on that tree, for the same reason.

The crossing check then failed the AXI reset on 46 AXI registers::

    fail reset/axi_aresetn: axi_aresetn to u_control.u_axi_slave.axi_bresp[0]:
    stage 1 of 2 (u_control.u_axi_slave.axi_bresp[0]) must feed one flip-flop ...

Synthesis had folded the test-mode bypass of the AXI reset synchronizer into
the reset logic of those registers, so the raw pin reached their reset pins
through gates. The bypass is now an instantiated kit multiplexer that the
layout keeps as drawn. The check also found the address bits 1 and 0 of both
AXI channels unread, which the interface intends, and they are listed with
that reason.

The second run (all groups) ran on the layout built from commit 0b2fb5d.

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - second run
   * - structure, crossings, equiv, rtl
     - error (netlist unreadable)
     - pass
   * - parasitics
     - fail (1,757 nets)
     - pass
   * - placement, grid, antenna, routing, drc, lvs
     - pass
     - pass
   * - power, ir
     - error (netlist unreadable)
     - pass (151.4 mW, 0.14% drop)
   * - electrical
     - pass
     - fail (8 slew pins, 1 capacitance pin, 2 port buffers)
   * - slack
     - pass
     - fail (shift-mode hold, 3 endpoints, worst -0.167 ns)
   * - mutants
     - not run
     - fail (25 of 30 caught, 85% needed)
   * - record
     - error
     - error (no recorded figures yet)

The second run's remaining misses are these::

    fail slew/func/slow_1p08V_125C: 8 pins over; worst _213631_/A1 2.813 ns (at most 2.507)
    fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst fanout23003/X 305.4 fF (at most 300)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: axi_aresetn, rst_n
    fail hold/shift/fast_1p32V_m40C: -0.16699 ns (at least 0), axi_aresetn to
         u_control.u_control_regs.orphan$_DFF_PN0_/D; 3 of 46941 endpoints miss

The port buffers went missing when the reset bypass cells were set to keep
their drawing, and the shift-mode hold paths run from the bypassed AXI reset
into the core side of the bridge, which the flow repairs only with the
functional constraints. The RTL of that run changed during the run (the lane
FIFO head and the loop-result registers were committed while it ran), so its
bench and mutant figures are not quoted as the design's.
