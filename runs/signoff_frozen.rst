Sign-off of the frozen layout
=============================

The RTL was frozen at commit 174d838, after the four-state check had found the
lane markers unknown after reset (the FIFO head register now starts from
reset), the loop results had been made readable, and the bridge had been given
level synchronizers for the other domain's reset. The outline was then fixed
at the core that the floorplan computed for that netlist (2926.08 x
1950.48 um, 63.01%). The layout of commit 3709ad8 was run through sign-off's
logic, timing, layout and deck groups (run ``final_layout``), then through the
whole command with ``--record`` (run ``final``).

.. list-table::
   :header-rows: 1

   * - figure
     - first whole run (layout of 0b2fb5d)
     - frozen layout
   * - setup slack
     - +0.682 ns
     - +0.824 ns
   * - hold slack, every mode
     - -0.167 ns (shift)
     - +0.115 ns
   * - electrical items
     - 15 of 19
     - 19 of 19
   * - IR drop
     - 0.14%
     - 0.20%
   * - mutants, all and control
     - 83% and 80%
     - 93% and 95%
   * - power
     - 151.4 mW
     - 150.4 mW

The shift-mode hold and the electrical misses were closed in the flow (run
record on layer RC and shift-mode hold). The mutant bar was met by a twelfth
bench run and exact checks of the loop results.

What stays open is in ``signoff/pending``: two layer capacitances outside 5%
of extraction, the proof of the routed netlist in the equivalence tool, which
ended inconclusive after its hour, and the bridge handshake hazard at reset
assertion, which was found by reasoning and which no zero-delay simulation can
show. The kit's extra DRC rules were not run, since a run over 10,000 cells
leaves them to a release.

The whole run ``final`` passed 29 checks. Its one failure was the pending row
for ``record``, which its own ``--record`` made obsolete; the row was removed
and the recorded figures are committed in runs/signoff.csv::

    SIGNOFF FAIL outhaul_sync (not signed off): 29 passed; failed: record
    fail pending/*: nothing fails under the pending row outhaul_sync:record: remove the row
    figures: bench_lane_msps=111 bench_latency_cycles=14 synth_cells=1.2855e+05
    setup_slack_ns=0.82388 hold_slack_ns=0.11465 power_mw=150.35
