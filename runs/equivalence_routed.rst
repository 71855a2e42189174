Equivalence of the routed netlist
=================================

The routed netlist of the frozen layout (commit 3709ad8, 128,564 synthesized
cells and 12 SRAMs) was proved against the RTL in one step, as the synthesized
netlist is. That proof gave no verdict within its budget of one hour, twice,
while the synthesized netlist proved equal in 29 s. The routed netlist is now
proved in two steps and passes in 32 s.

Cause
-----

The clock tree stage gives every SRAM its own copy of its unit's clock gate,
fed by a trunk from the ungated tree, so the four gates of the RTL become
sixteen in the layout. Each gate holds a latch. In the reference built from the
RTL a single gate clocks both the registers of a unit and its SRAMs, so the
twelve copies have no partner there. With the registers free, the checker then
found no relation between the registers of the two designs. The synthesis
stages that guide it left all 64,462 compare points open, and it reported the
twelve copies as registers without a partner. It also found that, without
clock edges in the reset, a copy can power up unlike its original and clock an
SRAM that the RTL leaves idle.

We bisected on netlists written from the stage databases of the snapshot by
the router, each proved against the RTL of 3709ad8 in one step on 4 threads.
The placed netlist passed, the netlist after the clock tree stage did not, and
the same netlist with each copy removed and its SRAM put back on the original
gate passed. The copies alone therefore make the proof hard. The hold buffers,
the repair after the tree and the scan stitching are all in the folded netlist.
The multipliers are proved in the synthesized netlist already.

Fix
---

A layout netlist is now proved through the synthesized netlist that the
layout started from (``EQ_SYNTH_NETLIST``):

1. The synthesized netlist against the RTL, as before.
2. The layout netlist against the synthesized netlist, every register paired
   with the register of the same name, and each gate copy taken as a clone of
   its original that powers up alike.

Both steps must pass. The clone rule holds in the chip because both clocks run
while a reset is held (at least 8 ``clk`` cycles), and a gate's latch takes its
enable at every low phase of the clock, so each copy agrees with its original
from the first cycle of the reset on. The second step proves that the enables
of a copy and its original agree. The checker's settings and its own lines are
quoted in the tool notes (Tools, section Equivalence). The fix changes no part
of the layout flow and does not depend on this netlist, only on registers
keeping their names through layout.

Results
-------

All runs used the snapshot's netlists, its synthesis stages and the RTL of
3709ad8, with 4 threads and scan_out taken off the layout netlists. Runs with
a budget below one hour were cut off by it. The last column names each run's
log in our build area (``build/eq3``), except for the earlier runs, whose log
is ``build/equivalence_final.log``.

.. list-table::
   :header-rows: 1

   * - netlist
     - proof
     - wall time
     - verdict
     - log
   * - synthesized
     - against the RTL
     - 29 s
     - equivalent
     - synth
   * - placed
     - against the RTL
     - 283 s
     - equivalent
     - place
   * - after the clock tree
     - against the RTL
     - 600 s (budget)
     - no verdict, copies without partner
     - cts
   * - after the clock tree, copies folded back
     - against the RTL
     - 302 s
     - equivalent
     - cts_folded
   * - routed (earlier runs, twice)
     - against the RTL
     - 3,600 s (budget)
     - no verdict, copies without partner
     - equivalence_final
   * - routed, reset with one edge of each clock
     - against the RTL
     - 657 s (of a 900 s budget)
     - no verdict, no relation found
     - fin_a
   * - routed, the same and copies taken as clones
     - against the RTL
     - 596 s (budget)
     - no verdict, no relation found
     - fin_b
   * - routed, clock gates taken as enables
     - against the RTL
     - 592 s (budget)
     - no verdict, copies without partner
     - fin_c
   * - routed, registers paired, no clone rule
     - against the synthesized netlist
     - 19 s
     - no verdict, copies without partner
     - fin_q
   * - routed, registers paired, copies as clones
     - against the synthesized netlist
     - 3.3 s
     - equivalent
     - fin_p
   * - routed, ``make equivalence``
     - both steps
     - 32 s
     - equivalent, both steps
     - routed
   * - routed, one NAND2 made a NOR2, ``make equivalence-bad``
     - both steps
     - 152 s
     - step 2 fails, the changed gate named
     - routed_bad
   * - placed, after the clock tree, routed before finishing
     - both steps
     - 34 s, 35 s, 33 s
     - equivalent
     - two_step_*

The second step pairs 15,368 registers and clock gates by name, with the 12
copies as clones, and compares all 49,042 of its compare points. The peak
memory of a run of ``make equivalence`` was 2.4 GB.

The changed netlist was made by the generator in the test cases, which turns
the first NAND2 of the netlist into a NOR2. Its check printed::

    build/eq3/routed_bad.v: _114046_ turned from sg13g2_nand2_1 into sg13g2_nor2_1
    equivalence-bad: the changed netlist fails (exit 2) at _114046_

The checker ends such a difference with no verdict rather than a difference,
because the copies have no partner by name once a point differs. The check
therefore also asks that the changed gate is named among the suspects.

Open points
-----------

* The clone rule is an assumption of the proof. A power-up whose first clock
  event is a rising edge, before any low phase of the clock, is not covered.
* The first step counts no clock edges in the reset, so it holds for a reset
  alone. Glitches on clocks and resets, and the clock crossings, are not
  checked by either step and are left to static timing.
* ``make ci-equivalence`` was not run end to end, since it proves the layout
  that CI builds. The same targets were run on the snapshot with its paths
  given on the command line.
* The one-step proof of the placed netlist takes ten times as long as that of
  the synthesized netlist. The cones rebuilt by the placement repair leave
  716 compare points open to the synthesis stages. The two-step proof does not
  meet this.
