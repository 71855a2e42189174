Clock tree with the SRAM clocks ahead of the registers
======================================================

The SRAMs need 0.85 to 1.06 ns of hold on address, data and mask at the slow
corner, and we meet most of it by clocking each macro about 0.8 ns ahead of
the registers that talk to it. Every SRAM sits behind one of the four clock
gates on ``clk``. We take the macro clock pins off their gated nets before the
tree is built, so that the builder balances the 15,250 registers alone
(latency 1.88 to 1.96 ns at the slow corner, 78 ps of skew, fanout 8 at most),
and clock the macros separately afterwards. Five runs of the clock tree stage
decided how.

The first run hung each macro, through a buffer beside its pin, on the net of
its own gated tree whose arrival came nearest the target. The taps that the
timing allowed were far from the macros, and their long wires loaded the upper
levels of the tree, so that whole branches went late::

    clock: slow corner, u_impulse.u_average0.u_macro at 3.795 ns, registers of _000630_ at 1.900 ns, advance -1.895 ns
    cts: clk at the slow corner, 15262 registers, mean arrival 2.895 ns, spread -1.206 to +1.215 ns

No net of a gated tree can serve, because the gates sit far from their macros
(up to 2 mm in the phase-reference and impulse domains) and the gated trees
spend about 1 ns from gate to register. From the second run on, each macro
gets its own copy of its clock gate beside its clock pin, with the same enable
and test enable, fed by a trunk of its own from the ungated tree. The trunk
starts at the net of the ungated tree whose arrival, plus a delay foretold from
the trunk's length, lands nearest the target. The original gates then drive
registers only.

The second run drove each trunk from one ``sg13g2_buf_16`` and left long wires
to the router's buffering of clock nets, which cut them at 1,484 um. The third
run asked that repair for a 400 um limit, and it then buffered the nets of the
register tree as well, which put the mean latency at 3.58 ns and lost 1.4 ns of
setup. We now place the trunk repeaters ourselves, along the L from the tap to
the pin. Repeaters of ``sg13g2_buf_8`` every 400 um were slow (0.45 ns per mm),
and ``sg13g2_buf_16`` every 600 um gave the advances below with sharp edges.

.. list-table::
   :header-rows: 1

   * - run
     - macro clock
     - advance, slow corner
     - register spread, slow
     - setup WNS, slow
     - hold buffers
   * - 1
     - gated tree, buffer at the pin
     - -1.92 to +0.21 ns
     - -1.21 to +1.22 ns (macros counted)
     - -0.005 ns
     - 2,169
   * - 2
     - gate copy, unbuffered trunk
     - +0.71 to +1.26 ns
     - -1.35 to +0.04 ns (macros counted)
     - +0.409 ns
     - 633
   * - 3
     - as 2, repair with a 400 um limit
     - -0.84 to +0.72 ns
     - -0.58 to +0.57 ns
     - -0.785 ns
     - 1,411
   * - 4
     - gate copy, buf_8 every 400 um
     - +0.30 to +0.78 ns
     - -0.04 to +0.05 ns
     - +0.628 ns
     - 660
   * - 5
     - gate copy, buf_16 every 600 um
     - +0.54 to +1.00 ns
     - -0.04 to +0.05 ns
     - +0.628 ns
     - 653

In runs 1 and 2 the report of the register spread still counted the macro
clock pins, which run 3 on leaves out. Run 5 is the clock tree of the flow now. Its hold
repair after the tree (0.10 ns margin at both corners) met hold with 653
buffers, and every trunk adds 68 cells in all. After routing and extraction
the advances read 0.64 to 0.97 ns at the slow corner and 0.27 to 0.46 ns at
the fast one.

The trunk delay is foretold from a straight fit (0.27 ns per mm plus 0.25 ns),
and the impulse macros come out 0.2 to 0.3 ns later than foretold, so four of
the twelve stay under 0.7 ns and their inputs take hold buffers. Whether
sign-off's equivalence check accepts the gate copies is not yet known, and the
clock-pin slew at the typical corner (66 ps at the worst register or macro
pin, 114 ps at a gate copy) was read in a scratch session of our own, not by
sign-off.
