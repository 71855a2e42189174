Survivors of the mutant check
=============================

Sign-off's mutant check draws 30 mutants over all modules and 20 in control
logic. On the frozen RTL (commit 98378a2) two survive, and neither can be
killed by a test of the bench. We show instead that no sequence at the ports
within the rules of the interface note (Clocks and resets) tells either from
the RTL. The RTL and the bench were not changed, and both mutants stay in the
draw.

The equivalence checker proves mutant 0 equal to the RTL at the top's ports
(Proof of mutant 0 with hints), and mutant 93 at the ports of the part that
it changes, with a condition on the request that property directed
reachability proves on the top (Mutant 93 at the ports of the part it
changes). The step from those ports to the top's is an argument, given in
that section.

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

The equivalence checker, through the equivalence script of ``tools/``
(``make mutant-equivalence``), ended undecided on both mutants, because a register really differs and the
checker finds no relation between the registers. The Tools notes (RTL against a
changed copy of the RTL) give the jobs, and the checker's own lines are in
``tools/mutant_verdicts.txt`` under the run ``mutant_equivalence``:

.. list-table::
   :header-rows: 1

   * - mutant
     - compared at
     - budget
     - result
   * - 0
     - ``outhaul_sync``
     - 900 s, 4 threads
     - undecided, no relation between the registers found
   * - 0
     - ``impulse_unit``
     - 300 s, 4 threads
     - undecided, with ``readback_word`` named as a register that differs and no
       run found in which a port shows it
   * - 93
     - ``outhaul_sync``
     - 600 s, 3 threads
     - undecided when the budget ran out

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

Both proofs below start from a reset of the design, with free registers, and
take every input and every SRAM's read data free in every cycle. Because the
checker runs a chain of designs only when an x of the RTL must agree whatever
value it takes, the script sets that stricter reading whenever hints are given.

At the impulse unit
~~~~~~~~~~~~~~~~~~~

``make mutant-readback-proof`` builds the ghost design from the patch and runs
the check at ``impulse_unit`` with a reset of 8 ``clk`` edges and 4 threads. The
unit's six SRAMs are compared at their pins.

.. list-table::
   :header-rows: 1

   * - run
     - compared at
     - hints
     - result
     - time
   * - ``mutant_readback_unit``
     - ``impulse_unit``
     - ``mutant_readback_start.lec``
     - equivalent, both links of the chain proved (job written by hand before
       the script took it over)
     - 42 s wall, 146 s CPU, 0.8 GB
   * - ``mutant_readback_unit_make``
     - ``impulse_unit``
     - the same, from ``make mutant-readback-proof``
     - equivalent
     - 53 s with the references, 48 s in the checker
   * - ``mutant_readback_weak``
     - ``impulse_unit``
     - without the idle invariant (``make mutant-readback-proof-bad``)
     - undecided when the budget ran out, ghost to mutant not proved
     - 600 s budget
   * - ``mutant_readback_top``
     - ``outhaul_sync``, no boxes
     - the same hints with hierarchical names
     - undecided when the budget ran out, RTL to ghost proved, ghost to mutant
       not proved in time
     - 1500 s budget
   * - ``mutant_readback_top_unset``
     - ``outhaul_sync``, no boxes
     - the same, with registers without a reset taken as set after the reset
     - undecided, the same
     - 900 s budget

So the mutant's impulse unit cannot be told from the RTL's at the unit's ports
and at the pins of its six SRAMs, from a reset of 8 ``clk`` edges on, under any
inputs. The checker's lines are in ``tools/mutant_verdicts.txt``.

The first top runs failed on the lanes. Every goal of the hints' relation was
proved (64,648 of 64,648), but the link from the ghost to the mutant was still
open when the budget ran out, with the registers without a reset (the
interpolators and squarers of the lanes) left without a partner in a second
round. The run that took those registers as set after the reset, which the
checker proposed and which would have weakened the claim, ended the same.

At the top
~~~~~~~~~~

The top job now keeps the lanes and the phase-reference unit as boxes
(``EQ_BOXES``), so their registers without a reset drop out of the search. The
hints are the unit's, with each name moved into ``u_impulse``, and make writes
them from the unit's file. The job compares both clocks and both resets and
holds ``scan_en`` at 0. ``test_mode`` is free. ``axi_control`` stays in the job,
so the AXI ports are compared directly.

