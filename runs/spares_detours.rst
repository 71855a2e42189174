Spare cells, detours and placement seeds
========================================

Release 1.1 adds spare cells to the base layers, so that later fixes can be
made in metal only. They go in first, because they change placement and
congestion, and the detour count and the post-CTS estimate were then judged
on the flow that has them, at placement seeds 1, 2 and 3. All builds ran at
4 threads from commits of this round, each seed in a folder of its own.

Spare cells
-----------

The floorplan stage now places 84 clusters of 19 cells on a 230 um grid
(``flow/lib/spare.tcl``), 1,596 cells and 23,776 um2, which is 1.15% of the
cell area. The floorplan note derives the mix, the count and the pitch. The
first build with them (run ``spares1``, seed 1, on the floorplan of
release 1.0) passed the floorplan check and sign-off's placement, structure,
crossings, equivalence, electrical, slack, constrained and routing checks
with no new entry in the sign-off configuration::

    PASS  structure    7 of 7 items passed, 126 s
    PASS  equiv        6 of 6 items passed, 278 s
    PASS  constrained  19 of 19 items passed, 1482 s
    PASS  routing      6 of 6 items passed, 1907 s
    PASS scan_chains   1 on axi_clk of 114 to 114 flops, 15 on clk of 1030 to 1031 flops, 15566 flops in all
    PASS scan_enable   15570 of 15570 scan enables reached through 2252 buffers, at most 8 loads a net

Two faults were found on the way and fixed. The spares were first marked
don't-touch when they were made, and the database then refused to connect
their pins (ODB-0369), so scan stitching and the clock tree could not reach
them. The mark is now set after stitching and lifted only while the clock
tree is built. Placement status FIXED is FIRM in the database.

The lane 1 FIFO region of release 1.0
-------------------------------------

The floorplan of release 1.0 made a region for lane 1's output FIFO at the
east end of the lane 1 band. Its group was filled before the scan swap, which
destroys every flop and makes it anew, and the FIFO's 694 cells are all
flops, so the saved floorplan's group held no cell::

    group lane1_fifo 0 insts

The region therefore did nothing in release 1.0, and the change in detours
that was put down to it came from the other changes of that round. We first
removed it, then filled it after the swap, with the unnamed cells next to the
flops joining by their nets, and spread the group into its box after global
placement, since the global placer does not hold a group to its region and
the legalizer cannot carry cells from far outside it (DPL-0036 on 696 cells).

Cause of the detours
--------------------

Every routed detour on these layouts is one of two kinds:

* nets between lane 1 logic in the south channel, under the upper row's west
  512x64 or below the 256x32, and lane 1 logic in its band. Lane 1's named
  registers and the cells joined to them by their nets come to 0.643 mm2,
  while the lane 1 band has 0.60 mm2 of rows left after its state macro and
  the hard shadow above the upper row's east macro. Lane 1 does not fit its
  band, so the placer spills about a third of it (1,041 of its 4,481 named
  registers at seed 1) into the south channel, which holds 0.25 mm2 of impulse
  and control logic in 0.65 mm2 of rows. The spilt cells of the interpolator,
  the context control and the FIFO then join the band round a macro;
* short nets in the crowded west end of the south channel, where the pins of
  both south rows, the impulse logic and the spilt lane 1 logic meet.

Trials
------

.. list-table:: Trials of the cause, seed 1 unless stated
   :header-rows: 1

   * - trial
     - nets with a macro in the way, placed
     - predicted detours, placed
     - setup WNS after placement
     - routed detours
   * - spares on the release 1.0 floorplan (empty FIFO region)
     - 82
     - 0
     - -0.62 ns
     - 7
   * - lane 1's named cells held to its band and the upper row's gap
     - 586
     - 7
     - -2.16 ns
     - not routed
   * - the same, south channel 13%, lane 1 band 35%, lane 0 band 30%
     - 478
     - 13
     - -3.46 ns
     - not routed
   * - the same without the shadow over the upper row's east macro
     - 610
     - 56
     - -1.29 ns
     - not routed
   * - FIFO region removed, seeds 1, 2, 3
     - 162, 134, 122 (routed)
     - 
     - 
     - 24, 17, 6
   * - FIFO region filled after the swap and spread into, seeds 1, 2, 3
     - 134, 86, 78 (routed)
     - 
     - 
     - 154, 96, 124

