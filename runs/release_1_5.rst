Release 1.5
===========

Release 1.5 is commit 58a69d6, a new all-layer base with release 1.4's RTL,
outline, floorplan and pins. Its clock tree stage repairs on global-route
parasitics, and every buffer between an output port and its logic stays out
of the repairs after the tree (``doc/correlation.rst``, Release 1.5 and
placement seeds). Revision 2 is made on it again in metal only, with release
1.4's mapping (``runs/eco1.rst``, On release 1.5). It was judged in these runs.

* run ``release_1_5``: ``make signoff`` in a fresh clone of 58a69d6, with
  ``build/`` an empty folder under ``/var/cache``, at the block's 4 threads
  and 10 sign-off jobs. It ran for 9,267 s, from 10:29 to 13:04, the last
  hour beside the base's release runs, and left both status files at 0.
* run ``release_1_5_bars``: ``signoff run signoff/outhaul_sync.toml --release
  -j 5 --out build/signoff/release_bars`` in the clean clone, started once
  the base's sign-off and project checks of ``make signoff`` had ended, while
  its revision 2 part was still running. A first attempt beside the extra
  DRC rules below was ended by the out-of-memory killer after 17 minutes (run
  ``release_1_5_bars_oom``), and this run started after the DRC run was
  stopped. It ended in ``SIGNOFF PASS outhaul_sync: 31 passed; not
  applicable: frozen, levels, faults`` after 4,737 s.
* run ``eco1_release_1_5``: ``signoff run signoff/outhaul_sync_eco1.toml
  --release -j 5 --out build/signoff/eco1_release_bars`` in the clean clone,
  after ``make signoff`` had ended, beside the run above. It ended in
  ``SIGNOFF PASS outhaul_sync_eco1: 32 passed; not applicable: levels,
  faults`` after 4,214 s.

Result
------

Release 1.5's layout in ``release_1_5``::

    PASS  rebuilt      4 of 4 items passed, 6 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS outhaul_sync: 31 passed; not applicable: frozen, levels, faults

and its project checks::

    cts estimate against signoff timing:
      most optimistic -0.315 ns at u_phase_ref.b_odd_data[3]$_DFF_P_/D (estimate 1.690 ns, routed 1.504 ns)
    PASS setup: 0 of 500 endpoints over 0.25 ns
      most optimistic +0.000 ns at u_lane0.u_input.skid_q[12]$_DFFE_PP_/SCD (estimate 0.207 ns, routed 0.107 ns)
    PASS hold: 0 of 500 endpoints over 0.25 ns
    PASS detours: 0 detoured nets, 0 allowed, 0 without wire
    check-base-digest: build/outhaul_sync/finish/outhaul_sync.def is the layout of flow/outhaul_sync/base.def.sha256
    largest difference 0.003 ns against the bound of 0.015 ns
    VIEWS TIMING PASS
    project checks: 20 passed, 0 listed misses, 0 failed

Revision 2 in the same run::

    check-base-digest: build/outhaul_sync/finish/outhaul_sync.def is the layout of flow/outhaul_sync/base.def.sha256
    PASS  rebuilt      4 of 4 items passed, 4 s
    PASS  frozen       8 of 8 items passed, 1748 s
    SIGNOFF PASS outhaul_sync_eco1: 32 passed; not applicable: levels, faults
    largest difference 0.003 ns against the bound of 0.015 ns
    project checks of eco1: 9 passed, 0 listed misses, 0 failed

The frozen check against release 1.5's routed DEF of the same run gave
cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and
nets_rerouted 81. Revision 2's figures: setup +0.485 ns, hold +0.056 ns,
power 153.06 mW, wire 7,383 mm (+0.12%), 1,098,262 vias, IR drop 0.23% and
0.14%.

The clean build's routed DEF of release 1.5 equals that of the development
build from which the views, the digest and the recorded figures were taken
(comment lines left out), so every committed view and figure is rebuilt
exactly from the committed files.

.. list-table:: Release 1.5 against release 1.4 (runs ``release_1_4`` and ``release_1_5``)
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - setup slack, func, slow
     - +0.513 ns
     - +0.486 ns
   * - hold slack, fast
     - +0.101 ns
     - +0.056 ns
   * - post-CTS estimate, setup, most optimistic
     - +0.686 ns, 1 of 500 over (listed)
     - -0.315 ns, none over
   * - routed detours
     - 0
     - 0
   * - wire, Metal2 to Metal5
     - 7,271 mm
     - 7,374 mm
   * - vias
     - 1,099,202
     - 1,097,994
   * - placed cells, cell area
     - 146,248, 2,213,534 um2
     - 147,798, 2,238,821 um2
   * - utilization
     -
     - 66.34%
   * - static IR drop, VDD and VSS
     - 0.276%, 0.147%
     - 0.227%, 0.141%
   * - clock skew, port skew (slow)
     -
     - 0.235 ns, 0.120 ns
   * - power, workload
     - 152.46 mW
     - 153.08 mW

The worst VDD drop lies where it lay in release 1.4, in the top row at
(1640, 1947) um, among a row of ``sg13g2_buf_2`` input buffers of the
``fft_cir_im`` pins on the north edge. The drop falls from 3.31 to 2.72 mV
there. It stays far under the limit of 2.5% (30 mV). Why that spot is the
worst was not traced in this release; a later reading of the same run's IR
analysis found it at the end of a rail piece fed from one end beside the halo of
``u_phase_ref.u_bank_b_even`` (``doc/floorplan.rst``, Power grid).

``signoff/pending`` keeps one row, ``mutant-equivalence``, now for mutant 93
alone (``runs/mutants_survivors.rst``). The block is therefore not signed off.

After the release
-----------------

``make signoff`` also runs ``make mutant-readback-top-proof`` and its bad
case since commit 3aac227. Both passed on their own on main (runs
``mutant_readback_top_main`` and ``mutant_readback_top_bad_main``), but no
clean ``make signoff`` has run with them. They read the RTL alone, so the
layouts and figures above stand.

The kit's extra DRC rules were started once on the development build's layout,
through sign-off's drc check with a scratch copy of the configuration that
sets ``extra_rules = true`` (run ``extra_drc_1_5``). The deck had given no
result after 1 h 45 min, and we stopped it to free memory for the release
runs, so the extra rules stay not run.

Not run
-------

* CI was not run on this machine for 58a69d6 itself. ``.ci/run`` of the later
  commit fbad3ec, whose flow and checks are 58a69d6's plus the two mutant-0
  targets (which CI does not run), passed alone in 1,847 s (run
  ``ci_fbad3ec``), 47 s over the aim of 30 minutes, with sign-off's layout
  checks at 1,574 s. The submission of 03624f1
  passed CI in 1,701 s, and 58a69d6 adds a global route to the tree stage,
  which CI's flow runs too. The proof of the routed netlist that CI makes was
  run on the development build's identical layout (run ``eq_final_1_5``):
  equivalent in two steps, and its bad case fails at the changed gate.
* Seeds 2 and 3 were built from commit 337e396, whose flow files equal
  58a69d6's, and judged with sign-off's parasitics and slack only.
