Release 1.7
===========

Release 1.7 is a new all-layer layout. Its RTL carries revision 2's null-found
interrupts, which earlier layouts got in metal only, and a PI loop whose error
is target - first, where it was first - target. The clock stage balances the
``axi_clk`` tree to the ``clk`` tree, and the constraints time every path
between the two clocks with 0.15 ns of skew between their pins.

Loop sign
---------

With the error as first - target, a late first arrival raised the step, the
lane made more outputs per input, and the symbol buffer's windows started
earlier still. The bench's new loop phases (in the ``cir`` run) cut a window
at every 2,552nd output of lane 0, tag 0, and send a CIR frame whose only tap
lies where that window sees the symbol start, so the impulse follows the
step. First arrivals after each of 28 loop updates, in the simulator (runs
``loop_sign_old`` and ``loop_sign_new``, on the commits named in the table):

.. list-table::
   :header-rows: 1

   * - RTL
     - from tap 42
     - from tap 22
   * - 1aafa0b (first - target)
     - 42 42 43 44 45 47 48 50 ... 139 151 165 181
     - 22 22 21 20 19 17 16 14 13 11 8 6 3 0, then out of the window
   * - 8b4ce43 (target - first)
     - 42 42 41 40 39 38 37 ... 30 30 29 29
     - 22 22 23 24 25 26 27 ... 34 34 35 35

The loop check fails on 1aafa0b's RTL with four errors, and with that
commit's model they are the run's only errors, so the loop check alone
catches the sign. With the new model the scoreboards fail as well. It passes
on 8b4ce43. The check allows 4 taps
around the target after 28 updates. With the gains of the test (0.078 and
0.0049 taps per tap of error and window) the loop crosses the target near
update 16 and overshoots by at most 3 taps, so the run from tap 22, which
peaks at 35, passes with one tap to spare. Lane 0's input pauses for about 75
cycles at the end of each CIR frame, as in the ``cir`` test, so that the lane
checker's step window closes. Symbols are counted in inputs, and the first
arrivals were the same with and without the pause. The phases first ran as a
thirteenth bench run, which sign-off's design check refused (``bench/runs: 13
runs (at most 12)``, run ``record_1_7``), so they now end the ``cir`` run.

Clock relationship
------------------

The constraints had created both clocks at their pins with edges at 0, while
the integration notes asked the chip to balance each tree to the block's own
insertion delay, 2.149 ns for ``clk`` and 0.426 ns for ``axi_clk`` at the slow
corner on release 1.1's layout. A chip that does so drives the ``clk`` pin
1.72 ns before the ``axi_clk`` pin, and every hold check from ``clk`` into
``axi_clk`` had taken that difference as credit.

The clock stage now strings ``sg13g2_buf_4`` buffers at the ``axi_clk`` root
until its mean arrival meets that of ``clk`` at the slow corner, and the
constraints add 0.15 ns between the pins to the uncertainty of every path
between the clocks. On the tree stage's placement estimate (the layout of
``record_1_7``, commit f52ecbd, and the same in ``release_1_7``)::

    clock: 13 buffers at the axi_clk root, mean arrival slow: clk 2.019 ns, axi_clk 1.995 ns
    clock: 13 buffers at the axi_clk root, mean arrival fast: clk 0.866 ns, axi_clk 0.846 ns

The macro taps, which come after the balance in that stage, and the routed
wires make ``clk`` later, and sign-off's timing of the routed layout (run
``record_1_7``) gives:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``
     - ``axi_clk``
     - difference
   * - slow
     - 2.112 ns
     - 2.001 ns
     - 0.111 ns
   * - typical
     - 1.361 ns
     - 1.247 ns
     - 0.114 ns
   * - fast
     - 0.925 ns
     - 0.850 ns
     - 0.076 ns

