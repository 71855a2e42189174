Survivors of the mutant check
=============================

Sign-off's mutant check draws 30 mutants over all modules and 20 in control
logic. On the frozen RTL (commit 98378a2) two survive, and neither can be
killed by a test of the bench. We show instead that no sequence at the ports
within the rules of the interface note (Clocks and resets) tells either from
the RTL. The RTL and the bench were not changed, and both mutants stay in the
draw.

The mutants
-----------

.. list-table::
   :header-rows: 1

   * - number, draw
     - change, as sign-off names it
     - patch of the RTL copy
   * - 0, all
     - ``rtl/impulse_unit.v:333: u_impulse.search_start inverted as the
       condition of 'if (search_start) begin', in the logic of
       u_impulse.readback_word``
     - ``tests/cases/mutant_readback_start.patch``
   * - 93, control
     - ``rtl/reset_level_sync.v:15: u_axi_reset_core.first_stage is never reset``
     - ``tests/cases/mutant_axi_reset_first_stage.patch``

In the mutated netlist of sign-off's run, mutant 0 is an XOR of the select
term on the condition that loads ``readback_word``, and mutant 93 ORs the
clear of ``u_axi_reset_core``'s first flop with its select term. Each patch
does the same to a copy of ``rtl/`` (``make build/mutants/NAME/rtl``). Mutant
93 touches one of the two ``reset_level_sync`` instances, so its patch adds a
copy of the module for ``u_axi_reset_core`` alone.

Diagnosis
---------

Mutant 0. The search loads ``readback_word`` with zero on ``search_start``.
The mutant instead clears it on every idle cycle except that of
``search_start``, where it keeps its value. The word is read only in
``SEARCH_READ`` (``readback_issue`` and the macro address), and its two
delayed copies only with the valid flags that ``readback_issue`` sets there.
``SEARCH_READ`` is entered only from ``SEARCH_IDLE`` through ``search_start``
and three cycles of ``SEARCH_THRESHOLD``. The two designs therefore agree at
every port if the mutant's word is zero at every ``search_start``, which needs
``scratch_pending`` while the search is idle. The idle state is entered from reset
with the word at zero, or on a frame end, which also clears
``scratch_pending``, so ``search_start`` cannot come in the first idle cycle,
and the mutant has cleared the word by the second. The invariant is::

    search_state == SEARCH_IDLE && scratch_pending  ->  readback_word == 0   (mutant)

Mutant 93. The mutant's first stage also samples ``axi_aresetn`` while the
core reset is held. From the first ``clk`` edge after ``core_rst_n`` rises
(E1), both first stages sample the pin alike, so ``core_axi_rst_n`` can differ
only in the cycle from E1 to E2, high in the mutant and low in the RTL, when
the AXI side was out of reset before the core. The register file reads it only
in ``take_request`` (idle state and ``request_seen``), in ``answer_dropped``
(outside the idle state) and in the exit from ``STATE_ACK``. A core reset
leaves the state idle and ``request_seen`` low, so the designs agree if the
request was low in the cycle before E1, the one cycle in which ``core_rst_n``
is high and the register file's ``handshake_rst_n`` is still low::

    core_rst_n && !handshake_rst_n  ->  !bridge_request   (RTL)

This holds because the AXI side drops its request at the third ``axi_clk``
edge after ``rst_n`` falls and opens its channels only after the 512-cycle
sweep, and the core reset lasts at least 8 ``clk`` cycles. An AXI reset alone
changes nothing, since the mutated clear is only active during a core reset. A
core reset of one cycle between two ``axi_clk`` edges, with a request raised,
does tell the mutant apart (the request is then taken one cycle earlier), but
the interface note forbids such a reset, so no test was written for it.

Proofs
------

eqcheck, through ``tools/eqcheck_rtl.sh`` (``make mutant-equivalence``),
ended undecided on both mutants, because a register really differs and the
checker finds no relation between the registers. The Tools notes (RTL against a
changed copy of the RTL) give the jobs:

