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

The equivalence checker, through ``tools/eqcheck_rtl.sh`` (``make mutant-equivalence``),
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

Proof of mutant 0 with hints
----------------------------

The equivalence checker reads hint files that state a relation between the
registers of two designs and checks every line itself. The relation that
mutant 0 needs is not a pairing, since the RTL's read-back word keeps its last
value while the search is idle and the mutant's is cleared. We therefore lead
the proof through a third design, the RTL with a ghost of the mutant's word and
of its two delayed copies that nothing reads
(``tests/cases/mutant_readback_start_ghost.patch``). The RTL and the ghost
design pair by name. The hints (``tests/cases/mutant_readback_start.lec``) map
the mutant's three registers onto the ghost registers and state the invariants
of the ghost design:

* while the search is idle and a scratch word is pending, the ghost word is zero
* outside the idle state, the ghost word equals the RTL's word
* the first copy agrees except in the idle and done states and the first
  threshold cycle, the second copy except in the idle and done states and the
  first two threshold cycles

``make mutant-readback-proof`` builds the ghost design from the patch and runs
the check at ``impulse_unit`` in mode ``reset``, with free registers, a reset of
8 ``clk`` edges, every input and the macros' read data free in every cycle,
and 4 threads. The hints make the job take ``golden_x: free``, because the
checker runs no chain of designs under ``dont_care``, so an x of the RTL must
agree whatever value it takes. Both links of the chain were proved:

.. list-table::
   :header-rows: 1

   * - run
     - compared at
     - hints
     - verdict
     - time
   * - ``mutant_readback_unit``
     - ``impulse_unit``
     - ``mutant_readback_start.lec``
     - ``EQUIVALENT (exit 0)``, RTL to ghost proved, ghost to mutant proved
       (job written by hand before the script took it over)
     - 42 s wall, 146 s CPU, 0.8 GB
   * - ``mutant_readback_unit_make``
     - ``impulse_unit``
     - the same, from ``make mutant-readback-proof``
     - ``EQUIVALENT (exit 0)``
     - 53 s with the references, 48 s in the checker
   * - ``mutant_readback_weak``
     - ``impulse_unit``
     - without the idle invariant (``make mutant-readback-proof-bad``)
     - ``INCONCLUSIVE (exit 2)``, ghost to mutant not proved
     - 600 s budget
   * - ``mutant_readback_top``
     - ``outhaul_sync``
     - the same hints with hierarchical names
     - ``INCONCLUSIVE (exit 2)``, RTL to ghost proved, ghost to mutant not
       proved in time
     - 1500 s budget
   * - ``mutant_readback_top_unset``
     - ``outhaul_sync``
     - the same, with ``unset_registers: chosen_after_reset``
     - ``INCONCLUSIVE (exit 2)``, the same
     - 900 s budget

The claim of the passing run, as the checker states it::

    mode reset, with registers free (not paired one to one), assuming the run
    starts from a reset, 8 ticks of clk: rst_n=0; control_rule: off; boxes,
    compared at their pins alone: 6

So the mutant's impulse unit cannot be told from the RTL's at the unit's ports
and at the pins of its six SRAMs, from a reset of 8 ``clk`` edges on, under any
inputs. The unit is the only place where the mutant changes the top, and the
top reaches it only through these ports, so the same holds at the top. That
step is argued, not checked by the tool. Glitches on the clock and the reset
are not looked at, as in every job of this block.

At the top the first link (RTL to ghost) was proved within the budget. For the
second link every goal of the hints' relation was proved (64,648 of 64,648),
but the link was still open when the budget ran out, with the registers without
a reset (the interpolators and squarers of the lanes) left without a partner in
a second round. With two clocks no tick of the reset counts, so those registers
power up freely. The top run with ``unset_registers: chosen_after_reset``, which
the checker proposed and which would have weakened the claim, ended the same.

Mutant 93 with the checker
--------------------------

No job on the block's own ports can prove mutant 93, and we know why. In mode
``reset`` the resets are free inputs after the first reset, and a core reset of
one cycle between two ``axi_clk`` edges with a request raised tells the mutant
apart (see Diagnosis). The job file has no rule for the length of a reset, and a
reset cannot be held after the first one either: a job with ``rst_n`` both as
reset and as constant is refused with ``rst_n in both constants and reset would
never leave reset``. A pass of such a job would therefore be a fault of the
checker. The rule can only be stated by a wrapper around the top, which the
next section tries. Its job stayed undecided, so the proof of the request
invariant under 8-cycle resets (Proofs) remains the argument for this mutant.

