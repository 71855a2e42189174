Sign-off from a clean checkout
==============================

One ``make THREADS=8 signoff`` in a fresh clone of commit cfc9301, with an
empty build folder, rebuilt the block from the RTL of commit de4fb28 and ran
the whole sign-off and the project's checks. Synthesis and the layout stages
took about 9 minutes and sign-off 27 minutes. The routed DEF is the same, byte
for byte apart from its header, as the one that the partial run ``record1``
recorded in ``runs/signoff.csv``.

Sign-off
--------

::

    PASS  bench        16 of 16 items passed, 174 s
    PASS  crossings    6 of 6 items passed, 296 s
    PASS  slack        42 of 42 items passed, 354 s
    PASS  gatesim      24 of 24 items passed, 875 s
    PASS  equiv        6 of 6 items passed, 1095 s
    PASS  routing      6 of 6 items passed, 1334 s
    PASS  ir           2 of 2 items passed, 1427 s
    PASS  lvs          13 of 13 items passed, 1456 s
    PASS  mutants      2 of 2 items passed, 1497 s
    PASS  drc          3 of 3 items passed, 1519 s
    PASS  rtl          7 of 7 items passed, 1632 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS outhaul_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow corner
     - +0.832 ns
   * - hold slack, fast corner
     - +0.120 ns
   * - IR drop, VDD and VSS
     - 0.50% and 0.12%
   * - mutants caught, all and control
     - 29 of 30 and 19 of 20
   * - line and branch coverage
     - 99.7% and 99.6%
   * - power, workload
     - 151.0 mW
   * - synthesized cells
     - 128,949

The drc check notes that the kit's extra rules were not run, since
``decks.extra_rules`` is false for a design of over 10,000 cells, and that
density was not checked. The rtl check notes that 1,999 of 49,234 compare
points rest on 20,000 random cycles.

Project checks
--------------

::

    SCAN SHIFT PASS
    16 of 16 chains traced, 15398 of 15398 scan flops on them
    scan-shift-bad: the cut netlist fails on chain 5 alone
    readies all high 515 cycles after the resets rose; 486 cycles checked
    XCHECK PASS
    xcheck-bad: the faulty RTL fails
    PASS layers: every figure within 5.0%                (sign-off's SPEF)
    FAIL setup: 3 of 500 endpoints over 0.25 ns          (sign-off's SPEF)
    PASS hold: 0 of 500 endpoints over 0.25 ns           (sign-off's SPEF)
    PASS setup: 0 of 500 endpoints over 0.25 ns          (router's extraction)
    bridge paths: 8 pairs, 0 missing or untimed
    bridge-paths-bad: the missing flop fails the check

The views were written. The make run ended with exit 2, for
``correlation-signoff`` alone, which ``signoff/pending`` lists as
``correlation_stages``.
