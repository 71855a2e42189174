Release 1.2
===========

Release 1.2 is commit a70cba5: release 1.1's layout and revision 2 made on it
in metal only (``runs/eco1.rst``). It was judged in three runs.

* run ``release_1_2``: ``make signoff`` in a fresh clone of a70cba5, with
  ``build/`` an empty folder under ``/var/cache``, at the block's 4 threads
  and 10 sign-off jobs. It built release 1.1's layout and signed it off under
  ``signoff/outhaul_sync.toml``, ran the release's project checks, checked
  the routed DEF against the base digest, applied the change and signed it
  off under ``signoff/outhaul_sync_eco1.toml``, and ran the change's project
  checks. It ended with exit 0 after 7,099 s.
* run ``release_1_2_bars``: ``signoff run signoff/outhaul_sync.toml
  --release -j 4`` in the development build at the same commit, whose routed
  DEF matches the base digest. It ended in ``SIGNOFF PASS outhaul_sync: 31
  passed; not applicable: frozen, levels, faults`` after 5,395 s.
* run ``eco1_release``: ``signoff run signoff/outhaul_sync_eco1.toml --release
  -j 10`` in the development build at the same commit, whose routed DEF of the
  change equals the clean clone's, after the clean clone's run had ended.
  It ended in ``SIGNOFF PASS outhaul_sync_eco1: 32 passed; not applicable: levels,
  faults`` after 3,506 s. A first try on 4 jobs beside the clean clone's run was ended by
  the kernel's out-of-memory killer after 2,860 s (exit 137), as we had set
  its score to be taken first and spare the clean run.

The two ``--release`` runs were made in the development build, because the
clone's ``make signoff`` alone takes about two hours. An earlier attempt ran three sign-off runs at once and left 6 GB of
memory free. Two of them were stopped by hand, among them the clean clone's,
which was then started again from an empty build folder
(``release_1_2_interrupted`` in ``runs/runs.csv``).

Result
------

Sign-off of release 1.1's layout in ``release_1_2``::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS outhaul_sync: 31 passed; not applicable: frozen, levels, faults

and its project checks, as in release 1.1::

    detours: FAIL, listed in signoff/pending
    check-base-digest-bad: the changed DEF fails
    views-timing: FAIL, listed in signoff/pending
    project checks: 16 passed, 2 listed misses, 0 failed

Then the change, in the same run::

    check-base-digest: build/outhaul_sync/finish/outhaul_sync.def is the layout of flow/outhaul_sync/base.def.sha256
    PASS  frozen       8 of 8 items passed, 1784 s
    PASS  equiv        6 of 6 items passed, 2252 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS outhaul_sync_eco1: 32 passed; not applicable: levels, faults

and its project checks::

    test=null: BENCH PASS            (and the other eleven runs)
    SCAN SHIFT PASS
    scan-shift-bad: the cut netlist fails on chain 5 alone
    VIEWS CHECK PASS
    views-check-bad: the broken views fail on pin fft_strip_valid and output sym0_valid alone
    largest difference 0.075 ns against the bound of 0.060 ns
    views-timing: FAIL, listed in signoff/pending
    irq-lanes1: PASS, LANES = 1 on build/outhaul_sync_eco1/src/rtl holds bit 4 at 0 (proved)
    irq-lanes1-bad: PASS, LANES = 2 on build/outhaul_sync_eco1/src/rtl sets bit 4 (trace, asserted in frame 11)
    project checks of eco1: 8 passed, 1 listed misses, 0 failed

The change's ``views-timing`` miss is release 1.1's: ``scan_in[6]`` differs
by 0.075 ns from flat timing, at the same pin and by the same amount, since the
change does not touch that path. The clean build's routed DEF of release 1.1
has the committed digest, and its DEF of the change equals the development
build's.

Figures of the change in ``release_1_2``: setup +0.511 ns, hold +0.0745 ns,
IR drop 0.167%, power 153.47 mW, cells added, removed, resized and moved 0,
nets rerouted 86. Those of release 1.1's layout equal release 1.1's own.