A chip that balances each tree to the block's insertion delay for that clock
would then drive the ``axi_clk`` pin up to 0.114 ns after the ``clk`` pin, and
keep only 0.036 ns of the 0.15 ns for its own skew. The finish stage therefore
measures the gap again on its extraction and trims the string by the gap's
worth of buffers, rounded (run ``trim_check``, commit 666a1c4, and the same
in ``release_1_7``)::

    eco: axi_clk 0.105 ns ahead of clk at the slow corner, 13 buffers of 0.125 ns at its root, trim +1
    eco: 1 buffers added to the axi_clk string
    eco: 89 of 91 touched nets unrouted

The legalizer moved some neighbours of the new buffer, whose nets were routed
again with it. Sign-off's clocks and slack checks on the trimmed layout (run
``trim_check``):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` less ``axi_clk``, before the trim
     - after the trim
   * - slow
     - 0.111 ns
     - -0.014 ns
   * - typical
     - 0.114 ns
     - 0.037 ns
   * - fast
     - 0.076 ns
     - 0.023 ns

The trim moves the ``axi_clk`` registers later, so the hold checks from
``clk`` into ``axi_clk`` lose what they gain in the chip: ``bridge_ack`` into
``ack_seen`` at the fast corner fell from +0.083 to +0.028 ns in sign-off's
timing, with the 0.15 ns between the pins included, and is now the block's
least hold slack.

``make bridge-paths`` now gives setup and hold at both corners for each pair,
with the response into ``axi_bresp`` and ``axi_rresp`` and the address and
data into the core's copies added. Its first version named ``bridge_address``
and ``bridge_data``, which are wires, and failed with two pairs missing. On
the trimmed layout (run ``record_1_7_trim``), with the 0.15 ns in the
uncertainty:

.. list-table::
   :header-rows: 1

   * - pair
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``bridge_request`` to ``request_seen``
     - 6.019
     - 1.515
     - 7.546
     - 0.469
   * - ``bridge_write`` to ``core_write``
     - 6.080
     - 1.372
     - 7.607
     - 0.359
   * - ``write_address`` to ``core_address``
     - 5.824
     - 1.166
     - 7.520
     - 0.325
   * - ``read_address`` to ``core_address``
     - 5.832
     - 1.167
     - 7.526
     - 0.320
   * - ``write_data`` to ``core_data``
     - 5.858
     - 1.173
     - 7.508
     - 0.339
   * - ``bridge_ack`` to ``ack_seen``
     - 7.368
     - 0.309
     - 8.059
     - 0.000
   * - ``core_irq`` to ``axi_irq``
     - 7.336
     - 0.334
     - 8.049
     - 0.008
   * - ``core_live`` to ``channels_open``
     - 7.028
     - 0.569
     - 7.908
     - 0.118
   * - ``bridge_response`` to ``axi_bresp``
     - 6.497
     - 0.635
     - 7.712
     - 0.106
   * - ``bridge_response`` to ``axi_rresp``
     - 6.630
     - 0.644
     - 7.767
     - 0.110
   * - ``bridge_read_data`` to ``axi_rdata``
     - 6.955
     - 0.345
     - 7.890
     - 0.016

Slacks are in ns. The check's timer reads the bridge's hold about 0.03 ns
below sign-off's: ``bridge_ack`` to ``ack_seen`` is +0.000 ns here and
+0.028 ns in sign-off's report of the same endpoint, with the 0.2 ns of
uncertainty between the clocks. Timing the two corners in sessions of their
own, as sign-off does, gave the same figures, so the two corners in one
session are not the cause. It was not traced further. On release 1.1's layout
(run ``int1``) that hold was +0.781 ns, with the 0.73 ns of credit and 0.05 ns
of uncertainty.

Detours
-------

The first layout of the new RTL (run ``first_1_7``) passed sign-off, but
``make detours`` found two nets round ``u_impulse.upper.u_average3``, a scan
link and a reset inverter's fanout, at 2.64 and 2.58 times their
half-perimeter. A probe of the place stage showed five of that macro's 64 read
registers above it after global placement, and a sixth there after
legalizing, because the soft blockage under the upper row's west macro also
covered the rows next to its pins. The blockage now stops four rows short of
the macro's halo, and no read register lies above the macro. ``make detours``
then found no detour in 32,291 nets (run ``record_1_7``, commit f52ecbd), and
three more spare clusters fit (77).

Runs
----

* run ``first_1_7``: the flow from synthesis to finish and ``signoff run
  --record`` in the development build, on the contents of 94b2d38. SIGNOFF
  PASS with 30 checks, setup +0.806 ns, hold +0.052 ns. ``make detours``
  failed (above).
* run ``record_1_7``: the same on f52ecbd, after the floorplan change:
  setup +0.666 ns, hold +0.071 ns. Every check passed but ``design`` (13 bench
  runs), and ``make views-check`` failed on the uncertainty between the clocks,
  which it did not read (mended in 00efb19).
* run ``trim_check``: sign-off's parasitics, slack and clocks checks on the
  layout of the finish stage's trim (666a1c4).
* run ``record_1_7_trim``: ``signoff run --record`` on 3477acf in the
  development build: SIGNOFF PASS with 30 checks, setup +0.666 ns, hold
  +0.028 ns, IR drop 0.221% (VDD) and 0.117% (VSS), power 153.12 mW. The
  project checks that ``make signoff`` runs passed on this layout with their
  bad cases, but for the mutant proofs, the LANES = 1 interrupt proof and the
  four-state reset check, which read the RTL alone and passed on the first
  layout's commit. The equivalence checker proved the routed netlist of this
  layout equal to the RTL in two steps, and its bad case failed at the swapped
  gate (run ``eq_final_1_7``, ``make equivalence`` and ``equivalence-bad`` as
  CI runs them).

Release runs
------------

Release 1.7 is commit 000bbb9.

* run ``release_1_7``: ``make signoff`` in a fresh clone of 000bbb9, with
  ``build/`` an empty folder under ``/var/cache``, at the block's 4 threads and
  10 sign-off jobs, alone on the machine. It started at 05:28:17 and ended
  with exit 0 after 2,652 s. The rebuilt routed DEF matched the digest of
  ``record_1_7_trim``'s layout, so the development runs above hold for it.

Sign-off::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        42 of 42 items passed, 354 s
    PASS  mutants      2 of 2 items passed, 1238 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS outhaul_sync: 31 passed; not applicable: frozen, levels, faults

and the project checks::

    PASS hold: 0 of 500 endpoints over 0.25 ns
    bridge paths: 13 pairs, 0 missing or untimed; report build/checks/bridge_paths.rpt
    irq-lanes1: PASS, LANES = 1 on rtl holds bit 4 at 0 (proved)
    PASS detours: 0 detoured nets, 0 allowed, 0 without wire
    check-base-digest: build/outhaul_sync/finish/outhaul_sync.def is the layout of flow/outhaul_sync/base.def.sha256
    largest difference 0.005 ns against the bound of 0.015 ns
    project checks: 26 passed, 0 listed misses, 0 failed

* run ``release_1_7_bars``: ``signoff run signoff/outhaul_sync.toml --release
  -j 10 --out build/signoff/release_bars`` in the same clone, alone on the
  machine after ``make signoff``. It ended in ``SIGNOFF PASS outhaul_sync: 31
  passed; not applicable: frozen, levels, faults`` after 1,385 s, with the
  same figures.
* run ``ci_dbb5bf2``: ``.ci/run`` in a fresh clone of dbb5bf2, started with
  only ``PATH``, ``PDK_ROOT`` and ``FLOW_HOME`` in its environment, alone on
  the machine. It passed in 666 s. The CI layout, at 8 threads, gave the same
  setup (+0.666 ns) and hold (+0.028 ns) as the release layout, and its proof
  of the routed netlist and the proof's bad case passed.
