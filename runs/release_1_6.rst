Release 1.6
===========

Release 1.6 is commit 8f79f06. Its RTL, flow files, layout and hand-off views
are those of release 1.5 (commit 58a69d6), and revision 2 is made on it in
metal only with the same mapping. What it adds is the proof of mutant 93
(``runs/mutants_survivors.rst``, Mutant 93 at the ports of the part it
changes): ``make mutant-reset-cluster-proof`` and its bad case run in ``make
signoff``, ``make mutant-invariants`` proves the request gate's condition with
the other two, and ``signoff/pending`` is empty. It was judged in these runs.

* run ``release_1_6``: ``make signoff`` in a fresh clone of 8f79f06, with
  ``build/`` an empty folder under ``/var/cache``, at the block's 4 threads and
  10 sign-off jobs, started at 15:48. It ended at 17:52, after 7,432 s, with
  exit 2: the base's sign-off and project checks passed, and the sign-off of
  revision 2 was ended by the out-of-memory killer (below).
* run ``release_1_6_bars``: ``signoff run signoff/outhaul_sync.toml --release
  -j 5 --out build/signoff/release_bars`` in the clean clone, started at 17:10
  by a script that waited for the base's project checks of ``make signoff`` to
  end, beside its revision 2 part. It ended in ``SIGNOFF PASS outhaul_sync: 31
  passed; not applicable: frozen, levels, faults`` after 4,598 s.
* run ``eco1_release_1_6``: ``signoff run signoff/outhaul_sync_eco1.toml
  --release -j 5 --out build/signoff/eco1_release_bars`` in the clean clone,
  started by the same script at 17:52, once ``make signoff`` had ended, and
  beside the run above until 18:27. It ended in ``SIGNOFF PASS
  outhaul_sync_eco1: 32 passed; not applicable: levels, faults`` after 4,564 s.
* run ``release_1_6_eco``: ``make eco-signoff``, the last step of ``make
  signoff``, run again in the clean clone at 19:09, alone on the machine, after
  both runs above had ended. It ended with exit 0 after 3,329 s.

Result
------

Release 1.6's layout in ``release_1_6``::

    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  mutants      2 of 2 items passed, 1893 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS outhaul_sync: 31 passed; not applicable: frozen, levels, faults

and its project checks::

    mutant-readback-top-proof: PASS, mutant 0 equals the RTL at outhaul_sync
    mutant-readback-top-proof-bad: PASS, the weakened hints do not prove mutant 0 (exit 2)
    mutant-reset-cluster-proof: PASS, mutant 93 equals the RTL at mutant_axi_reset_cluster
    mutant-reset-cluster-proof-bad: PASS, without the gate mutant 93 differs at mutant_axi_reset_cluster
    PASS detours: 0 detoured nets, 0 allowed, 0 without wire
    check-base-digest: build/outhaul_sync/finish/outhaul_sync.def is the layout of flow/outhaul_sync/base.def.sha256
    largest difference 0.003 ns against the bound of 0.015 ns
    VIEWS TIMING PASS
    project checks: 24 passed, 0 listed misses, 0 failed

and ``make mutant-invariants`` among them::

    readback_harness on build/mutants/readback_start/rtl from any: PROVED
    bridge_request_harness on rtl from any: PROVED
    request_gate_harness on rtl from any: PROVED

Revision 2
----------

In ``release_1_6`` the sign-off of revision 2 got as far as its crossings check
(624 s), and then the kernel's out-of-memory killer ended its sign-off process
at 14.4 GB, while ``release_1_6_bars`` ran beside it with its own DRC, LVS and
timing processes. The earlier steps of that part had passed: the base matched
the committed digest, the change's views were rebuilt, and the project checks
of eco1, which ran after it, gave 9 passed, 0 listed misses and 0 failed. The
same pairing had passed in release 1.5's runs, so the memory of two sign-off
runs side by side is a matter of timing, and the last step was run again alone.

``make eco-signoff`` again in the same clone (``release_1_6_eco``) checked the
base against the digest again, rebuilt the change's views and ended::

    check-base-digest: build/outhaul_sync/finish/outhaul_sync.def is the layout of flow/outhaul_sync/base.def.sha256
    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  frozen       8 of 8 items passed, 1358 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS outhaul_sync_eco1: 32 passed; not applicable: levels, faults
    largest difference 0.003 ns against the bound of 0.015 ns
    VIEWS TIMING PASS
    project checks of eco1: 9 passed, 0 listed misses, 0 failed

So every part of ``make signoff`` has passed on the clean clone of 8f79f06, but
not in one run: the revision 2 part passed in a second call of its own target.

Revision 2's ``--release`` run (``eco1_release_1_6``)::

    PASS  frozen       8 of 8 items passed, 1383 s
    SIGNOFF PASS outhaul_sync_eco1: 32 passed; not applicable: levels, faults

Its frozen check against the base database of the same run found 0 cells
added, removed, resized or moved and 81 nets routed again. Revision 2's
figures in that run are those of release 1.5: setup +0.485 ns, hold +0.056 ns, power
153.06 mW, wire 7,383 mm, 1,098,262 vias, IR drop 0.23%.

The routed DEF of the clean build equals release 1.5's from its clean run
(``release_1_5``) and that of the development build (comment lines left out),
so the committed digest, views and recorded figures stand, and the record
check passed on them. The figures of ``release_1_6``'s sign-off report are release 1.5's: setup +0.486 ns (func,
slow), hold +0.056 ns (fast), power 153.08 mW, wire 7,374 mm, 1,097,994 vias,
cell area 2,238,821 um2.

The post-CTS estimate against sign-off's timing in ``release_1_6``: setup -0.315 ns at its most
optimistic and hold +0.000 ns, none of 500 endpoints over 0.25 ns, as in
release 1.5.

Sign-off's mutant check still draws mutants 0 and 93 as survivors (29 of 30
and 19 of 20 caught), since no bench test can kill either. Both are now proved
by the project's checks to agree with the RTL at every port under the
interface note's rules.

Not run
-------

* ``make signoff`` as one run to exit 0: its revision 2 part was ended by the
  out-of-memory killer and passed when run again alone (above).
* CI of 8f79f06 itself. ``.ci/run`` of the later commit 1ec96e4, which
  changes records and notes only, passed alone in 1,616 s (run ``ci_1ec96e4``).
* The kit's extra DRC rules, as in release 1.5.
* ``make mutant-equivalence``, the job of both mutants at the top's ports
  without hints or wrappers, which stays undecided and is not among the
  project checks.
