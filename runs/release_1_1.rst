Release 1.1
===========

Release 1.1 is commit a0dad7d, the all-layer base with spare cells. It was
cloned into a fresh folder on the development machine, with ``build/`` an
empty folder under ``/var/cache``, and built and judged in two steps:

* run ``release_1_1``: ``make signoff`` at the block's own thread count (4).
  It synthesized the RTL, ran the layout to the routed GDS, built the
  abstract and timing models, ran sign-off into ``build/signoff/outhaul_sync``
  on 10 jobs, and then every project check of ``SIGNOFF_CHECKS``. It ended
  with exit 0 after 2,930 s.
* run ``release_1_1_bars``: ``signoff run signoff/outhaul_sync.toml
  --release`` into ``build/signoff/release`` on 10 jobs, after ``make
  signoff``. It ended in ``SIGNOFF PASS outhaul_sync: 31 passed; not applicable:
  frozen, levels, faults`` after 2,585 s.

Before it, the partial run ``record_1_1`` with ``--record`` on the same layout
renewed the figures of ``runs/signoff.csv`` that the spare cells and the flow
changes had moved (setup slack from +0.747 to +0.511 ns, for one).

Result
------

The last lines of ``make signoff``'s sign-off run::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS outhaul_sync: 31 passed; not applicable: frozen, levels, faults

and of its project checks::

    SCAN SHIFT PASS
    scan-shift-bad: the cut netlist fails on chain 5 alone
    XCHECK PASS
    xcheck-bad: the faulty RTL fails
    bridge paths: 8 pairs, 0 missing or untimed; report build/checks/bridge_paths.rpt
    bridge-paths-bad: the missing flop fails the check
    mutant-invariants-bad: both invariants fail where they should
    FAIL detours: 40 detoured nets, 0 allowed, 0 without wire
    detours: FAIL, listed in signoff/pending
    check-base-digest: build/outhaul_sync/finish/outhaul_sync.def is the layout of flow/outhaul_sync/base.def.sha256
    check-base-digest-bad: the changed DEF fails
    VIEWS CHECK PASS
    views-check-bad: the broken views fail on pin fft_strip_valid and output sym0_valid alone
    largest difference 0.075 ns against the bound of 0.060 ns
    views-timing: FAIL, listed in signoff/pending
    views-timing-bad: the spoiled model fails on the setup of fft_strip_ready and on nothing new
    project checks: 16 passed, 2 listed misses, 0 failed

``correlation-signoff`` passed on sign-off's SPEF: every layer within 5% and
no endpoint of 500 over the bound (setup +0.154 ns at worst, hold
-0.017 ns). ``make correlation``, against the router's own extraction, judges
only the stages and passed them. It printed the flow's Metal2 capacitance
8.1% under the router's figure, which counts the cells' Metal1 under a wire,
as the correlation record explains.

The routed DEF of the clean build has the digest that ``make base-digest``
had written from the working build, so the layout rebuilt exactly. The
8-thread build that CI makes gave the same DEF too.

.. list-table:: Release 1.0 against release 1.1
   :header-rows: 1

   * - figure
     - release 1.0 (run ``release``)
     - release 1.1 (run ``release_1_1``)
   * - setup slack, func, slow
     - +0.747 ns
     - +0.511 ns
   * - hold slack, fast
     - +0.091 ns
     - +0.075 ns
   * - cell area
     - 2,201,030 um2
     - 2,214,141 um2
   * - wire length
     - 7.449 m
     - 7.567 m
   * - power, workload
     - 151.5 mW
     - 153.5 mW
   * - static IR drop, VDD and VSS
     - 0.19%, 0.12%
     - 0.17%, 0.12%
   * - port skew, clk, slow
     - 0.123 ns
     - 0.079 ns
   * - clock slew at registers, typical
     - 63 ps
     - 68 ps
   * - routed detours
     - 12
     - 40
   * - post-CTS estimate, worst setup endpoint
     - +0.237 ns
     - +0.154 ns

Open
----

The block is not signed off. ``signoff/pending`` lists the detour count (40),
the post-CTS estimate on placement seeds 2 and 3, the undecided equivalence
proof of mutants 0 and 93 and the models' difference at ``scan_in[6]``, each
with its cause. The kit's extra DRC rules were not run, since sign-off leaves
them out of a release of a block over 10,000 cells.
