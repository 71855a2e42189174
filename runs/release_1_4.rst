Release 1.4
===========

Release 1.4 is commit 03624f1, a new all-layer base with release 1.1's RTL and
outline. Its floorplan keeps lane 1's overflow out of the south channel under
the upper row, and its route stage routes detoured nets again
(``runs/detours_channel.rst``). Revision 2 is made on it again in metal only
(``runs/eco1.rst``, On release 1.4). It was judged in these runs.

* run ``release_1_4``: ``make signoff`` in a fresh clone of 03624f1, with
  ``build/`` an empty folder under ``/var/cache``, at the block's 4 threads
  and 10 sign-off jobs. It ended with exit 0 after 7,152 s
  (both status files 0).
* run ``release_1_4_bars``: ``signoff run signoff/outhaul_sync.toml --release
  -j 5 --out build/signoff/release_bars`` in the clean clone, after its
  ``make signoff`` had ended, beside the next run.
  It ended in ``SIGNOFF PASS outhaul_sync: 31 passed; not applicable: frozen,
  levels, faults`` after 3,837 s.
* run ``eco1_release_1_4``: ``signoff run signoff/outhaul_sync_eco1.toml
  --release -j 5 --out build/signoff/eco1_release_bars`` in the clean clone,
  beside the run above.
  It ended in ``SIGNOFF PASS outhaul_sync_eco1: 32 passed; not applicable:
  levels, faults`` after 4,039 s.

Result
------

Release 1.4's layout in ``release_1_4``::

    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS outhaul_sync: 31 passed; not applicable: frozen, levels, faults

and its project checks::

    correlation-signoff: FAIL, listed in signoff/pending
    PASS detours: 0 detoured nets, 0 allowed, 0 without wire
    check-base-digest: build/outhaul_sync/finish/outhaul_sync.def is the layout of flow/outhaul_sync/base.def.sha256
    largest difference 0.005 ns against the bound of 0.015 ns
    VIEWS TIMING PASS
    project checks: 19 passed, 1 listed misses, 0 failed

Revision 2 in the same run::

    check-base-digest: build/outhaul_sync/finish/outhaul_sync.def is the layout of flow/outhaul_sync/base.def.sha256
    PASS  rebuilt      4 of 4 items passed, 4 s
    PASS  frozen       8 of 8 items passed, 1132 s
    SIGNOFF PASS outhaul_sync_eco1: 32 passed; not applicable: levels, faults
    largest difference 0.005 ns against the bound of 0.015 ns
    project checks of eco1: 9 passed, 0 listed misses, 0 failed

The frozen check against release 1.4's routed DEF of the same run gave
cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and
nets_rerouted 81. Revision 2's figures: setup +0.511 ns, hold +0.101 ns,
power 152.44 mW, wire 7,280 mm (+0.12%), 1,099,485 vias, IR drop 0.276% and
0.147%.

The clean build's routed DEF of release 1.4 equals that of the development
build from which the views, the digest and the recorded figures were taken
(comment lines left out of the comparison), so every committed view and
figure is rebuilt exactly from the committed files.

.. list-table:: Release 1.4 against release 1.1 (runs ``release_1_1`` and ``release_1_4``)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.4
   * - setup slack, func, slow
     - +0.511 ns
     - +0.513 ns
   * - hold slack, fast
     - +0.075 ns
     - +0.101 ns
   * - routed detours
     - 40
     - 0
   * - global route, gcell edges over the adjusted capacity
     - 478, by 721 tracks
     - 17, by 18 tracks
   * - wire, Metal2 to Metal5
     - 7,567 mm
     - 7,271 mm
   * - vias
     - 1,110,101
     - 1,099,202
   * - placed cells, cell area
     - 146,399, 2,214,141 um2
     - 146,248, 2,213,534 um2
   * - spare clusters
     - 84
     - 74
   * - static IR drop, VDD and VSS
     - 0.167%, 0.125%
     - 0.276%, 0.147%
   * - power, workload
     - 153.48 mW
     - 152.46 mW
   * - post-CTS estimate, setup, most optimistic
     - +0.154 ns, none over
     - +0.686 ns, 1 of 500 over (listed)

The worst VDD drop moved to an input buffer near the north edge at
(1643.5, 1947.2) um. It stays far under the limit of 2.5%, and we did not look
for the cause of the rise.

``signoff/pending`` keeps three rows: ``correlation-signoff``,
``correlation-seeds`` and ``mutant-equivalence``. The block is therefore not
signed off.

Not run
-------

* CI was not run on this machine for 03624f1. The proof of the routed netlist
  that CI makes was run on the development build's identical layout (run
  ``eq_final_1_4``).
* The kit's extra DRC rules, as in every release.
* The trial flow with repairs on global routes (``doc/correlation.rst``) was
  not released.