.. list-table::
   :header-rows: 1

   * - mutant
     - compared at
     - budget
     - verdict
   * - 0
     - ``outhaul_sync``
     - 900 s, 4 threads
     - ``INCONCLUSIVE (exit 2): budget-exhausted ... no-proof no relation between the registers was found``
   * - 0
     - ``impulse_unit``
     - 300 s, 4 threads
     - the same, naming ``readback_word`` as a point that differs, with
       ``no trace: runs made paired registers differ, but no port showed it``
   * - 93
     - ``outhaul_sync``
     - 600 s, 3 threads
     - ``INCONCLUSIVE (exit 2): budget-exhausted the wall budget ran out``

Each invariant was then proved with Yosys and ABC's property directed
reachability (``make mutant-invariants``, ``scripts/prove_cut_property.sh``).
Registers without a start value of their own take any value at the start, so
every random start is covered:

* The read-back invariant on the mutant's impulse unit, with every input and
  every macro read data free in every cycle and the reset free after the first
  cycle (``tests/formal/readback_harness.sv``). A step of this model is one
  ``clk`` edge.
* The request invariant on the RTL's top, with the lanes, the phase-reference
  unit and the impulse unit cut out (their outputs free), ``test_mode`` any
  constant, ``axi_clk`` rising with every other ``clk`` edge, both resets low at
  the start, and each reset changing only between ``clk`` edges and rising only
  after 8 ``clk`` edges low (``tests/formal/bridge_request_harness.sv``). A step
  of this model is half a ``clk`` period.

Both proofs take under 0.3 s, and ``make mutant-invariants`` takes 9 s with
the model builds::

    readback_harness on build/mutants/readback_start/rtl from any: PROVED
    bridge_request_harness on rtl from any: PROVED

The bad cases (``make mutant-invariants-bad``) must end in a trace:

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - read-back invariant with no reset at the start, from any start
     - ``FAILS, asserted in frame 0``
   * - request invariant with resets of one cycle, from zero
     - ``FAILS, asserted in frame 1042`` (bounded model checking, 64 s): a
       request raised after the sweep, and a one-cycle core reset between two
       ``axi_clk`` edges that the AXI side missed

The read-back bad case shows only that the probes are live. A trace on the
RTL's own dynamics was not reached: bounded model checking of the RTL's
impulse unit found none in 900 s from a reset (the unit's 512-cycle sweep
comes first), and none from registers at zero with the sweep over, where it
stalled at frame 279 of the roughly 280 that a search and a second frame
need. A direct miter of
the two cut tops of mutant 93 under the same harness stayed undecided: the
reachability run reached frame 733 in 1200 s without an invariant.

Figures
-------

.. list-table::
   :header-rows: 1

   * - sign-off run ``--only lock,design,bench,mutants -j 4``
     - all draw
     - control draw
     - survivors
     - time
   * - ``mutants_before`` on 98378a2
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
     - 0, 93
     - 806 s wall (sign-off gives bench 314 s, mutants 804 s)
   * - ``mutants_after`` on 7fdbaa2
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
     - 0, 93
     - 783 s wall (bench 297 s, mutants 780 s)

Nothing that the check reads (the RTL, the bench, the design description,
sign-off's settings) changed between the runs, and the lock check passed on
both. No bench run was added or changed, so no bench time changes. The release
runs of the bench took 0.8 to 12.4 s each in Verilator.

Not run
-------

* No new bench test, for the reasons above. A test with a core reset shorter
  than 8 cycles would kill mutant 93 but tests a sequence that the interface
  note forbids.
* No bad case of the read-back proof ends in a trace of the RTL after a reset
  (above).
* The reduction of each mutant to its invariant is argued above from the RTL,
  not checked by a tool. No proof of either mutant at the ports was completed.
* ``make mutant-equivalence`` itself was not run. The eqcheck runs above
  called the script directly, and the first one (mutant 0 at the top) ran the
  same job written by hand before the script took it over.
* The bench holds twelve runs, sign-off's limit, so a new test would have had
  to go into an existing run.