Mutant 93 under the reset rule
------------------------------

The job compares a wrapper of the top (``tests/cases/mutant_reset_env.v``,
module ``mutant_reset_env``), the same around the RTL, the ghost design and the
mutant. It has the top's ports except ``axi_clk`` and changes two things:

* ``axi_clk`` is made from ``clk`` by the kit's clock gate, enabled by a flop that
  toggles on every ``clk`` edge and has no reset. It rises with every other
  rising edge of ``clk``, in either alignment, as the interface note requires.
  The job then has one clock, which the checker needs to count the ticks of the
  first reset (Tools notes, Boxes of the RTL and the power-up).
* Each reset pin reaches the block through ``reset_length_rule``. The block's
  reset falls with the pin in the same frame. It rises on the first ``clk`` edge
  that finds the pin high, if the pin was low before at least 7 edges of ``clk``
  and 3 of ``axi_clk`` since it fell. Otherwise it stays low until a later low
  stretch of the pin meets the rule.

The lanes, the phase-reference unit and the impulse unit are boxes
(``EQ_BOXES``), so their outputs are free and their inputs are compared in every
frame. ``test_mode`` and ``scan_en`` are held at 0, the functional mode.

The rule hides no legal sequence. A reset held for 8 ``clk`` cycles has at least
8 ``clk`` edges between its fall and its rise, counting one that comes with the
rise, and 4 of them are ``axi_clk`` edges, so it always passes. Its release then
moves from the pin's rise to the next ``clk`` edge. The checker leaves free
whether a flop takes an edge that comes with the end of its clear, so the block
may take that edge as its first after the release. Between the pin's rise and
that edge no register of either design changes, and every register that the
reset clears holds its reset value, so no port can tell the two release times
apart. With ``test_mode`` at 0 no reset pin reaches a port through logic alone.

The rule admits no reset that the block would see as shorter than 7 ``clk``
edges and 3 ``axi_clk`` edges, and the ``axi_clk`` count keeps the request
argument of the Diagnosis intact, since the AXI side drops its request at its
third edge. It does let through resets of 7 ``clk`` edges that start between two
edges, one edge short of the note, which only widens the claim. A rule that lets
through one-cycle resets must fail (below).