Holding lane 1's registers to its band left its unnamed logic outside, and
the nets between them then crossed the upper row (the registers of the NCO's
multipliers in the band, their adders in the south channel). With the band
made taller at the cost of the south channel, lane 1's context control still
met the impulse unit and ``axi_control`` across the upper row. Filling the
FIFO region pushed the rest of lane 1 out of the band's east end, and the
crowded region itself added detours at seed 3. Every hold made the count
worse, and no trial was kept.

The flow kept is the one without the FIFO region. Its count depends strongly
on the seed (24, 17 and 6), and with the empty region that release 1.0 had,
seed 1 gave 7. We did not keep the empty region for that figure, since it
does nothing and the seeds judge the flow. The ``detours`` row stays in
``signoff/pending`` with the figure of the signed-off layout, seed 1.

Not tried: a lane 1 band as tall as lane 1 needs (about 90 um more, which the
south channel cannot give), moving the upper row's gap, and a placer that
sees macros in a net's way.

Seeds
-----

The flow that has the spares was then built unchanged at placement seeds 2
and 3 (``PLACE_SEED``), each routed and extracted by sign-off (``--only
parasitics,slack``), and ``make correlation-signoff`` compared the estimate
after the clock tree with sign-off's SPEF on each. Three causes were found
on the way and fixed in the flow library, and every fix was judged on all
three seeds again.

* Seed 3 missed setup by 0.118 ns at the flow's own extraction. Bank A's even
  macro was clocked 0.45 ns behind its registers, because every tap whose L
  to the macro's pin ran clear of the macros in x first was deep in the tree
  (it took one 857 um away with 2.5 ns foretold, against 1.24 ns wanted). A
  trunk may now run in y first where only that L is clear. Every SRAM clock on
  that seed is then 0.44 to 1.25 ns ahead of its registers.
* On seed 2 the routed block missed a slew limit by 0.02 ns, and the finish
  stage then ran every repair, the hold repair to its 0.10 ns margin too.
  That repair shrank the ``fft_cir`` port buffer in front of
  ``u_impulse.u_input.pin_data[14]`` from buf_4 to buf_1, which drove 2 mm of
  wire, and the endpoint ended 0.489 ns past the estimate's bound. The
  finish stage now runs only the repair of what misses.
* On seed 1 the shift-mode hold repair after global routing shrank the
  ``chan1_valid`` port buffer from buf_8 to buf_1 to add delay. It does not
  see functional setup, and the 1.1 mm net behind the buffer then took 0.8 ns
  from five of the input skid registers (``skid_i[*]``, up to +0.479 ns past
  the bound). A first fix, ``-skip_size_down`` on every repair after the
  tree, did not reach this move and was reverted (run ``seeds_50db720``).
  The port buffers are now kept out of every repair after the clock tree
  stage, as the spares are.

.. list-table:: The release flow (commit e9d1b05) by seed, sign-off's SPEF of each layout
   :header-rows: 1

   * - seed
     - routed detours
     - flow setup WNS
     - sign-off setup
     - sign-off hold
     - estimate after the tree, setup
     - layers
   * - 1 (release)
     - 40
     - +0.463 ns
     - +0.511 ns
     - +0.075 ns
     - +0.154 ns at worst, none over
     - pass
   * - 2
     - 19
     - +0.611 ns
     - +0.671 ns
     - +0.087 ns
     - +0.286 ns at worst, 5 of 500 over
     - pass
   * - 3
     - 10
     - +0.554 ns
     - +0.605 ns
     - +0.102 ns
     - +1.355 ns at worst, 2 of 500 over
     - Metal5 C -5.1%

Hold against the estimate passes on every seed. The 8-thread build of seed 1,
as CI makes it, gave the same routed DEF as the 4-thread one. The misses of
seeds 2 and 3 stay in ``signoff/pending`` (``correlation-seeds``) with their
cause, which the correlation record gives, and ``detours`` keeps the release
layout's figure.

What was not run
----------------

* The trials that were judged at placement were not routed.
* Thread counts were pinned at 4. The flow without the FIFO region was built
  twice at each seed and gave the same detour counts and slacks both times.
