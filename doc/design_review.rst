Design review
=============

The plan was reviewed before design work started. The reviewers had only the
requirements and the plan, and each worked concrete cases through it. A second
reading of the plan and the requirements added the cases marked R2, which were
found by reasoning and not by a run. Each row gives the failing case, the fix
now in the specification and the test or run that covers it. The bench runs
are those of the top-level testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - With the step at 2^31 the residual after a carry is below 2^31, so bits
       [31:26] reach only phases 0 to 31 and the fractional delay is half the
       true one.
     - Filter phase from residual / step, taken as bits [30:25] for a step near
       2^31; the step is clamped around nominal.
     - Bench ``lanes``: step offset from nominal over a full phase wrap, every
       output against the model, all 64 phases reached.
   * - DR-2
     - serious
     - A swap at one instant let the old burst's last outputs update the new
       burst's power and counters, so the markers drifted.
     - Tag and burst boundary travel with the samples; each stage swaps its
       fields as the boundary passes and writes them back in pipeline order.
     - Bench ``lanes`` and ``null``: rotating tags and short bursts, markers
       per ensemble against the model.
   * - DR-3
     - serious
     - The first sample of a burst waited for all eight reads, so the latency
       was neither fixed nor within 16 cycles.
     - Context read in pipeline order, word 0 first, through a fixed two-cycle
       slot; 14-cycle budget.
     - ``FIGURE latency_cycles`` over the runs (goal at most 16); the lane
       scoreboard asserts one constant latency with the FIFO empty.
   * - DR-4
     - serious
     - A registered ``symN_ready`` or ``fft_strip_ready`` loses one sample and
       sends the next twice after a one-cycle low.
     - Incoming readies drive the output register enable through at most two
       gate levels.
     - Bench ``backpressure``: readies toggled every cycle and in random
       one-cycle pulses, scoreboards check loss and duplication.
   * - DR-5
     - serious
     - Undefined SRAM contents after reset brought X or a random step into the
       lanes, and a step near 0 never recovered.
     - A sweep writes every state macro after a core reset; no port accepts a
       transfer before it ends; the step is clamped.
     - Bench ``core_reset`` (reset-to-ready time); four-state simulation from
       unknown macros; gate-level runs from random starts.
   * - DR-6
     - serious
     - ``fft_prs_ready`` fell while both banks were busy and a bank waited on
       ``fft_strip_ready``, so an engine that serializes its transforms hung.
     - PRS frames are always taken; with both banks busy the frame is dropped
       and counted.
     - Bench ``prs``: serializing engine model and long stretches of
       ``fft_strip_ready`` low.
   * - DR-7
     - serious
     - A reset of one domain during a bridge transfer changed the handshake
       asynchronously, and a stale acknowledge returned old data.
     - Handshake cleared through synchronized resets in each domain; request
       only after the acknowledge is seen low; SLVERR at a core reset.
     - Bench ``bridge_resets``: each reset alone in each cycle of a bridge read
       and write, and an access in the first cycle after each reset.
   * - DR-8
     - moderate
     - A frequency or step write to an ensemble that was loading or in the
       shadow set was lost; short bursts overwrote the single shadow set.
     - Owner writes patch the macro and every register copy; write-back masks
       owner fields; a new swap waits for the previous one.
     - Bench ``owner_writes``: writes aimed at the loading, live and shadow
       ensemble with bursts of 1, 2 and 15 samples.
   * - DR-9
     - moderate
     - The 64-bit macros need 1.06 ns of hold on data and mask at the slow
       corner, and an early tap of 0.3 to 0.6 ns left pins short.
     - Macro clock pins tapped about 0.8 ns early; hold cells in the pin
       channels.
     - Post-CTS and routed hold reports at the slow and fast corners on every
       macro input.
   * - DR-10
     - moderate
     - Tag 25 on lane 0 aliased onto lane 1 on the FFT link, and ``ens`` 44
       addressed a missing macro.
     - Out-of-range tags and ``ens`` are accepted, dropped and counted; an
       absent lane or ensemble gives DECERR.
     - Bench ``registers``, ``prs`` and ``cir``: tags 19 to 31 and ``ens`` of
       38 and more.
   * - DR-11
     - moderate
     - A core reset mid-frame left the engine and the channelizer mid-frame,
       and the tail was taken as a new frame or burst.
     - Each FFT input discards up to the next ``last`` after reset; the first
       sample after reset starts a burst; the integration notes cover the cut
       strip frame.
     - Bench ``core_reset``: resets mid-frame on each FFT channel and
       mid-burst on each lane.
   * - DR-12
     - moderate
     - An AXI reset alone returned the loop gains and thresholds to their
       defaults while the core ran.
     - Registers the core uses live in the core domain and are reset by
       ``rst_n``.
     - Bench ``axi_reset``: AXI reset alone in mid-traffic, outputs against
       the model.
   * - DR-13
     - moderate
     - With ``scan_en`` held by case analysis in shift mode, its edges to the
       scan flops and clock gates were timed in no mode.
     - In shift mode only ``test_mode`` is held; ``scan_en`` is timed with its
       20 ns budget.
     - Shift-mode timing reports of ``scan_en`` to scan enables and clock-gate
       test enables.
   * - DR-14
     - minor
     - After back-pressure, outputs leave up to 7 cycles late, against a fixed
       latency.
     - Latency is fixed with the FIFO empty; the interface note says so.
     - Bench ``backpressure``: latency measured only with the FIFO empty,
       order checked after back-pressure.
   * - DR-15
     - minor
     - (1.9 + 1.55) / 0.63 is 5.47 mm2, not 5.55.
     - Outline derived from the synthesized area by the stated formula.
     - Floorplan check script measures the utilization.
   * - DR-16
     - minor
     - With ``LANES`` = 1, two 512x64 macros would hold nothing.
     - The impulse unit holds ceil(19 x LANES / 8) macros.
     - First synthesis records the cell count for the chosen ``LANES``.
   * - R2-1
     - serious
     - For a step above 2^31 the residual can have bit 31 set. With step
       0x80100000 and phase 0x7FE80000 the second add leaves 0x80080000, where
       residual / step is 0.9998 (phase 63) but bits [30:25] give 0.
     - Filter phase 63 when residual bit 31 is set.
     - Model checked against an ideal fractional-delay interpolator at that
       step and phase; bench ``lanes`` runs the step 0x80100000 over a full
       phase wrap.
   * - R2-2
     - serious
     - With 38 frame-aligned ensembles, a PRS frame arrives every 3,690 cycles
       against at least 4,096 of processing, so the same ensembles were
       dropped in every frame and never estimated.
     - A drop arms every estimated ensemble to skip its next frame once, which
       leaves the bank free for a starved one.
     - Bench ``prs``: 38 aligned ensembles over several frames, every one
       estimated.
   * - R2-3
     - serious
     - A reset of one domain cleared bridge registers that the running domain
       samples, so a partial frequency write could land or a response was lost.
     - Each side is reset only by its own reset; the other reset arrives
       through a two-stage synchronizer and clears the handshake
       synchronously; payload registers have no reset.
     - Bench ``bridge_resets`` and ``axi_reset``; the crossing check in
       sign-off. The remaining hazards in the cycle in which a reset is
       asserted are rows R3-3, R3-4 and R3-16 below.
   * - R2-4
     - serious
     - A one-sample burst followed at once by another tag waits for the
       16-cycle swap in the skid buffer and leaves about 29 cycles after
       acceptance. Back-to-back 16-sample bursts leave no macro cycle for
       owner writes.
     - Burst starts at least 18 cycles apart on each lane (interface rule);
       owner writes use only cycles that swaps leave free.
     - Lane scoreboard counts spacing violations (the bench keeps the rule)
       and asserts the fixed latency; bench ``owner_writes``. With the rule
       broken, an owner access was held back without bound (rows R3-25 to
       R3-29 below).

