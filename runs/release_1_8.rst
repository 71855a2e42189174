Release 1.8
===========

Release 1.8 is a new all-layer layout. Its RTL lets a lane that a ``CTRL``
write stops run on until the work in its state macro has ended, so that the
first burst after the restart meets a free macro and leaves with the planned
latency of 14 cycles.

Cause
-----

A lane's clock gate was enabled by its run flag alone, and the flag falls at
the first edge after the ``CTRL`` bit is cleared at which no output is
offered. A context swap takes the state macro for 16 cycles from a burst
start, so a stop within those cycles froze the swap half done, and a stop on
the edge that took a burst start froze that sample in the input register. On
the lane's own clock the next burst start then came one cycle after the last
one, as in a breach of the spacing rule: it waited for the rest of the swap
with ``chanN_ready`` low, and its outputs left late. The lane's drop,
no-start and null-found events were gated by the run flag too, so an event
made in the cycles after the flag fell would not have been counted once the
clock ran on.

Fix
---

``lane_context`` brings out ``macro_busy`` while a swap runs or an owner
access runs, up to the end of its patch of the live registers, and
``sync_lane`` ORs it with a burst start waiting in the input register and a
skid sample (``busy``). At the top, each lane's clock gate is enabled by its
run flag OR ``busy``, and the lane sees ``chanN_valid``, ``symN_ready`` and
the step offers ANDed with the run flag, so its ports stop on the same edge as
before while the clock runs on. The lane's events are ANDed with the clock
gate's enable at the top, in place of the run flag in ``control_regs``
(commit 3642503). The documents lost the exception for a restart (8177f01,
a4fb6cf).

With the spacing rule kept, a stop on the edge that takes a burst start
gives the longest run-on: the swap starts on the next edge and ends 15 edges
later, 16 edges in all. After a breach, a swap that has just started, a
burst start waiting in the input register and a second one in the skid
buffer give 15 + 16 + 16 = 47 edges. A probe of the ``units`` run outside the
repository counted the edges on which a lane's clock ran with its run flag
low: 1 to 16 over the run's stops, on both lanes (run ``probe_run_on``).

Bench
-----

The ``units`` run gained a stop case on each lane (commit c990cc6). In 50
rounds a one-sample burst start is taken and the lane stopped 0 to 24 cycles
later, each offset once with ``chanN_start`` high and once low, with dropped
samples up to the stop in every other round. The next burst start, at least
18 cycles after the first, waits at the input through the stop. Every output
of a sample accepted after the enabling write must leave exactly 14 cycles
after its input, and the lane checker must measure the same outputs, so they
enter ``FIGURE latency_cycles``. ``LANEn_DROP`` and ``LANEn_NOSTART`` are
read back after each lane. Eight more stops per lane meet a null that closes
while the lane runs on, and each must set the lane's ``IRQ_STATUS`` bit.

The same bench on the RTL before and after the fix (runs
``bench_stop_old_rtl`` and ``bench_stop_d9c6b57``):