The hints (``tests/cases/mutant_axi_reset_first_stage.lec``) lead through the
RTL with a ghost of the mutant's two stages beside ``u_axi_reset_core``'s own
(``tests/cases/mutant_axi_reset_first_stage_ghost.patch``). They map the mutant's
stages onto the ghost's and state twelve invariants of the ghost design: where
the stages may differ (in reset, and in the cycle after it with the register
file idle and ``request_seen`` low), that the AXI side is quiet from the rule's
release to the end of the handshake reset, and how far a counted reset has got
(``handshake_rst_n`` low after one edge, ``core_live`` low after two, the AXI
side's request low after three ``axi_clk`` edges). The job runs in mode
``reset`` with ``unset_registers: coupled``, ``golden_x: free`` and 4 threads.

.. list-table::
   :header-rows: 1

   * - run
     - wrapper
     - verdict
     - time
   * - ``mutant_reset_proof``
     - rule of 8 edges (7 ``clk`` and 3 ``axi_clk`` before the release)
     - ``INCONCLUSIVE (exit 2): budget-exhausted the search reached the end of its
       wall budget; no-proof no relation between the registers was found``
     - 480 s budget, 474 s wall, 2,293 s CPU, 0.7 GB
   * - ``mutant_reset_proof_short``
     - rule of 1 edge (``RESET_EDGES=1``)
     - ``NOT-EQUIVALENT (exit 1)``, ``the designs differ at
       u_block.u_impulse.step_request in frame 25917``
     - 102 s wall, 167 s CPU, 0.9 GB

In the bad case the pin ``rst_n`` is low for one frame and the block's reset for
three frames, which hold one ``clk`` edge. Eleven frames later the two designs
drive different step requests into the impulse unit. The hints are not taken
there (``u_core_rule.clk_low[3] names no net``), since a rule of one edge reads no
count and its counters are dropped, so the trace comes from the checker's own
search. In the run with the rule of 8 edges that search ended with
``no trace: no run was found that reaches a case in which the designs part``.

In the undecided run the link from the RTL to the ghost was proved. Of the link
from the ghost to the mutant the checker proved 2,843 of 2,951 goals and left the
rest ``not decided``: the next state of the register file's registers that read
``core_axi_rst_n`` (``bridge_read_data``, ``bridge_response``, ``core_address``,
``core_data``, ``core_write``, ``orphan``, ``state``) and of every invariant. The
same job with an earlier set of invariants and a budget of 900 s ended the same
after 862 s. On a copy of the job with the RTL in place of the mutant and stubs in
place of the units, the equivalence checker's list of open goals shows eight
of the invariants as proved over one step, those on the rule's counts, the core's reset synchronizer and the
stages in reset. It lists the four that carry the quiet AXI side through the
release and the cycle after it as not shown, without a state. Three of them tie a
state of the core's clock to registers of the AXI side, which run on the gated
clock, and the fourth rests on one of those. None of the eight shown does. Lines
of the same kind passed in seconds on a job that holds only the two reset
synchronizers of the core, ``u_axi_reset_core`` and two flops that read it, so what
stays open is the part on the AXI side. All twelve hold over one step in Yosys on the ghost
design alone, after a first step that settles the sampled values.

Earlier forms of the job, all with the same boxes and held inputs:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - verdict
   * - ``mutant_reset_first``
     - ``axi_clk`` from a flop on the falling edge of ``clk`` and an AND gate, a rule
       clocked by ``clk`` gated with the pin, no hints, 300 s
     - ``INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up
       its share at 246 s; no-proof no relation between the registers was found``,
       with ``u_axi_reset_core.first_stage``'s clear named as the point that differs
   * - ``mutant_reset_unseen``
     - ``axi_clk`` and rule as above, hints, ``unset_registers: unseen``
     - ``NOT-EQUIVALENT (exit 1): power-up-shows ... the golden alone may show its
       power-up, and then differs from itself``, after 23 s
   * - ``mutant_reset_coupled``
     - ``axi_clk`` as above, a rule whose flag was cleared by logic of the pin and of
       its count, hints, ``unset_registers: coupled``, 420 s
     - ``INCONCLUSIVE (exit 2)``, the same words, with the invariants and the
       register file's goals ``not decided``, then the rule's registers
   * - ``mutant_reset_long``
     - the final wrapper, an earlier set of invariants, 900 s
     - ``INCONCLUSIVE (exit 2): no-proof no relation between the registers was
       found`` after 862 s
   * - ``mutant_reset_short_plain``
     - the final wrapper with ``RESET_EDGES=1``, no hints
     - ``NOT-EQUIVALENT (exit 1)`` after 125 s, at the impulse unit's
       ``step_request`` pin

A pass here would have proved the two designs equal at the ports of the wrapper
and at every pin of the three units. The units are the same in both designs and
see the same pins, so the step to the top would be the argument of Proof of
mutant 0 with hints, with the top's ``axi_clk`` and reset pins under the rule.

Not run in this round
---------------------

* ``make mutant-equivalence`` (both mutants at the top without hints), which
  still ends undecided, as above.
* A hint proof at the top that passes, and the check of mutant 0 against a copy
  that really differs (the bad case weakens the hints instead).
* The targets ``mutant-reset-proof`` and ``mutant-reset-proof-bad`` were not
  added, because the proof of mutant 93 under the reset rule did not decide. Its
  runs called the equivalence script of ``tools/`` with the settings of that section, on RTL
  lists with the wrapper added (``build/mutants/reset_env``).
* The wrapper holds ``test_mode`` at 0, so scan test with the synchronizers
  bypassed is not covered, and no run compared the top itself under the rule.
* Sign-off was not run. Its mutant draw is unchanged and both mutants stay in it.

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
  not checked by a tool. Mutant 0 was later proved at the ports of the impulse
  unit (Proof of mutant 0 with hints), mutant 93 at no ports.
* ``make mutant-equivalence`` itself was not run. The equivalence checker runs above
  called the script directly, and the first one (mutant 0 at the top) ran the
  same job written by hand before the script took it over.
* The bench holds twelve runs, sign-off's limit, so a new test would have had
  to go into an existing run.