Bridge reset, owner accesses and unit disable
---------------------------------------------

Before the RTL changes for the handshake reset, the owner-access bound and
the run flags, the new rules were reviewed with only the requirements, the
specification's context-control, control and clock and reset sections and
the RTL of the bridge and of the lane's context control. The review worked
each reset (AXI alone, core alone, both, at the minimum length of 8 cycles)
through each cycle of a bridge read and write, 24 cases in all, then 8 cases
of owner accesses with the spacing rule broken and 5 of the run flag. The
bridge cases were worked by hand. The owner cases were also run in a
stand-alone simulation of the lane's input and context logic with random
burst patterns, which reached a wait of 112 cycles. The table lists every
case that found a hazard. The other 25 were found safe, and those among them
whose outcome the interface note did not state are now in its table of where
requests meet.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R3-3, R3-4
     - serious
     - An AXI reset inside the setup window of the edge that raises the
       request can make the request and the direction resolve apart. The core
       read the request through logic that loads about 48 payload flops, so a
       write with mixed old and new address or data could land.
     - The core reads the request only through one flop of its own. The
       direction is loaded only on the edge that raises the request, so the
       payload is held while the request or its copy can be high.
     - Bench ``bridge_resets``: an AXI reset in each cycle of a read and a
       write, each write landed completely or not at all.
   * - R3-16
     - serious
     - A core reset inside the setup window of the edge that loads the
       response and raises the acknowledge can return OKAY with partly loaded
       read data, or leave the AXI slave waiting without a valid.
     - The response and read data are loaded on the edge that enters the
       acknowledge state, and the acknowledge rises one cycle later from that
       state. The AXI side reads it only through one flop of its own.
     - Bench ``bridge_resets``: a core reset in each cycle of a read and a
       write, every response SLVERR or correct.
   * - R3-22, R3-23
     - moderate
     - The rule that every change the other domain samples settles for a full
       period is false in the cycle in which a reset is asserted, because the
       crossing registers' inputs pass asynchronously cleared registers. The
       added handshake reset register removes none of these hazards.
     - The specification states the crossing signals in a table, each strobe
       with one receiving flop and the payload held around it. The handshake
       reset stays as the synchronous clear.
     - Timing report of the crossing paths in the bridge's run record.
   * - R3-25
     - serious
     - The yield of a waiting burst start to a pending owner access fired
       while a swap was still running and was wasted, so with the spacing rule
       broken owner accesses starved for 100,000 cycles.
     - The yield counts only once no swap runs.
     - Bench ``owner_writes``: spacing broken on every round, every AXI
       ``FREQ`` response within its bound.
   * - R3-27, R3-29
     - serious
     - A wait counter that counts only accesses not held for their tag never
       fires for the case it exists for. With the registered ready, the bound
       is 113 cycles and not 112.
     - The wait counts every pending cycle after the sweep, held or not, and
       the hold enters the ready register's input when the wait reaches 63.
     - Bench ``owner_writes``, as above.
   * - R3-26, R3-32
     - minor
     - With burst starts exactly 16 cycles apart no macro cycle is free, and
       owners wait until the hold fires.
     - The spacing rule stays at 18 cycles. The review measured a worst wait
       of 19 cycles at that spacing.
     - Bench runs that keep the rule, with the AXI response bound asserted.
   * - R3-31
     - minor
     - The AXI bound of 140 cycles was 2.3 times too loose for a lone access.
     - The specification gives the bound for a lone access and for the
       queued cases.
     - Bench ``owner_writes``.
   * - R3-35, R3-37
     - minor
     - The run flag rule did not say what happens to a unit with several
       offers (the impulse unit's step offers to two lanes), to a step for a
       disabled lane, or to a strip frame in the middle.
     - The flag falls only when every offer is taken. A step for a disabled
       lane keeps the impulse unit running, and a strip can pause, as
       valid/ready allows.
     - Bench ``units``: a ``CTRL`` clear in each cycle of an output transfer.

Spare cells and later changes in metal only
-------------------------------------------

Before the spare cells went in, the plan's section on later changes and the
work orders for release 1.1 (spare cells) and the first metal-only change were
reviewed against the requirements and the plan, for ordinary operation, limits
and mode changes, and budgets. Release 1.1 carries the fixes of LR-2 and
LR-3. LR-1 and LR-4 concern the metal-only change, and the base digest that
LR-1 needs is in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - LR-1
     - serious
     - A change that edits the frozen RTL and signs off under the block's own
       configuration makes a clean ``make signoff`` build a different base,
       and one configuration cannot carry both designs.
     - The base's RTL and scripts stay as they are. The change has its own
       configuration, and make checks the rebuilt base against the released
       DEF's digest before the change.
     - ``check-base-digest`` and its bad case in ``make signoff`` of
       release 1.1. In release 1.2 the change's patches in ``eco/eco1``, its
       configuration ``signoff/outhaul_sync_eco1.toml`` with a ``[frozen]``
       start at the base of the same run, and ``make signoff`` signing off
       both designs (``runs/eco1.rst``).
   * - LR-2
     - serious
     - Spare flops tied off and left out of the chains fail the floorplan
       check (every scan flop in a chain, ``scan_en`` at every scan enable),
       and flops made from them later lose full scan and need their clock
       spliced in metal.
     - Spare flops hang on the free-running ``clk`` net before the tree is
       built, take ``scan_en`` and are stitched into the ``clk`` chains, with
       D and RESET_B tied. A change rewires only D, Q and RESET_B.
     - ``check-floorplan`` (15,566 flops on 16 chains) and ``scan-shift``
       through every chain, on the release 1.1 layout.
   * - LR-3
     - serious
     - Spare cells added after the detour fix and the seed check were judged
       would leave a released placement and congestion that were never
       judged.
     - The spare step comes first, and the detour count and the post-CTS
       estimate are judged on three placement seeds of the flow that has it.
     - ``runs/spares_detours.rst`` and the seed table of the correlation
       record.
   * - LR-4
     - serious
     - A frame-start interrupt taken from the frame marker fires after every
       reset and every 96 ms in an ensemble with no null, since the markers
       run freely until a null is found.
     - The interrupt is set by the null detector's end-of-null event.
     - Revision 2's bench: ``workload`` with free-running markers and no null
       found, and ``null`` with the set, clear and meeting cases (RV-1 and RV-3
       below).

Revision 2: null found per lane
-------------------------------

Revision 2 adds an interrupt per lane for a null found, and the ID of
revision 2, as the first change after the all-layer release. The lane's null
detector now reports its end-of-null decision to the register file, where a
flop on the free-running clock takes it, gated by the lane's run flag, and
sets ``IRQ_STATUS[3]`` or ``[4]`` (Interface, Null
found). This changes the architecture: a signal crosses from each lane's gated
clock to the register file. The cases below were worked through the change
before and while it was made. RV-5 to RV-7 were found by the runs of the
change itself.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - RV-1
     - serious
     - The frame marker as the source sets the bit after every reset, and
       once a frame in an ensemble with no signal (LR-4).
     - The bit is set by the detector's end-of-null decision, the event that
       sets the frame position, live or in the shadow.
     - Bench ``workload``: ``symN_frame`` comes 19 times on each lane with no
       null found, and both bits stay clear in every read.
   * - RV-2
     - serious
     - A stopped lane holds its registers, so a decision that was true when
       its clock stopped stays true and would set the bit in every cycle.
     - The decision is gated by the enable of the lane's clock gate, as every
       other lane event.
     - Bench ``null``: both lanes stopped by ``CTRL`` at five offsets around a
       null's closing cycle. Each null counts once, and a bit cleared during
       the stop stays clear.
   * - RV-3
     - moderate
     - A write of 1 that clears the bit in the cycle of a new event would lose
       that event.
     - The event wins: the bit stays set.
     - Bench ``null``: each bit set and cleared in either order, a write of 0
       that leaves it, and the meeting case. The ports do not show the edge on
       which a block closes, so the bench finds it through ``NULL_CFG`` and
       rests on that register reaching the detector with no flop between.
   * - RV-4
     - moderate
     - With LANES = 1 a bit 4 with no lane behind it could be written and
       read.
     - Bit 4 is built only with lane 1, and reads 0 otherwise.
     - ``make irq-lanes1`` proves it for LANES = 1, and its bad case fails
       with LANES = 2.
   * - RV-5
     - serious
     - Found by the change's first equivalence run: the run flags reset to
       1, so their flops hold the inverse, and the first mapping read that
       flop as the flag. Both lanes' decisions were gated by "stopped".
     - The change reads the flop as "stopped" and names it so.
     - Sign-off's ``equiv`` of the change against the reference netlist.
   * - RV-6
     - moderate
     - Found by the change's first timing run: the write strobe of words 2 and
       3 had 0.44 ns of slack, and one more long wire on it left 0.19 ns at
       ``IRQ_STATUS[1]`` and 1.1 ns short at the new bit (run ``eco1_first_map``).
     - Each new bit takes its own copy of the strobe from the word decode
       and the register write, and reaches its flop through one mux.
     - The ECO stage's slack of every new net, and sign-off's ``slack``.
   * - RV-7
     - moderate
     - Found by comparing the change's timing models with release 1.1's:
       long wires on the run flags, whose copies also drive
       ``chanN_ready`` and ``symN_valid``, moved those pins' clock-to-output
       arcs by up to 0.36 ns (run ``eco1_views_second_map``).
     - The run flag crosses to each lane through a spare buffer of its own.
       The buffer's input still adds a short wire to the flag, and the arcs
       move by up to 0.13 ns (``chan1_ready``, slow corner).
     - The integration notes' comparison of the two releases' models.


Release 1.7: loop sign and the clock pins
-----------------------------------------

Two faults of the signed-off release 1.6 changed the RTL and the constraints,
and release 1.7 is a new all-layer layout. The cases below were worked through
the RTL, the constraints and the integration notes, and RV-10 was found by
the new layout's own runs.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 28 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - RV-8
     - serious
     - With the loop error as first - target, a first arrival ten taps late
       raised the step, the lane made more outputs per input and the windows
       started earlier still: 42 went to 181 in 28 updates, and from ten taps
       early the impulse left the window.
     - The error is target - first in the RTL, the model and the
       specification's loop formula.
     - Bench ``cir``: two closed-loop phases whose impulse follows the lane's
       own outputs. Both fail on the old RTL.
   * - RV-9
     - serious
     - The notes asked the chip to balance each tree to the block's insertion
       delay, 1.7 ns apart, while the constraints timed the bridge with the
       pins aligned. Each hold check from ``clk`` into ``axi_clk`` took that
       difference as credit, 0.73 ns at the fast corner.
     - The two pins rise together within 0.15 ns, which the constraints add
       to every path between the clocks. A string of buffers at the
       ``axi_clk`` root balances the two trees, so a chip that balances to
       the insertion delays drives the pins together.
     - Sign-off's ``slack`` in both modes at every corner, and ``make
       bridge-paths``, which gives every pair's setup and hold at both
       corners.
   * - RV-10
     - moderate
     - Found by sign-off's timing of the first layout: the string was
       measured before the SRAMs' clock taps loaded the ``clk`` tree and on
       placement estimates, so the routed trees were still 0.114 ns apart.
     - The finish stage trims the string on its extraction (one buffer
       more), which leaves 0.037 ns.
     - Sign-off's clock arrivals, in the integration notes' Clocks table.