.. list-table::
   :header-rows: 1

   * - RTL
     - late outputs after a restart, per lane
     - ``FIGURE latency_cycles``
     - verdict
   * - 359faa2 (release 1.7's RTL)
     - 30 of 82, and 8 of 512 in the null stops
     - 29
     - BENCH FAIL, 78 bench errors
   * - 3642503
     - 0 of 82, and 0 of 512
     - 14
     - BENCH PASS

On release 1.7's RTL the late outputs came after stops 0 to 14 cycles after
the burst start, 29 cycles down to 15 after their inputs::

    ERROR cycle 20290: lane 0: output of tag 9 left 29 cycles after its input at cycle 20261, taken after the restart, expected 14
    ERROR: tb/lane_scoreboard.sv:161: lane 0: latency 29 at cycle 20290, specified 14

With the fixed RTL but the events gated by the run flag again, the run failed
with 28 errors: ``LANE0_DROP`` read 272 for 300 drops, ``LANE0_NOSTART`` 23
for 25, and 7 of 8 nulls left ``IRQ_STATUS[3]`` clear. With ``u_lane0.busy``
tied to 0 (mutant 26 of sign-off's draw) the run failed on lane 0's latency
as on release 1.7's RTL (run ``mutant26_units``). These faulty copies of the
RTL were kept outside the repository.

Layout
------

The first layout of the new RTL (run ``first_1_8``, commit ebdddb8) ran with
release 1.7's flow and passed sign-off's record run with 30 checks. Its
``make signoff`` in a fresh clone (run ``release_1_8_first``, commit b986134)
ended in SIGNOFF PASS as well, but three project checks failed::

    FAIL liberty fast_1p32V_m40C: hold inputs worst -0.001 ns at axi_araddr[14] (axi_clk to axi_clk), outputs worst +0.140 ns at axi_bresp[0] (axi_clk to axi_clk), 434 port and clock pairs; 1 below zero: axi_araddr[14] -0.001
    FAIL slow_1p08V_125C: scan_in[15] setup from clk differs by -0.051 ns (flat +1.181, abstract +1.130), over 0.015 ns
    project checks: 25 passed, 0 listed misses, 3 failed

The third was ``views-check-bad``, which requires its two planted faults
alone and met the hold miss besides them.

* ``scan_in[15]``: placement had buffered the pin with a ``sg13g2_buf_8``
  1,031 um inside the die, at the head of scan chain 15, and the clock
  stage's port buffering passes by an input that already drives a buffer
  (the routed DEF of run ``release_1_8_first``).
  The pin carried the whole wire, which the models lump into the pin, so they
  read the port 0.05 ns away from flat timing. The clock hook now buffers by
  hand every data input whose farthest load lies more than 100 um from its
  pin (``port_reach``). The first try left the repairs free to take that
  buffer out again as one of a pair, and ``views-timing`` still read
  0.058 ns. The buffer is now kept out of the repairs.
* ``axi_araddr[14]``: the models read the AXI inputs' hold with clock slews
  up to 0.5 ns at the pins, which takes up to 0.13 ns from the margin that
  the SDC's driver leaves (0.177 ns of sign-off slack against a model margin
  of 0.050 ns at the typical corner, run ``release_1_8_first``), and the repairs' 0.10 ns hold margin left 1 ps
  too little at this input. Before their hold repair the clock and route
  hooks now lower the AXI inputs' minimum input delay from 0 to -0.10 ns
  (``input_hold_tightening``), so the repair leaves them 0.10 ns more.

On the layout of the changed flow (commit 8db52df) every project check that
reads the layout passed with its bad case in the development build (run
``checks_1_8``). ``views-timing`` gave a largest difference of 0.007 ns, and
``views-check`` a least hold margin of +0.047 ns (``rst_n`` at the fast
corner)::

    largest difference 0.007 ns against the bound of 0.015 ns
    VIEWS TIMING PASS
    PASS liberty fast_1p32V_m40C: hold inputs worst +0.047 ns at rst_n (clk to axi_clk), outputs worst +0.139 ns at axi_rresp[0] (axi_clk to axi_clk), 434 port and clock pairs
    VIEWS CHECK PASS

Sign-off's figures of the layouts:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7 (``release_1_7``)
     - first layout (``first_1_8``)
     - release 1.8 (``record_1_8``)
   * - setup slack
     - +0.666 ns
     - +0.769 ns
     - +0.794 ns (func, slow, output to ``scan_out[0]``)
   * - hold slack
     - +0.028 ns
     - +0.053 ns
     - +0.073 ns (fast, ``bridge_ack`` into ``ack_seen``)
   * - synthesized cells
     - 128,586
     - 128,681
     - 128,681
   * - cell area
     - 2.238 mm2
     - 2.240 mm2
     - 2.241 mm2
   * - wire length
     - 7.323 m
     - 7.285 m
     - 7.282 m
   * - static IR drop, VDD and VSS
     - 0.221% and 0.117%
     - 0.145% and 0.184%
     - 0.152% and 0.245%
   * - workload power
     - 153.1 mW
     - 153.1 mW
     - 153.0 mW
   * - ``clk`` less ``axi_clk`` mean arrival, slow, typical, fast
     - -0.014, 0.037, 0.023 ns (``trim_check``)
     - -0.060, 0.029, 0.041 ns
     - -0.050, 0.038, 0.046 ns

The routed netlist was proved equal to the RTL in two steps, and the proof's
bad case, one NAND2 turned into a NOR2, failed as required once its generator
was mended (runs ``eq_first_1_8`` and ``eq_final_1_8``). On the first layout
the generator had taken a gate in the phase reference's read-valid pipeline,
whose cone reaches a bank macro. The proof of that netlist ended without an
answer and named the macro's ``A_REN`` as the point that differs, which the
target does not accept::

    Verdict: INCONCLUSIVE (exit 2): unmatched-registers u_phase_ref.u_bank_a_even.u_macro.A_REN differs, with registers that no name pairs
    equivalence-bad: expected a difference at _114278_, got exit 2

The generator now takes a gate whose fan-out cone holds no macro and at most
64 registers (043f844), and the case then ends on the gate's own register::

    Verdict: INCONCLUSIVE (exit 2): unmatched-registers u_impulse.u_loop.step_value[6]$_DFFE_PP_:data differs, with registers that no name pairs
    equivalence-bad: the changed netlist fails (exit 2) at _172158_

Runs
----

* run ``first_1_8``: ``make finish``, ``make views-models views-update``,
  ``make base-digest picture`` and ``signoff run --record -j 10`` on ebdddb8
  in the development build. SIGNOFF PASS with 30 checks, 1,543 s. Its bench
  and mutant draw ran on the bench before the stop case, and the draw left
  mutants 0 and 93, whose proofs are in ``runs/mutants_survivors.rst``, and
  mutant 26, which the units run of c990cc6 catches.
* run ``release_1_8_first``: ``make signoff`` in a fresh clone of b986134,
  alone: exit 2 after 3,093 s, with the three project checks above failed.
  Its mutant draw caught mutant 26 (96.7%, 29 of 30).
* run ``checks_1_8``: the flow change's layout in the development build,
  sign-off's slack, electrical, parasitics and clocks groups and the project
  checks that read the layout.
* run ``record_1_8``: ``make finish``, ``make views-models views-update``,
  ``make base-digest picture`` and ``signoff run --record -j 10`` on 8db52df
  in the development build. SIGNOFF PASS with 30 checks in 1,917 s, mutants
  96.7% (survivors 0 and 93).
* runs ``eq_first_1_8`` and ``eq_final_1_8``: ``make equivalence`` and
  ``equivalence-bad`` on the routed netlists of the two layouts, as CI runs
  them.

Release runs
------------

Release 1.8 is commit 97492fa.

* run ``release_1_8``: ``make signoff`` in a fresh clone of 97492fa, with
  ``build/`` an empty folder under ``/var/cache``, at the block's 4 threads
  and 10 sign-off jobs, alone on the machine. It ended with exit 0 after
  3,515 s. The rebuilt routed DEF matched the digest of ``record_1_8``'s
  layout, so the development runs above hold for it. The lock comparison does
  not apply in a clone outside the project folder, and ``signoff lock`` in
  the working checkout gave LOCK PASS.

Sign-off::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  slack        42 of 42 items passed, 504 s
    PASS  mutants      2 of 2 items passed, 1768 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS outhaul_sync: 30 passed; not applicable: lock, frozen, levels, faults

and the project checks::

    lanes1-ports: PASS, every lane-1 output stays 0 with LANES = 1
    check-base-digest: build/outhaul_sync/finish/outhaul_sync.def is the layout of flow/outhaul_sync/base.def.sha256
    PASS liberty fast_1p32V_m40C: hold inputs worst +0.047 ns at rst_n (clk to axi_clk), outputs worst +0.139 ns at axi_rresp[0] (axi_clk to axi_clk), 434 port and clock pairs
    views-check-bad: the broken views fail on pin fft_strip_valid and output sym0_valid alone
    largest difference 0.007 ns against the bound of 0.015 ns
    project checks: 28 passed, 0 listed misses, 0 failed

Its mutant draw caught 29 of 30 (96.7%) and 19 of 20 of the control draw,
with mutants 0 and 93 surviving as on release 1.7.

Not run
-------

* The bounded model check of a stopped lane, which gave the step-update
  bounds after the enabling write (104 cycles, and 31 more with a breach),
  was not run again on the new lane.
* No run made a breach around a stop, or a stop with a ``FREQ`` access or a
  step update in flight.
* Placement seeds 2 and 3, and the kit's extra DRC rules.
* The stop case at LANES = 1. The one-lane top runs only in ``make
  lanes1-ports``.
* The place stage of the final layout ends with one endpoint at -1.67 ns
  (``u_control.u_control_regs.bridge_read_data[4]``, the next at +0.50 ns),
  which the tree stage's repair mends (+0.589 ns after it). It was not
  traced.
