Bridge handshake at a reset
===========================

The bridge between ``axi_clk`` and ``clk`` cleared its request and
acknowledge on a clock edge, but the clear came straight from the
asynchronously asserted synchronized reset, and the other domain read both
strobes through wide logic. A review of the control, clock and reset sections
and of the bridge RTL (design review rows R3-3, R3-4, R3-16, R3-22 and R3-23)
worked each reset through each cycle of a read and a write. It found that in
the cycle in which a reset is asserted a strobe can resolve late, and that the
receiving logic could then load part of a payload: an AXI reset at the edge
that raises the request could land a write with a mixed address, and a core
reset at the edge that raises the acknowledge could return OKAY with partly
loaded read data or leave the AXI slave waiting.

Fix
---

* Each side reads the other's strobe through one flop of its own
  (``request_seen`` in the register file, ``ack_seen`` in the AXI slave), and
  no other logic sees the strobe. A late value settles there for a full
  ``clk`` period before it is used.
* The AXI side stages an access one ``axi_clk`` cycle before it raises the
  request, so the direction and address are settled while the request or the
  core's copy of it is high. The core loads the response and read data on the
  edge that enters its acknowledge state and raises the acknowledge one cycle
  later.
* The strobes are cleared synchronously by a handshake reset, the domain's
  synchronized reset passed through one more flop without an asynchronous
  clear, so the clear is a timed path too.
* A register access now takes 14 ``clk`` cycles from its acceptance to the
  response, against 8 before.

Timing of the crossing paths
----------------------------

``scripts/report_bridge_paths.tcl`` times each pair on the routed layout of
the integration run ``int1`` (RTL of commit de4fb28) with sign-off's slow and
fast SPEF of that layout (sign-off run ``int1``, ``--only slack,electrical``,
which passed with setup +0.919 ns and hold +0.104 ns). Every pair has a path
in both checks::

    slow max     6.832 ns  u_axi_slave.bridge_request -> u_control_regs.request_seen
    fast min     0.404 ns  u_axi_slave.bridge_request -> u_control_regs.request_seen
    slow max     6.123 ns  u_control_regs.bridge_ack -> u_axi_slave.ack_seen
    fast min     0.781 ns  u_control_regs.bridge_ack -> u_axi_slave.ack_seen
    slow max    16.769 ns  u_axi_slave.handshake_rst_n -> u_axi_slave.bridge_request
    slow max     6.343 ns  u_control_regs.handshake_rst_n -> u_control_regs.bridge_ack
    slow max     6.441 ns  u_control_regs.core_irq -> u_axi_slave.axi_irq
    slow max     6.061 ns  u_control_regs.core_live -> u_axi_slave.channels_open
    slow max     6.808 ns  u_axi_slave.bridge_write -> u_control_regs.core_write
    slow max     4.371 ns  u_control_regs.bridge_read_data[5] -> u_axi_slave.axi_rdata[5]

(The instance prefix ``u_control.`` and the cell suffixes are cut.) The script
fails when a pair has no cell or no timed path.

Tests
-----

.. list-table::
   :header-rows: 1

   * - run
     - frozen RTL (174d838)
     - RTL de4fb28
   * - ``bridge_resets``: ``rst_n``, ``axi_aresetn`` and both, each held
       exactly 8 ``clk`` cycles, asserted at every offset from the accepting
       edge to 12 cycles past the response of a read and of a write (126
       cases), with a different access in the first cycle after the reset
     - pass
     - pass
   * - ``core_reset`` and ``axi_reset``
     - pass
     - pass
   * - the three runs above from three random two-state starts of the
       design in the simulator
     - pass
     - pass
   * - ``owner_writes`` (FREQ answer limit)
     - fail
     - pass

The bench cannot show a late resolving strobe, since simulation has no
metastability. Those cases rest on the review and on the single receiving
flops, which the timing report above shows as timed single-cycle paths.
Sign-off's gate runs start every run from three random states and from all
ones. Not run for this record: the sign-off crossing check on the new RTL,
which the whole sign-off run covers.
