CI time
=======

CI of the release commit 5e2bac6 took 2,211 s alone on the machine and
2,292 s beside the release run's sign-off, against an aim of 1,800 s. Its
layout part had grown from 1,113 s (commit be2140d) to 1,883 s. We traced both
release runs from their make output, the stage logs and the file times of
their build folders, found where the time goes, and rearranged the Makefile's
CI part so that only the flow and sign-off's layout checks stand in line.

Trace of the release runs
-------------------------

Times are counted from the start of ``make ci``. The run beside the release
sign-off had its early run and layout checks at the same thread counts.

.. list-table:: alone (``ci2``)
   :header-rows: 1

   * - step
     - start
     - end
     - wall, s
     - threads or jobs
   * - function group (lock, design, bench, coverage, mutants)
     - 0
     - 637
     - 637
     - 6 jobs
   * - technology set-up and synthesis
     - 0
     - 49
     - 49
     - 1, then 4
   * - floorplan, place
     - 49
     - 125
     - 76
     - 8
   * - cts, route, finish
     - 125
     - 329
     - 204
     - 8
   * - early checks on the placed DEF
     - 329
     - 514
     - 185
     - 8 jobs
   * - floorplan check, its bad case, feed points
     - 514
     - 619
     - 105
     - 1
   * - sign-off layout checks
     - 619
     - 1,882
     - 1,263
     - 8 jobs
   * - proof of the routed netlist
     - 1,885
     - 1,931
     - 46
     - 4
   * - proof's bad case (failed)
     - 1,931
     - 2,197
     - 266
     - 4

.. list-table:: beside the release sign-off (``ci``)
   :header-rows: 1

   * - step
     - start
     - end
     - wall, s
   * - function group
     - 0
     - 670
     - 669
   * - technology set-up to place
     - 0
     - 121
     - 121
   * - cts, route, finish
     - 121
     - 360
     - 239
   * - early checks
     - 360
     - 669
     - 309
   * - floorplan check, its bad case, feed points
     - 669
     - 793
     - 124
   * - sign-off layout checks
     - 793
     - 1,988
     - 1,195
   * - proof and its bad case
     - 1,991
     - 2,276
     - 285

The layout part is the flow (17%), the early and floorplan checks (16%) and
sign-off's layout checks (67%). The function group ends long before the layout
part, so it never set the time.

Inside sign-off's layout checks the routing check ends last. It runs the
router's checker on three strips of the die, one after another, each in a
fresh OpenROAD on 4 threads, first with tiles of 37 um and then again with
tiles of 46.3 um, because the first pass finds markers and sign-off keeps only
those that show at every tile size::

    PASS  slack        42 of 42 items passed, 504 s
    PASS  exceptions   3 of 3 items passed, 1020 s
    PASS  constrained  19 of 19 items passed, 1021 s
    PASS  sdc          21 of 21 items passed, 1022 s
    PASS  routing      6 of 6 items passed, 1263 s

.. list-table:: routing check of the alone run
   :header-rows: 1

   * - pass
     - strip 1
     - strip 2
     - strip 3
   * - tiles of 37 um, wall
     - 135 s
     - 139 s
     - 143 s
   * - markers
     - 62
     - 82
     - 75
   * - tiles of 46.3 um, wall
     - 147 s
     - 201 s
     - 178 s
   * - markers
     - 44
     - 36
     - 51

None of the 219 markers of the first pass showed again at the same place, so
``violations.txt`` is empty and ``router_violations`` is 0. The second pass
costs 440 to 530 s of the check. The same six runs, with the same marker
counts, are in every sign-off run of the release layout on this machine.

Cause of the rise
-----------------

No CI folder or sign-off layout run of commit be2140d is left on this
machine. The flow library move rebuilt the layout of commit 2727ae8, whose
layout files equal those of be2140d, at 8 threads (run record "Flow library:
the block's settings in its own folder"), and its stage logs are still here.
We compared them with the alone run command by command.

.. list-table:: router's elapsed time, be2140d's layout against the release's, 8 threads
   :header-rows: 1

   * - stage, command
     - be2140d's layout, s
     - release, s
   * - place, ``global_placement``
     - 38.6
     - 29.3
   * - place, ``repair_design`` and ``repair_timing``
     - 28.8
     - 17.7
   * - place, ``global_route`` (congestion report)
     - 8.1
     - 19.0
   * - cts, ``clock_tree_synthesis``
     - 14.2
     - 10.9
   * - cts, ``repair_design`` and the three ``repair_timing``
     - 34.4
     - 25.7
   * - route, ``global_route``
     - 8.2
     - 17.0
   * - route, ``repair_timing`` on the global routes
     - 9.8
     - 21.7
   * - route, ``detailed_route``
     - 28.8
     - 26.2
   * - stages floorplan to finish
     - 338
     - 280

The placement and clock-tree repairs did not grow, so the corner-scaled wire
estimate (1a4518c) is not the cause. Only the global routes and the repair on
them grew, by 31 s in all. In the route stage the global router runs its extra
congestion iterations twice on the release layout, against once on be2140d's.
The be2140d stage logs came from a build that ran beside a detour trial, so
their times are on the high side, and the flow is not slower now in any case.

The rise is therefore in sign-off's checks. We ran sign-off's routing check on
the be2140d layout (run ``routing_be2140d`` below). Its first pass found 60,
61 and 76 markers on the three strips and its second 49, 44 and 40, some of
them at the same places, so sign-off went on to a third pass with tiles of
29.1 um (79, 60 and 82 markers), after which none was left. The check passed
with 0 violations after 1,601 s and nine runs of the checker, against six on
the release layout. That layout takes more of the checker's time, not less, so
the layout changes between be2140d and 5e2bac6 do not explain the routing
check's time. With the sign-off installed on this machine, the flow (at least
329 s) and the routing check (at least 1,195 s) in line already make 1,524 s,
more than the 1,113 s recorded for be2140d, whatever the layout. That figure
was measured before this machine was last started and its tools installed
(both at about 22:20, after the README commit of 21:49 that recorded it). No
log of it remains, and we cannot tell whether the sign-off or the machine
differed.