A box stands for a unit that is the same in both designs. Its outputs are free
inputs of the job, the same in both designs, and its inputs are compared in
every cycle. A pass therefore shows that the two tops agree at their ports and
at every pin of the two lanes and the phase-reference unit. Since the mutant
changes only the impulse unit, the boxed units are equal copies, and equal
copies that receive equal inputs from the same start give equal outputs. The
tops therefore agree at their ports with the units in place, provided the
registers without a reset inside a boxed unit power up alike in both designs,
which is the meaning of comparing two designs with the same unit.

With two clocks the checker counts no clock edge inside the reset. Its claim
then starts from any state of the registers once both resets are asserted
together, so it covers the state after a reset of the interface note's 8
``clk`` cycles as well. After that first reset both reset pins are free inputs.

.. list-table::
   :header-rows: 1

   * - run
     - boxes
     - hints
     - result
     - time
   * - ``mutant_readback_top_control``
     - lanes, phase reference, ``axi_control`` (10 with the SRAMs)
     - top hints
     - equivalent, both links proved
     - 33 s wall, 98 s CPU
   * - ``mutant_readback_top_lanes``
     - lanes, phase reference (9 with the SRAMs)
     - top hints
     - equivalent, both links proved
     - 27 s wall, 56 s CPU
   * - ``mutant_readback_top_weak``
     - lanes, phase reference
     - without the idle invariant
     - undecided when the 300 s budget ran out, no relation found
     - 296 s wall
   * - ``mutant_readback_top_make``
     - lanes, phase reference
     - ``make mutant-readback-top-proof``
     - equivalent
     - 29 s
   * - ``mutant_readback_top_make_bad``
     - lanes, phase reference
     - ``make mutant-readback-top-proof-bad``
     - undecided when the 300 s budget ran out, so the bad case passes
     - 298 s

``make mutant-readback-top-proof`` passes only when the checker answers
equivalent (exit 0) within a 300 s budget on 3 threads, and the whole target is
stopped after 600 s. Undecided, a time-out or any other end fails it.
``make mutant-readback-top-proof-bad`` drops the idle invariant and passes only
when the checker itself answers not equivalent or undecided within the same
budget. On this branch it ends undecided, as the unit's bad case does. A
refused job, a crash, a time-out of the target or an equivalent answer fails
it. Both targets read the verdict through the tools' make include, which
compares the script's exit code with the one that the verdict line states.
``make mutant-readback-proof`` still passes with that change (run
``mutant_readback_unit_boxes_tools``).

Each target was seen to fail once. With the weakened hints copied over its own,
``make mutant-readback-top-proof`` ended undecided at its budget and failed
(``mutant_readback_top_make_swapped``). With the full hints copied over the
weakened ones, the bad case was answered equivalent and failed
(``mutant_readback_top_make_bad_swapped``). The proof passed again in 28 s once
its own hints were back (``mutant_readback_top_make_again``).

The undecided weak run took 1,956 s of CPU in 296 s on a job file that asked
for 3 threads, so the checker's workers outrun that setting, and that run used
more than the three cores that this round was given. Every later run of this
round, the make targets included, was held to three cores with ``taskset``.

Mutant 93 with the checker
--------------------------

No job on the block's own ports can prove mutant 93, and we know why. From
the first reset on, the resets are free inputs, and a core reset of one cycle
between two ``axi_clk`` edges with a request raised tells the mutant apart (see
Diagnosis). The job file has no rule for the length of a reset, and a reset
cannot be held after the first one either, since the checker refuses a job that
names ``rst_n`` both as reset and as held input. A pass of such a job would
therefore be a fault of the checker. The rule can only be stated by a wrapper
around the top, which the next section tries. Its job stayed undecided, so the
proof of the request invariant under 8-cycle resets (Proofs) remains the
argument for this mutant.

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
side's request low after three ``axi_clk`` edges). The job starts from a reset of
8 ``clk`` edges with 4 threads, ``EQ_UNSET`` set so that paired registers without
a reset power up alike in both designs, and the stricter reading of an x that
hints need.