Change
------

The Makefile's CI part now starts each part as soon as its input exists, in
one make with a job slot for every part:

* ``ci-place`` and ``ci-finish`` build the flow in two calls, so that the
  checks of the placed design can start between them.
* ``ci-early`` (sign-off's early checks) and ``ci-floorplan`` (the floorplan
  check, its bad case and the feed-point check) start when the placed DEF
  exists. The floorplan checks' make takes the technology set-up and the
  placed design as built, because two makes that stamp the same stage at once
  can break each other's stamp.
* ``ci-layout`` (sign-off's layout checks) and ``ci-equivalence`` (the proof
  and its bad case) start when ``finish`` ends.
* ``ci-function`` runs from the start.
* A failed part stops only the parts that need its result (``make -k``), and
  ``times.txt`` gives each part's start and end as well as its wall time.

The function group drops from 6 to 4 jobs and the early checks run on 4, so
that the parts that overlap fit the machine's 15 cores: while the flow runs on
8 threads, the function group takes 4 and the early checks up to 4 (their two
audits run on 1 each), and later the layout checks take 8, the proof 4 and
the function group 4. The flow and the layout checks stay at 8, the count at
which the release layout was also built in CI, so the stage stamps and the
routed layout are the same as before. No check was dropped, and no layout
setting, stage script or hook changed.

The arrangement was run once with stand-in tools (each a short ``sleep`` that
writes the files the next step reads), to see the order of the parts and that
a failed part stops only those that need it::

    ci-place: 17 s from 1 to 18 s
    ci-floorplan: 11 s from 18 to 29 s
    ci-early: 20 s from 18 to 38 s
    ci-finish: 22 s from 18 to 40 s
    ci-equivalence: 13 s from 40 to 53 s
    ci-function: 64 s from 1 to 65 s
    ci-layout: 126 s from 40 to 166 s
    ci: 166 s

With the early stand-in failing, every other part still ran and ``make ci``
ended with exit 2.

Expected times
--------------

These figures are expected, not measured. They take each step's time from the
two release runs and add the slower early checks and function group at 4 jobs.

.. list-table::
   :header-rows: 1

   * - part
     - expected start, s
     - expected wall, s
     - expected end, s
   * - ``ci-place``
     - 0
     - 121 to 125
     - 125
   * - ``ci-finish``
     - 125
     - 204 to 239
     - 329 to 360
   * - ``ci-early`` (4 jobs)
     - 125
     - 250 to 350
     - 475
   * - ``ci-floorplan``
     - 125
     - 105 to 124
     - 250
   * - ``ci-equivalence``
     - 329 to 360
     - 285 to 312
     - 670
   * - ``ci-function`` (4 jobs)
     - 0
     - 820 to 900
     - 900
   * - ``ci-layout``
     - 329 to 360
     - 1,195 to 1,263
     - 1,555 to 1,592
   * - ``ci``
     -
     -
     - 1,555 to 1,592

The line is 125 + 204 + 1,263 = 1,592 s alone and 121 + 239 + 1,195 = 1,555 s
beside another run, and ``.ci/run`` adds about 14 s for its packages and
documents. That is about 27 minutes, against 37 before and an aim of 30. The
early checks at 4 jobs are guessed from their six timing runs in two waves
(about 50 s each) and two audits of about 120 s. The function group at 4 jobs
is guessed from its mutant runs, which took 6 minutes on 6 jobs and should
take about 9.

The margin is about 200 s. The layout checks now share the machine with the
proof and the tail of the function group for their first 300 to 600 s, where
before they ran with the function group only, and each routing strip took
135 to 264 s across the release runs depending on load. A load that slows the
routing check by 15% would use up the margin.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
   * - ``routing_be2140d``
     - ``signoff run signoff/outhaul_sync.toml --only routing -D
       stage=<flow library move build>/outhaul_sync -j 4 --out
       build/signoff/routing_be2140d``
     - ``PASS routing 6 of 6 items passed, 1601 s``, 0 violations, nine
       checker runs of 137 to 199 s each, beside other work (load 12 to 22)

Not run
-------

* CI itself, with the new arrangement, and the flow. The machine was shared
  with other work, so the expected figures above are not measured.
* Nothing under ``flow/`` that changes the layout, and no tool setting in
  ``tools/``, was changed.

Measured
--------

``.ci/run`` of commit 44225df, in a fresh clone alone on the machine (run
``ci_44225df``), passed in 1,466 s. ``make ci`` took 1,456 s, set as expected
by the flow (271 s to the routed GDS) and then sign-off's layout checks
(1,185 s). The function group ended at 884 s, the early checks at 289 s, the
floorplan checks at 158 s and the proof with its bad case at 549 s.