.. list-table::
   :header-rows: 1

   * - run
     - wrapper
     - result
     - time
   * - ``mutant_reset_proof``
     - rule of 8 edges (7 ``clk`` and 3 ``axi_clk`` before the release)
     - undecided when the budget ran out, no relation between the registers
       found
     - 480 s budget, 474 s wall, 2,293 s CPU, 0.7 GB
   * - ``mutant_reset_proof_short``
     - rule of 1 edge (``RESET_EDGES=1``)
     - not equivalent, with a trace in which the two designs drive different
       step requests into the impulse unit at frame 25,917
     - 102 s wall, 167 s CPU, 0.9 GB

In the bad case the pin ``rst_n`` is low for one frame and the block's reset for
three frames, which hold one ``clk`` edge. Eleven frames later the two designs
drive different step requests into the impulse unit. The hints are not taken
there, since a rule of one edge reads no count and its counters are dropped, so
the checker refuses the line that names ``clk_low``, and the trace comes from its
own search. In the run with the rule of 8 edges that search found no run in which
the designs part.

Earlier forms of the job, all with the same boxes and held inputs:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``mutant_reset_first``
     - ``axi_clk`` from a flop on the falling edge of ``clk`` and an AND gate, a rule
       clocked by ``clk`` gated with the pin, no hints, 300 s
     - undecided at 246 s, no relation found, with the clear of
       ``u_axi_reset_core.first_stage`` named as the point that differs
   * - ``mutant_reset_unseen``
     - ``axi_clk`` and rule as above, hints, and registers without a reset
       required to stay unseen
     - not equivalent after 23 s, because the RTL alone shows its power-up
   * - ``mutant_reset_coupled``
     - ``axi_clk`` as above, a rule whose flag was cleared by logic of the pin and
       of its count, hints, paired registers powering up alike, 420 s
     - undecided when the budget ran out, with the invariants and the register
       file's goals open, then the rule's registers
   * - ``mutant_reset_long``
     - the final wrapper, an earlier set of invariants, 900 s
     - undecided after 862 s, no relation found
   * - ``mutant_reset_short_plain``
     - the final wrapper with ``RESET_EDGES=1``, no hints
     - not equivalent after 125 s, at the impulse unit's ``step_request`` pin

A pass here would have proved the two designs equal at the ports of the wrapper
and at every pin of the three units. The units are the same in both designs and
see the same pins, so the step to the top would be the argument of At the top
(Proof of mutant 0 with hints), with the top's ``axi_clk`` and reset pins under
the rule.

What stays open in mutant 93
----------------------------

This section and the next two record the attempts to prove mutant 93 in one job at
the ports of a wrapper of the whole top. They stayed undecided, and still do. The
proof that closed the mutant came later and takes another route (Mutant 93 at the
ports of the part it changes).

The last record read the undecided run as four invariants that carry the quiet
AXI side through the release and could not be shown over one step. That reading
was wrong. We ran the same job with the RTL in place of the mutant, with the
same wrapper, ghost design, hints and invariants. The link from the ghost to the
candidate was proved in 3 s. We read that as proof that the twelve invariants are
inductive for the checker, which the runs of What the invariants give (below) show
to be wrong. The checker's one-step listing of open goals prints
the same failing states for that passing job as for the mutant's, so those
states are no sign of a weak invariant.

What the mutant's job leaves open is the register file. The step proves 2,843
of 2,951 goals. The first one it cannot show is the next state of
``bridge_response[0]``, and the rest of the registers that read
``core_axi_rst_n`` stay open with it (``state``, ``orphan``, ``core_write``,
``core_address``, ``core_data``, ``bridge_response``, ``bridge_read_data``). The
invariants already confine the difference of the two second stages to the idle
state with ``request_seen`` low, where none of these registers loads. The mutant's
netlist differs from the RTL's in the mutated flop alone, and with the RTL as
candidate the same registers pair at once.

The runs that tried to close this point, each on the committed wrapper unless
noted, with 3 threads held to three cores:

.. list-table::
   :header-rows: 1

   * - run
     - change to the job
     - result
   * - ``mutant_reset_counted``
     - a trial wrapper whose counts follow the block's own reset instead of the
       pin, 780 s budget (not kept)
     - undecided when the budget ran out, the same open goals
   * - ``mutant_reset_control``
     - the RTL in place of the mutant, with the trial wrapper
     - equivalent in 3 s
   * - ``mutant_reset_control_pin``
     - the RTL in place of the mutant, with the committed wrapper
     - equivalent in 3 s
   * - ``mutant_reset_core_only``
     - only the four invariants of the core side
     - undecided, ``bridge_response[0]`` not shown
   * - ``mutant_reset_one_inv``
     - only the invariant of the core synchronizer
     - undecided, ``bridge_response[0]`` false under the weaker relation, as it
       should be
   * - ``mutant_reset_window``
     - the two second stages stated equal outside the idle and acknowledge
       states, as an extra invariant
     - undecided, ``bridge_response[0]`` not shown
   * - ``mutant_reset_same``
     - the two second stages stated equal everywhere, which is false
     - undecided, the same
   * - ``mutant_reset_cutpoints``
     - cut points on the decoded response, the read values and the bridge address
     - undecided, the same
   * - ``mutant_reset_cuts``
     - cut points on ``take_request``, ``next_state`` and ``answer_due``
     - undecided, with ``next_state`` and ``answer_due`` reported as not the
       same in the two designs
   * - ``mutant_reset_cross_two``
     - ``state`` and ``orphan`` stated equal in the ghost and the mutant
     - undecided, those two invariants proved, the pairs still open
   * - ``mutant_reset_cross``
     - every register of the cluster stated equal in the ghost and the mutant
     - undecided, all seven invariants proved (2,857 of 2,965 goals), the pairs
       still open
   * - ``mutant_reset_maps``
     - the cluster mapped onto the ghost's registers in place of pairs by name
     - undecided, the same
   * - ``mutant_reset_maps_cross``
     - mappings and the equal-register invariants together
     - undecided, the same
   * - ``mutant_reset_renamed``
     - the ghost's cluster renamed, mapped from the RTL, and stated equal to the
       mutant's
     - undecided, RTL to ghost proved, the first open goal moves to the
       ``freq_write`` pin of lane 1
   * - ``mutant_reset_cross_false``
     - a false invariant across the designs (the mutant's first stage equal to
       the RTL's)
     - left open, so such invariants are read as written
   * - ``mutant_reset_steps``
     - a step budget of 10^9
     - undecided, the step budget ran out after 36 s
   * - ``mutant_reset_search_moved``
     - the search for moved registers only
     - undecided, the registers did not move like gates
   * - ``mutant_reset_search_points``
     - one sweep over the compare points
     - refused, since that search takes no hints
   * - ``mutant_reset_race_hold``
     - an edge never taken as a clear ends, for the diagnosis only (it would
       weaken the claim)
     - undecided, ``bridge_response[0]`` not shown

The runs used hint files written beside the jobs from the committed one, with
short word names, and the job inputs of ``mutant_reset_proof`` built again on
this branch. Neither is kept, since none of them decided. The checker's lines
for each run are in ``tools/mutant_verdicts.txt``.

To search faster we cut the problem down to a job of ``control_regs`` alone, with
the core's reset synchronizer, a request flop that the core reset clears, and the
RTL, mutant and ghost forms of ``u_axi_reset_core`` around it. A run takes a few
seconds. It shows the same open step with the same kind of invariants, and proves
with the RTL as candidate. Removing readers of ``core_axi_rst_n`` one at a time
left ``state[0]`` open with ``take_request`` as the only reader. When the checker is
told that a register never takes the edge at which its clear ends, the hints
prove the small job, whole or cut down.

.. list-table::
   :header-rows: 1

   * - run
     - job
     - result
   * - ``mutant_reset_regs_job``
     - register file alone, mutant against RTL through the ghost
     - the hints leave ``bridge_response[0]`` open, and the checker's own
       search then finds the small designs equivalent
   * - ``mutant_reset_regs_control``
     - the same with the RTL as candidate
     - equivalent through the hints
   * - ``mutant_reset_regs_take``
     - ``core_axi_rst_n`` read by ``take_request`` alone
     - the hints leave ``state[0]`` open
   * - ``mutant_reset_regs_take_race_hold``
     - the same, with no edge taken as a clear ends
     - equivalent through the hints
   * - ``mutant_reset_regs_race_hold``
     - the whole register file, with no edge taken as a clear ends
     - equivalent through the hints
   * - ``mutant_reset_race_hold_cleared``
     - the block's job with no edge taken as a clear ends, and the cleared
       registers stated during the core reset
     - undecided, ``bridge_response[0]`` not shown

So one cause is the edge at which the core reset's clear ends. The checker lets
each register either take that edge or not, and does not hold a register of the
ghost and its partner in the mutant to the same choice. In the chip that clear
comes from the second stage of ``u_core_reset``, a flop on the same clock, so it
ends a clock-to-output delay after the edge and no register takes the edge,
which the removal checks of sign-off's timing cover. Telling the checker so is a
weakening in its own terms, and its verdict names it, so no make target uses
it. It is also not enough for the block's job, which stays open with it, so the
block holds a second cause that the small job lacks. That cause does not lie in
the invariants, which still prove on the block's control job with the edge held
(``mutant_reset_control_hold``), nor in bus traffic, since the block's job stays
open with ``axi_awvalid``, ``axi_arvalid`` and ``axi_wvalid`` held at 0, with and
without the edge held (``mutant_reset_quiet_bus``, ``mutant_reset_quiet_bus_hold``).

So the cause is not the reset rule nor the invariants. The checker does not
carry the pairs of a register cluster whose next state reads a register that
differs between the designs, even when invariants that it proves make the
cluster equal. In the small job that comes from the edge at which the core
reset ends, and in the block from that and a second cause not found. Neither a
longer budget nor the other settings in its help change that. Two ways forward were not tried. One is a ghost design with a
second register file that reads the mutant's stages, mapped one to one onto the
mutant's, with the ghost's own register file stated equal to it. Its registers
without a reset would need a start shared with the RTL's. The other is to prove
the register file's part by the property route of Proofs.

The claim was not weakened. The rule, the boxes, the held ``test_mode`` and
``scan_en``, and the reset of 8 ``clk`` edges are those of ``mutant_reset_proof``,
and the trial wrapper of ``mutant_reset_counted`` counts only the edges that the
block's own reset sees, which still admits every reset of the note's length.

A chain through a selecting design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We then split the hard link in two. The selecting design
(``tests/cases/mutant_axi_reset_first_stage_select.patch``) is the RTL with the
ghost's two stages, and its register file reads a selected level. Outside the idle
state with ``request_seen`` low, and with ``handshake_rst_n`` high, it reads the
mutant's second stage, where the invariants make the two stages agree. Elsewhere it
reads the RTL's own. The register file's three readers of ``core_axi_rst_n`` are the
only change, apart from the ports that carry the mutant's level to it.

* RTL to the selecting design. The job runs through the ghost design, states the
  twelve invariants on it and maps the selecting design's copy of the mutant's
  stages onto the ghost's (``tests/cases/mutant_axi_reset_first_stage_select.lec``).
  In every state that the invariants allow, the selected level equals the RTL's, so
  no pair of the register file sees different inputs.
* Selecting design to the mutant. The committed hints, with the selecting design as
  golden and as middle design. The selected level differs from the mutant's only
  where no register reads it.

The equivalence script takes one middle design, so each link ran as a job of its own.
Equivalence is transitive, so two passing links would have closed the chain. Every
job kept the claim of ``mutant_reset_proof``: the same wrapper and rule, the units as
boxes, ``test_mode`` and ``scan_en`` held at 0, the reset of 8 ``clk`` edges, paired
registers without a reset powering up alike, and every edge at which a clear ends
taken either way. The jobs ran on 3 threads held to three cores.

.. list-table::
   :header-rows: 1

   * - run
     - job
     - result
   * - ``mutant_chain_control``
     - the RTL against itself through the ghost design, to check the set-up
     - equivalent in 5 s
   * - ``mutant_chain_link1_first``
     - RTL to the selecting design, its copy of the stages left to pair by name
     - undecided at 219 s, that copy without a partner
   * - ``mutant_chain_link1``
     - RTL to the selecting design, 240 s budget
     - undecided when the budget ran out, 2,847 of 2,955 step goals proved, the
       register file's cluster and all twelve invariants not decided
   * - ``mutant_chain_link2``
     - selecting design to the mutant, 240 s budget
     - undecided when the budget ran out, 2,843 of 2,951 step goals proved, the
       same cluster not decided
   * - ``mutant_chain_link1_plain``
     - the selecting design with the RTL's level in both arms (diagnosis)
     - equivalent in 5 s
   * - ``mutant_chain_link1_no_handshake``
     - the selection without the ``handshake_rst_n`` term (diagnosis, 20 s)
     - undecided, the same open goals

So the chain does not close. Its first link stays open in the same way as the old
link, although there the two register files read equal levels in every state that the
invariants allow. The inputs that differ in the old link are therefore not the cause.

What the invariants give
~~~~~~~~~~~~~~~~~~~~~~~~

The last record took the control job, with the RTL as candidate, as proof that the
checker holds the twelve invariants. That reading was wrong. The checker passes over
invariants that a link does not need. The ghost design against itself passes in 4 s
with the hints credited (``mutant_chain_self``), and so does the same job with a false
invariant added, ``core_live`` always high (``mutant_chain_self_false``). With the RTL
as candidate no pair depends on the invariants, so its pass says nothing about them.

The checker's one-step listing of that job shows all twelve as not shown, with the
remark that they are too weak or want more time. It gives no state for them, and it
lists every invariant of a set once one of them is not shown, so we grew the set one
invariant at a time (``mutant_chain_self_subsets``). Numbered by their order in the
hint file:

.. list-table::
   :header-rows: 1

   * - invariants
     - one-step listing
   * - 1, 3, 7 to 12 (the first stages, the order of the core reset's stages, the
       rule's counts and what they imply)
     - all shown
   * - any of 2 (where the second stages may differ), 4, 5 and 6 (the AXI side
       quiet from the release to the end of the handshake reset) added
     - none shown
   * - the same with no edge taken as a clear ends (diagnosis only)
     - none shown
   * - all twelve with the kit's clock gate read as an enable, with and without an
       edge taken as a clear ends (diagnosis only)
     - none shown

The twelve are nevertheless inductive in a plain model of the design. We built the
ghost design in the wrapper with Yosys, with the lanes, the phase reference and the
impulse unit cut out and their outputs free, the kit's clock gate modelled as a latch and an AND gate, and every
flop and clear turned into logic of one fast clock. SAT then proves that a state which
meets the twelve meets them again one ``clk`` period later
(``mutant_chain_model``). That holds with the reset pins free to change at every
half period and with the clock gate's enable free in every period. Leaving one
invariant out of the assumption gives a counterexample at once, so the check is live.
The model was a diagnosis and is not kept.

We then gave the model the freedoms that the checker takes at a clear. In one form no
flop takes the edge at which its clear ends. In the other each flop chooses for itself
at every such edge, so a synchronizer stage may leave reset while the flop that drives
its clear has not. With the reset pins free at every half period, the twelve stayed
inductive in both forms (``mutant_chain_model_races``).

In the checker, with no edge taken as a clear ends (diagnosis only), the set grows
further once the clears are stated. These are shown together with the eight: every
register of the AXI side that ``axi_rst_n`` clears is at its reset value while the AXI
reset synchronizer's second stage is low, that synchronizer's stages are low while the
AXI rule holds its reset and leave reset in order, the core reset's stages hold the
register file idle and the second stages low, and ``handshake_rst_n`` and ``core_live``
are low from the core rule's release until the core synchronizer's second stage rises
(``mutant_chain_self_clears``, 20 invariants). The AXI side's quiet state after the
release, and with it the invariants that need it, is still not shown. With every edge
taken either way, as the claim requires, the clear of the AXI reset synchronizer under
the AXI rule is not shown either.

As far as these runs show, the open part of mutant 93 lies in the checker's step and
not in the design or the invariants. The step does not establish the
invariants that carry the AXI side through the release and bound the window of the
second stages, and every link that needs them stays open: the old link, both links of
the chain, and the earlier forms that stated the cluster equal across the designs. This
is the second cause that the last record could not find. The first cause, the edge at
which the core reset's clear ends, is separate and still applies to the small job.

Two further tries did not change this. Invariants keyed on the core count and on the
toggle flop of the AXI clock, in place of the AXI count, are inductive in the model
even with a clear that acts half a period late, but the checker showed only five of
them together (``mutant_chain_self_clock_keyed``). Mapping the rules' flops across
the designs changed nothing, and the checker refuses a name for the second value that
it reports for the core rule's flop, since no net has that name.

The other way named in the last record, a ghost with a second register file that reads
the mutant's stages, was not built. It would need the ghost's two register files stated
equal by invariants over the same window, which is the kind of statement the step does
not establish, and the payload registers of the second file, which have no reset,
would power up apart from the RTL's.

Mutant 93 at the ports of the part it changes
---------------------------------------------

The jobs above carry the whole top, so the checker has to find for itself why
the AXI side is quiet while the core leaves reset, and it never did. This proof
leaves the AXI side out, states its quiet state as a condition on the
request, and proves that condition on the RTL's top with another tool. Runs
``mutant_cluster`` to ``request_gate_invariant`` of ``runs/runs.csv``, on the
development build of commit 85012cb and on 8f79f06, which differs from it only
in how the make target names one setting.

The part and its gate
~~~~~~~~~~~~~~~~~~~~~

Mutant 93 changes only ``u_axi_reset_core``, and the register file
``u_control.u_control_regs`` is the only reader of its level ``core_axi_rst_n``.
The wrapper ``mutant_axi_reset_cluster`` (``tests/cases/mutant_axi_reset_cluster.v``)
holds the core's reset synchronizer ``u_core_reset``, ``u_axi_reset_core`` and the
register file. Its ports are ``clk``, ``rst_n``, ``axi_aresetn``, ``test_mode``, the
synchronized ``core_rst_n`` and every port of the register file that the rest of
the top drives or reads, so ``core_axi_rst_n`` stays inside. The mutant's copy
names the mutant's synchronizer for ``u_axi_reset_core`` and is otherwise the same.

The bridge request reaches the register file through ``mutant_request_gate``
(``tests/cases/mutant_request_gate.v``): two flops that ``core_rst_n`` clears, the
first loading 1 and the second the first, and the request passed only while the
second is high. The gate is therefore shut during every core reset, however short,
and until the second ``clk`` edge after the clear ends.

Two proofs
~~~~~~~~~~

1. The equivalence checker proves the RTL's and the mutant's wrapper equal at
   the wrapper's ports (``make mutant-reset-cluster-proof``, 4 s, no hints). After
   a first reset of 8 ``clk`` edges every input is free in every frame, ``rst_n`` and
   ``test_mode`` included, so core resets of any length, and resets that come
   straight from the pin, are covered. Each register may take or skip the edge at
   which its clear ends, independently in the two designs. Paired registers
   without a reset power up alike in both designs.
2. Property directed reachability proves on the RTL's top that the gate never
   changes the request while the core is out of reset: whenever ``core_rst_n`` is
   high and the gate is shut, the request is low (``make mutant-invariants``,
   ``tests/formal/request_gate_harness.sv``, from any start of the registers). The
   harness is that of the request invariant in Proofs, with the gate added: the
   lanes, the phase reference and the impulse unit cut out with their outputs free,
   ``test_mode`` any constant, ``axi_clk`` rising with every other ``clk`` edge,
   both resets low at the start, each changing only while ``clk`` is low and rising
   only after 8 ``clk`` edges low.

Each was seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - proof 1 with the gate open in both designs (``make
       mutant-reset-cluster-proof-bad``, the target's own bad case)
     - not equivalent, a difference at ``lane0_freq_tag[1]`` in frame 20: a core
       reset ends while the request is up, the mutant's first stage has sampled
       ``axi_aresetn`` during the reset, and its register file takes the request one
       cycle before the RTL's
   * - proof 1 with the open gate in place of the gate
     - fails (``mutant_cluster_swapped``)
   * - the bad case with the gate in place of the open one
     - fails, since the checker answers equivalent (``mutant_cluster_swapped``)
   * - proof 2 with resets of one cycle (``make mutant-invariants-bad``)
     - a trace in frame 1041 by bounded model checking: a one-cycle core reset that
       the AXI side misses, with its request up after the gate shut

From the wrapper to the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~

No tool joins the two proofs; the step is this argument. Take any sequence at
the top's ports within the interface note's rules, and the RTL's and the
mutant's tops started alike. Everything outside the wrapper is the same in both
tops and reads only the pins and the wrapper's ports. Suppose the wrapper's ports
first differ between the two tops at frame t. Up to t the rest of the top has seen
the same values in both, so the wrapper's inputs agree in both tops through t, and
so do the gate's flops, which read only ``clk`` and ``core_rst_n``. By proof 2 on
the RTL's top, whenever ``core_rst_n`` was high the gate passed the request
unchanged. Whenever it was low, ``request_seen``, the register file's only reader
of the request, was held in its clear. The recovery and removal checks of
sign-off's timing keep that flop from taking an edge at which its clear ends: in
the functional mode the clear comes from ``u_core_reset``'s second flop, and in the
shift mode from the pin, which is timed at its input delay on ``clk``. So the
request is read only at edges where the gate passed it, and each top's part behaves as its
gated wrapper on the same inputs, and by proof 1 those agree through t, which
contradicts the choice of t. The two tops therefore agree at every port.

What the claim does not cover:

* The step above is reasoning written here, not a tool's result.
* Proof 2 holds ``test_mode`` constant, as the two modes do, and lets the resets
  change only while ``clk`` is low. A reset that falls while ``clk`` is high clears the
  same flops before the same next edge, and a release is timed as above. Proof 1
  needs neither.
* Like every mutant proof here, it compares RTL, before the scan chains are
  stitched, and takes registers without a reset as powering up alike.
* The proof shows that no legal sequence tells mutant 93 from the RTL. No bench
  test can kill it, so it still survives sign-off's mutant check and stays in the
  draw.

``make mutant-equivalence``, the job of both mutants at the top's ports without
hints or wrappers, was not changed and still ends undecided.

In the clean ``make signoff`` of release 1.6 (run ``release_1_6``), ``make
mutant-reset-cluster-proof`` and its bad case passed, and ``make
mutant-invariants`` proved the request gate's condition with the other two
(``runs/release_1_6.rst``).

Not run in this round
---------------------

This list is that of the round before the cluster proof. Since then ``make
mutant-readback-top-proof`` and its bad case run in ``make signoff`` (commit
3aac227), and so do ``make mutant-reset-cluster-proof`` and its bad case (commit
8f79f06).

* ``make mutant-equivalence`` (both mutants at the top without hints), which
  still ends undecided, as above.
* The check of mutant 0 against a copy that really differs (the bad cases
  weaken the hints instead).
* The targets ``mutant-reset-proof`` and ``mutant-reset-proof-bad`` were not
  added, because neither the single link nor the chain through the selecting design
  decided. So no chain was run with ``RESET_EDGES=1`` or with a hint or middle
  design broken on purpose. The runs called the equivalence script of ``tools/`` with
  the settings of that section, on RTL lists with the wrapper added
  (``build/mutants/reset_env``).
* The chain was not run as one job. The checker takes two middle designs in one
  chain (Tools notes), but the equivalence script takes one.
* The wrapper holds ``test_mode`` at 0, so scan test with the synchronizers
  bypassed is not covered, and no run compared the top itself under the rule.
* ``make mutant-readback-top-proof`` and its bad case were added beside
  ``make mutant-readback-proof`` but not to sign-off's checks.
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
  unit and then at the top's ports with the lanes and the phase reference as
  boxes (Proof of mutant 0 with hints), and mutant 93 at the ports of the part
  it changes (Mutant 93 at the ports of the part it changes).
* ``make mutant-equivalence`` itself was not run. The equivalence checker runs above
  called the script directly, and the first one (mutant 0 at the top) ran the
  same job written by hand before the script took it over.
* The bench holds twelve runs, sign-off's limit, so a new test would have had
  to go into an existing run.
