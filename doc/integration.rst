Integration notes
=================

Outhaul-SYNC is delivered as one flat hard block (``outhaul_sync``) with its
GDS, abstract LEF, a Liberty timing model per corner, the netlist with and
without supplies, a SPEF per corner and the constraints of both modes. These
notes give what the chip needs to place, feed, clock and time the block. The
figures come from the release 1.8 layout (commit 8db52df) and its sign-off run
``record_1_8``, unless a figure names another run. The project checks of the
same layout, such as ``make views-check`` and ``make bridge-paths``, form run
``checks_1_8``. Release 1.8 is a new all-layer layout, and its views differ
from release 1.7's as the section "Views of release 1.8" gives.

Outline and pins
----------------

The block is a rectangle with its origin at the lower-left corner. The core
lies 7.68 um (16 sites) inside the east and west edges and 7.56 um (2 rows)
inside the north and south edges. The layout carries 77 clusters of spare
cells (1,463 cells, 154 of them reset scan flops in the ``clk`` chains) for
later changes in metal only. They are named ``spare_*``, placed fixed, and on
no port.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 2941.44 x 1965.60 um (5,781,694 um2)
   * - core
     - 2926.08 x 1950.48 um, from (7.68, 7.56) to (2933.76, 1958.04) um

Every signal pin is a 0.2 x 0.72 um shape on the die edge, at least three
routing tracks from its neighbour on the same layer. Each group of ports sits on
one edge, on the two layers that the router uses in the direction across that
edge. The spans below are read from release 1.8's LEF.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layers
     - span along the edge
   * - ``chan0_*`` (40 pins)
     - west
     - Metal3, Metal5
     - y 1080.14 to 1171.06 um
   * - ``chan1_*`` (40 pins)
     - west
     - Metal3, Metal5
     - y 879.80 to 983.32 um
   * - ``sym0_*`` (42 pins)
     - east
     - Metal3, Metal5
     - y 984.38 to 1012.30 um
   * - ``sym1_*`` (42 pins)
     - east
     - Metal3, Metal5
     - y 613.94 to 741.40 um
   * - ``fft_*`` (123 pins)
     - north
     - Metal2, Metal4
     - x 1305.02 to 1645.06 um
   * - ``axi_*``, ``clk``, ``rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in[15:0]``, ``scan_out[15:0]`` (153 pins)
     - south
     - Metal2, Metal4
     - x 818.30 to 1289.38 um

Keep-outs
---------

The LEF obstructs the whole outline on Metal1 to Metal5 and on TopMetal1, so the
chip routes nothing over the block below TopMetal2. The block's pins are reached
from outside the outline on their own layers. TopMetal2 is left free over the
whole block for the chip.

Power
-----

* The block's supply pins are its TopMetal1 straps, 2.2 um wide, 38 of VDD and
  39 of VSS. They run north to south over the core from y 7.34 to 1958.26 um,
  and some VSS straps reach 6.93 or 1958.67 um. They repeat every 75.6 um per
  net with VDD and VSS 37.8 um apart. One more VDD strap at x 17.42 um, from
  y 1205.19 to 1372.77 um, feeds the rails beside lane 0's state macro. The LEF
  gives it as 11 pieces with gaps of 1.23 um, although it is one continuous
  strap in the routed DEF.
* The chip feeds them from TopMetal2 straps that cross them. The chip's
  TopMetal2 straps of each rail must cross the block at a pitch of 100 um or
  less, with a via stack to every TopMetal1 strap of that rail that they cross.
* The block's static IR drop is its own share of the chip budget, 2.5% per
  rail. It was computed with ideal supplies at the points where TopMetal2
  straps at a 100 um pitch cross the TopMetal1 straps (762 points on VDD, 780
  on VSS). The sign-off run ``record_1_8`` gave 0.152% (1.82 mV) on VDD and
  0.245% (2.94 mV) on VSS. Two of the VDD points lie on the short strap at
  x 17.42 um (y 1257.56 and 1357.56 um). A wider TopMetal2 pitch raises the
  drop inside the block.

Clocks
------

* ``clk`` (111 MHz, 9.009 ns) and ``axi_clk`` (55.5 MHz, 18.018 ns) come from
  one source, and ``axi_clk`` rises with every other ``clk`` rising edge.
  Every path between the two clocks is timed as a single-cycle path, so the
  bridge's data crosses without a synchronizer.
* The two clocks must rise together at the block's pins, within 0.15 ns of
  each other at every corner. The constraints create both clocks at their pins
  with their rising edges at 0 and add 0.15 ns to the clock uncertainty of
  every path between them, for setup and for hold, in both modes.
* The block's two trees are balanced to each other. Fourteen buffers at the
  ``axi_clk`` root bring its mean arrival at the registers to within 0.05 ns
  of that of ``clk`` at every corner (table below). A chip that balances each
  of its trees to the block's insertion delay for that clock therefore drives
  the two pins at most 0.050 ns apart, which leaves 0.100 ns of the tolerance
  to its own skew between its ``clk`` and ``axi_clk`` sinks. A chip that
  balances the two pins to each other instead has the whole tolerance, and its
  own ``clk`` and ``axi_clk`` sinks are then apart by the difference in the
  table.
* The port budgets count from each clock's mean arrival at its registers.
* The Liberty models also carry ``min_clock_tree_path`` and
  ``max_clock_tree_path`` on both clock pins. Over clock slews up to 0.5 ns at
  the slow corner they span 0.753 to 2.453 ns for ``clk``, whose SRAMs are
  clocked ahead of its registers, and 2.188 to 2.448 ns for ``axi_clk`` (run
  ``checks_1_8``). The maximum of ``clk`` lies 0.07 ns (at a clock slew of 0)
  to 0.26 ns (at 0.5 ns) above its mean arrival of 2.194 ns. A tool that
  balances ``clk`` to its maximum would therefore clock the chip's registers
  that much later than the budgets allow for, so the chip must balance to the
  mean.
* In scan shift both clock ports run at 20 MHz (50 ns) from the tester.

The insertion delays below are the mean clock arrival at the registers in the
functional mode, from sign-off's timing of the release 1.8 layout with its own
extraction (run ``record_1_8``, commit 8db52df). The 15,444 registers of
``clk`` lie from 2.121 to 2.283 ns at the slow corner, and the 114 of
``axi_clk`` from 2.235 to 2.249 ns.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``
     - ``axi_clk``
     - ``clk`` less ``axi_clk``
   * - slow_1p08V_125C
     - 2.194 ns
     - 2.244 ns
     - -0.050 ns
   * - typ_1p20V_25C
     - 1.431 ns
     - 1.393 ns
     - 0.038 ns
   * - fast_1p32V_m40C
     - 0.989 ns
     - 0.943 ns
     - 0.046 ns

``make bridge-paths`` times every pair of registers across the bridge on
sign-off's extraction of the same layout, with the 0.15 ns between the pins in
the uncertainty. The least slack of each direction is below (run
``checks_1_8``). Sign-off's own slack check passes every path at every
corner. Its report reads the hold of ``bridge_ack`` into ``ack_seen`` at the
fast corner at +0.073 ns, the block's least hold slack, where ``make
bridge-paths`` reads +0.044 ns.

.. list-table::
   :header-rows: 1

   * - direction
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``axi_clk`` into ``clk`` (request, write, address, data)
     - +5.601 ns
     - +1.134 ns
     - +7.482 ns
     - +0.287 ns
   * - ``clk`` into ``axi_clk`` (acknowledge, response, read data, interrupt,
       channels open)
     - +6.177 ns
     - +0.358 ns
     - +7.609 ns
     - +0.044 ns

Port timing
-----------

The functional constraints give every port a budget outside the block, counted
from the mean arrival of its clock. The minimum delay is 0 on every port. The
block is timed with a clock uncertainty of 0.3 ns for setup and 0.05 ns for
hold, and of 0.45 ns and 0.2 ns on paths between the two clocks, every input
driven by ``sg13g2_buf_4``, 15 fF on every output and derates of 5% on cells
and nets.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max
     - output delay, max
   * - ``chanN_*``
     - ``clk``
     - 4.0 ns
     - 4.0 ns
   * - ``symN_*``
     - ``clk``
     - 3.6 ns
     - 3.6 ns
   * - ``fft_*``
     - ``clk``
     - 5.85 ns
     - 5.85 ns
   * - ``axi_*`` (``axi_aresetn`` included)
     - ``axi_clk``
     - 9.0 ns
     - 9.0 ns
   * - ``rst_n``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - 5.85 ns
     - 5.85 ns

* ``test_mode`` and ``scan_en`` are held at 0 in the functional mode and have no
  arcs in the models. ``axi_araddr[1:0]`` and ``axi_awaddr[1:0]`` are read by
  nothing and have no arcs either.
* ``axi_aresetn`` also releases the bridge's reset synchronizer on ``clk``. Its
  paths into ``clk`` are bounded at 18.009 ns from the ``axi_clk`` edge,
  without clock latency, in place of the single-cycle check, because the
  release is asynchronous to ``clk`` and the synchronizer resolves it.
* In scan shift every port has 20 ns in and out at the 50 ns period.

The FFT engine is across the die, so the FFT link leaves the engine most of the
period and only 3.16 ns of it are used inside the block. The FFT pins sit in
the gap between the phase-reference banks. The PRS and CIR inputs go straight
into their port registers, the stripped channel's outputs come from registers,
and the handshake outputs leave their registers through one AND gate with the
unit's run flag. ``fft_strip_ready``, like ``symN_ready``, acts in the cycle in
which it is sampled. It has the least setup margin of any input in the models
at every corner (below). In the flat timing of Models against flat timing it
also has the least setup slack of any input into ``clk``, apart from
``axi_aresetn``, whose paths into ``clk`` are bounded instead.

The models' tables span slews at the pins and output loads. We read them at
their worst over clock and data slews from 0 to 0.5 ns and over loads up to
15 fF. The margins below hold only while the chip keeps every slew at the
block's pins to 0.5 ns or less. At the fast corner the least hold margin of
an input is 0.047 ns (``rst_n`` into ``axi_clk``), and that of the AXI inputs
0.073 ns (``axi_aresetn``). With slews up to 1.0 ns, ``rst_n`` and
``scan_in[0]`` miss hold into ``axi_clk`` at the fast corner, by up to
0.025 ns, and no input misses at the other corners. Over the tables' full
range of 2.5 ns, inputs miss hold at every corner (2 at the slow corner, 26 at
the typical and 156 at the fast one).

.. list-table::
   :header-rows: 1

   * - corner
     - setup, inputs
     - setup, outputs
     - hold, inputs
     - hold, outputs
   * - slow_1p08V_125C
     - +0.788 ns, ``fft_strip_ready``
     - +0.705 ns, ``scan_out[0]`` from ``axi_clk``
     - +0.358 ns, ``rst_n`` into ``axi_clk``
     - +0.416 ns, ``axi_rresp[0]``
   * - typ_1p20V_25C
     - +1.500 ns, ``fft_strip_ready``
     - +1.502 ns, ``scan_out[0]`` from ``axi_clk``
     - +0.170 ns, ``axi_aresetn``
     - +0.239 ns, ``axi_rresp[0]``
   * - fast_1p32V_m40C
     - +1.941 ns, ``fft_strip_ready``
     - +1.919 ns, ``scan_out[0]`` from ``axi_clk``
     - +0.047 ns, ``rst_n`` into ``axi_clk``
     - +0.139 ns, ``axi_rresp[0]``

Each margin is the budget less the model's setup, hold or clock-to-output
value, with each clock's mean insertion delay from sign-off's timing of run
``record_1_8`` and the clock uncertainty, the 0.15 ns between the pins
included, as ``make views-check`` computes it from the built models (run
``checks_1_8``). Of these margins the output margin of ``scan_out[0]``, whose
arc starts at ``axi_clk``, and the hold margin of ``rst_n`` into ``axi_clk``
carry the uncertainty between the clocks. The hold figures for slews beyond
0.5 ns come from the same computation. We ran the check's script on the
committed models of release 1.8 with its slew bound set to 1.0 and to 2.5 ns,
and counted the inputs with a negative hold margin.

The models' clock-to-output arcs carry no derate, while their setup and hold
arcs already hold the block's derates of 5% (see Models against flat timing).
The output margins above are therefore read without the 5% late derate, which
the chip must put on the block's arcs as it does on its own cells.

Resets
------

* ``rst_n`` and ``axi_aresetn`` are asserted asynchronously and released
  through a two-stage synchronizer in their own clock domain. Each must be held
  low for at least 8 ``clk`` cycles (4 ``axi_clk`` cycles), which covers the
  synchronizer of the slower clock and the clearing of the bridge handshake in
  both domains.
* After ``rst_n`` rises, the block sweeps its state memories and raises its
  readies no later than 520 ``clk`` cycles later (524 for the AXI readies).
* A core reset alone clears every unit, the register file and the state
  memories. The AXI side sees it through a two-stage level synchronizer, so the
  AXI readies fall at the second ``axi_clk`` edge after ``rst_n`` falls and stay
  low until the sweep has ended. An AXI access outstanding at that moment
  completes with SLVERR.
* A core reset cuts an ``fft_strip`` frame in progress. The FFT engine must be
  reset with the block, or discard a stripped frame that ends without
  ``last``.
* An AXI reset alone clears only the AXI4-Lite channels and the AXI side of the
  bridge, and the core keeps running with its configuration. An AXI access
  that the core has taken is finished once, with no response. The first access
  after ``axi_aresetn`` rises is accepted on the sixth ``axi_clk`` edge.

Channelizer
-----------

* Each lane carries up to 19 ensembles, tags 0 to 18, at one sample per cycle.
* Burst starts on one lane must be at least 18 ``clk`` cycles apart. Bursts of
  18 samples or more therefore never stall, and frequency and step writes still
  find free cycles on the lane's state memory.
* ``chanN_start`` should be high on the first sample of each burst. A missing
  start flag is only counted.

Symbol buffer
-------------

* Every output leaves exactly 14 cycles after the input that completes it, as
  long as ``symN_ready`` is high and the output FIFO is empty. After
  back-pressure the outputs leave late, in order, until the FIFO has drained.
* ``symN_ready`` is used in the cycle in which it is sampled.

FFT engine
----------

* Frames carry 2048 values of one ensemble with ``last`` on the 2048th value.
  ``ens`` is lane x 19 + tag.
* The block never makes ``fft_prs_ready`` or ``fft_cir_ready`` depend on
  ``fft_strip_ready``, and the engine must not make the stripped channel a
  condition for the other two either. A PRS frame that finds both banks busy is
  dropped and that ensemble is estimated from a later frame.
* After every core reset, the PRS and CIR inputs each discard their first
  frame up to and including its ``last``, even when the engine was not
  mid-frame. An engine that is reset with the block should therefore send a
  flush frame of one value with ``last`` set on both inputs once the readies
  have risen, or accept the loss of one frame per input. The flush frames are
  not counted.

Disabling a unit
----------------

Each ``CTRL`` bit stops the clock of its unit (lane 0, lane 1, phase reference,
impulse unit). The unit stops at the first edge after the bit is cleared at
which it has no output offered or every offer is taken, so a stop never
withdraws an offer. A lane's ports stop on that edge, and its clock runs on
until a context swap under way, a burst start or skid sample waiting for the
state macro and an owner access have finished. That is at most 16 more edges
of its clock while the channelizer keeps the burst spacing rule and 47 after
a breach. The lane takes no input and hands over no output in those cycles,
and a burst after the restart meets a free state macro. The chip can rely on
the following once the unit has stopped:

* The unit's handshake outputs are low. ``chanN_ready``, ``fft_prs_ready`` and
  ``fft_cir_ready`` do not take transfers. ``symN_valid`` and
  ``fft_strip_valid`` fall only after a handshake, so the symbol buffer and the
  engine see no valid that falls without one.
* A stripped frame on ``fft_strip`` can pause in the middle and goes on once
  the bit is set again. valid/ready allows this, and the engine must accept it.
* The unit's registers and memories hold while its clock is stopped, so an
  offer made on the stopping edge is shown once the bit is set.
* Its counters and ``IRQ_STATUS`` bits take no events, and AXI accesses to its
  memories return SLVERR. Events that a lane makes while its clock runs on
  are counted. The SLVERR follows the ``CTRL`` bit itself, also
  while the unit still runs to finish an offer. A ``STEP`` access follows
  ``CTRL[3]`` alone: a write for a disabled lane returns OKAY, and its step
  update waits until the lane is enabled.
* A step update for a disabled lane is never taken, so the impulse unit keeps
  running with its own bit cleared until that lane is enabled again and takes
  the update, within the bound of the interface note's step-update row (Where
  requests meet). A receiver that holds its ready low keeps its unit running in
  the same way. A stopped impulse unit sends no step update.

Hand-off views
--------------

The abstract and the timing models are built by ``make views-models`` from the
routed database in the finish folder. The models are timed on an extraction of
the routed DEF by OpenROAD with the kit's rules, the extraction that sign-off
makes, scaled to each corner as the flow's stages read it. ``make signoff``
builds them before it runs sign-off, and sign-off's rebuilt check then holds the
committed copies in ``views/`` equal to them. Each of the four files begins with
a comment line that names its generator, and the built files carry the same
line.
``make views`` adds the other views from the finish folder and from sign-off's
run of the same layout, and refuses to run when either the models or sign-off's
parasitics belong to another layout. ``make views-check`` holds the views
against each other. It reads the built models in ``build/views``, which the
rebuilt check has found equal to the committed ones.

After a layout change the committed models are renewed with
``make finish views-models views-update``, and ``views/`` is committed before
``make signoff`` is run.

.. list-table::
   :header-rows: 1

   * - view
     - how it is made
     - checked
     - not checked
   * - GDS (``outhaul_sync.gds``)
     - a copy of the finish stage's GDS, the routed DEF merged with the kit's
       cells and SRAMs
     - sign-off's DRC and LVS on this file (the kit's extra DRC rules were not
       run, and the SRAMs are black boxes)
     - the kit's extra DRC rules, density
   * - abstract LEF (``outhaul_sync.lef``, committed in ``views/``)
     - the router's abstract of the routed database, with every used layer
       obstructed over the outline
     - sign-off's rebuilt check, and the views check, which holds the pins equal
       to the netlist's ports in name and direction and the supply pins to the
       supply ports, and every pin on its planned edge and layers inside the
       outline
     - the LEF against the GDS shape by shape
   * - Liberty per corner (``outhaul_sync_<corner>.lib``, committed in
       ``views/``)
     - the router's timing model, one corner a session, from the functional
       constraints without ``set_driving_cell`` and OpenROAD's SPEF of the
       routed DEF with its capacitance scaled by 1.12 (slow), 1.0 (typical) or
       0.88 (fast)
     - sign-off's rebuilt check, the views check, which holds the pins to the
       netlist, looks for the arcs of every budgeted port, computes the setup
       and hold margins against the budgets at slews up to 0.5 ns and holds the
       mean insertion delay within the model's clock tree paths, and
       ``make views-timing`` against flat timing with sign-off's SPEF
     - the shift mode, power
   * - netlist and netlist with supplies (``outhaul_sync.v``,
       ``outhaul_sync_power.v``)
     - the finish stage's netlists of the routed database
     - their ports, in the views check. Sign-off proved its own netlist of the
       same routed DEF equivalent to the synthesized one and compared it with
       the GDS.
     - these two files by an equivalence run of their own on this layout
   * - SPEF per corner (``outhaul_sync_<corner>.spef``)
     - copies of the sign-off run's extraction
     - sign-off's timing of both modes at every corner, with every loaded net
       annotated
     - nothing further
   * - constraints (``outhaul_sync.func.sdc``, ``outhaul_sync.shift.sdc``,
       ``outhaul_sync.common.sdc``)
     - copies of the committed constraints
     - sign-off's constraint and exception checks, and the views check reads
       the functional budgets
     - the budgets against the chip's own timing

The SPEF copies are sign-off's own files. The models' extraction has the same
body as sign-off's typical SPEF, since both are OpenROAD's extraction of the
same DEF with the same rules. In run ``checks_1_8`` the two files differ in
their date line alone, and the three SPEF copies in ``build/views`` equal
sign-off's files byte for byte.

Models against flat timing
--------------------------

``make views-timing`` times a small top of our own at every corner, once flat
and once on the block's model. The top holds the block and, for every timed
port bit, a far-end register on the chip's side (252 inputs and 184 outputs).
``test_mode`` and ``scan_en`` are ports of the top held at 0, as in the
functional constraints, and ``clk`` and ``axi_clk`` are ports of the top that
drive the block directly. The far-end registers are cells of a small Liberty
library that the check writes, so that each port sees exactly its budget.

* Each far-end register is clocked by its port's clock, ``axi_clk`` for the
  ``axi_*`` ports and ``clk`` for all others, and its clock arrives at the
  mean insertion delay of that clock (Clocks, above), read from sign-off's
  timing of the corner.
* A launching register's clock-to-output is the port's input budget, and 0 for
  hold. It drives the block's pin through ``sg13g2_buf_4``.
* A capturing register's setup is the port's output budget and its hold is 0.
  Its pin loads the block's output with 15 fF.
* The budgets, driver and load are read from the locked limits, the clock
  periods and uncertainties too. The limits give no uncertainty between the
  two clocks, so both runs time the paths between them with each clock's own.
  Both runs take the block's derates of 5% on cells and wires.

The flat run reads the routed netlist and sign-off's SPEF of the corner under
the block's instance (``read_spef -path``). The check also writes a SPEF of the
top that joins each of the top's nets to the block's pin by a resistor of
1 milliohm. Without it the 436 port nets are left unjoined to their drivers and
the wire inside the block is passed over. The check fails if any driver is left
partly unannotated. The abstract run reads the built model of the corner.

For every port, check (setup, hold) and clock, the worst slack of both runs is
compared, 868 pairs at each corner. A pair that is timed in one run only fails,
as does a run that ends without its last line. The difference must stay within
0.015 ns, the error of the model itself (table interpolation and the pin
capacitance).

The models are built on OpenROAD's extraction, as sign-off's SPEF is, so the
bound is left to the model alone. The router's own extraction cuts long nets
into other pieces, and it had put the delay of a long scan-in net beyond the
bound (run ``views_extraction_split``).

The table gives the largest difference (model less flat, in ns) of each port
group, over both clocks, from ``make views-timing`` on sign-off's SPEF of the
release 1.8 layout (run ``checks_1_8``). A negative setup or hold figure means
that the model is pessimistic.

.. list-table::
   :header-rows: 1

   * - ports
     - slow, setup
     - slow, hold
     - typical, setup
     - typical, hold
     - fast, setup
     - fast, hold
   * - ``chan0_*`` in
     - -0.005
     - +0.001
     - -0.004
     - 0.000
     - -0.001
     - 0.000
   * - ``chan0_*`` out
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - -0.001
     - 0.000
   * - ``chan1_*`` in
     - -0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - ``chan1_*`` out
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - ``sym0_*`` in
     - -0.001
     - 0.000
     - -0.001
     - 0.000
     - 0.000
     - 0.000
   * - ``sym0_*`` out
     - -0.001
     - -0.001
     - -0.001
     - -0.001
     - -0.001
     - -0.001
   * - ``sym1_*`` in
     - -0.001
     - +0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - ``sym1_*`` out
     - -0.001
     - -0.001
     - -0.001
     - -0.001
     - -0.001
     - -0.001
   * - ``fft_prs_*`` in
     - -0.001
     - +0.001
     - -0.001
     - 0.000
     - 0.000
     - 0.000
   * - ``fft_prs_*`` out
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - ``fft_strip_*`` in
     - -0.002
     - +0.001
     - -0.002
     - +0.001
     - -0.001
     - +0.001
   * - ``fft_strip_*`` out
     - -0.001
     - 0.000
     - -0.001
     - 0.000
     - -0.001
     - 0.000
   * - ``fft_cir_*`` in
     - -0.001
     - +0.001
     - -0.001
     - +0.001
     - -0.001
     - 0.000
   * - ``fft_cir_*`` out
     - 0.000
     - 0.000
     - -0.001
     - 0.000
     - 0.000
     - 0.000
   * - ``axi_*`` in
     - -0.002
     - +0.002
     - -0.001
     - +0.001
     - -0.001
     - +0.001
   * - ``axi_*`` out
     - -0.005
     - -0.001
     - -0.001
     - -0.001
     - -0.001
     - -0.001
   * - ``rst_n``, ``scan_in[15:0]``
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - ``scan_out[15:0]``
     - -0.007
     - 0.000
     - -0.002
     - -0.001
     - -0.002
     - -0.001

Every pair agrees within 0.007 ns (``scan_out[0]`` setup from ``axi_clk`` at
the slow corner).

The chip must follow two things when it times the block on its model.

* The models' clock-to-output arcs carry no derate, while their setup and hold
  arcs already hold the block's derates. With the derate taken off the block's
  instance, the outputs read more slack on the model than flat, and the inputs
  do not move. The chip must therefore apply its 5% cell derates to the block
  as to its own cells, and never derate the model's checks.
* The model folds the clock insertion into its arcs, so the functional SDC's
  bound on ``axi_aresetn`` into ``clk`` (``set_max_delay -ignore_clock_latency``)
  cannot be carried over. On the model it would read about the insertion delay
  of ``clk`` more slack than flat. The top times that path as a single-cycle
  path in both runs, where the two agree (-2.955 ns flat and -2.956 ns on the
  model at the slow corner). On the model the chip can keep the clock latency
  in that bound and shorten it by the difference of the two insertion delays
  (Clocks, above).

``make views-timing-bad`` moves the setup arcs of ``fft_strip_ready`` in a copy
of the slow model by 0.2 ns, and the check must then fail on that port's setup
and on nothing else.

Not covered are the shift mode, the clock pins' own arcs beyond their effect
on the port paths, slews at the pins other than those of ``sg13g2_buf_4``, and
loads other than 15 fF.

Views of release 1.8
--------------------

Release 1.8 is a new all-layer layout. Its RTL lets a lane's clock run on
after a ``CTRL`` stop until its context swap has ended (Disabling a unit). Its
flow buffers at the pin every data input whose farthest load lies more than
100 um away, and its hold repair leaves the AXI inputs 0.10 ns more slack than
the constraints ask for. The ``axi_clk`` string again has 14 buffers. The
outline, the obstructions, the supply pins and the edge and layers of every
pin group are those of release 1.7. Against release 1.7's committed views
(commit 000bbb9):

.. list-table::
   :header-rows: 1

   * - view
     - release 1.8 against release 1.7
   * - abstract LEF
     - 267 of 440 signal pins moved along their edges, by up to 182.70 um
       (``sym1_valid``) and by 12.96 um or less for half of them. Among them
       are 101 AXI, 79 channel, 39 symbol, 35 FFT and 9 ``scan_out`` pins,
       and ``clk``, ``rst_n``, ``scan_en`` and ``test_mode``. 158 pins changed
       layer between Metal2 and Metal4 (north and south) or Metal3 and Metal5
       (east and west), 19 of them in place. The supply pins and the
       obstructions are unchanged, and the antenna figures of 432 pins
       changed with the wires.
   * - Liberty, slow_1p08V_125C
     - changed, by up to 1.929 ns (``sym1_valid`` clock-to-output at a clock
       slew of 2.5 ns and a load of 0.3 pF)
   * - Liberty, typ_1p20V_25C
     - changed, by up to 1.104 ns (the same arc)
   * - Liberty, fast_1p32V_m40C
     - changed, by up to 0.647 ns (the same arc)
   * - GDS, netlists, SPEF
     - new files of the new layout, not compared with release 1.7's
   * - constraints
     - unchanged

The Liberty figures come from ``scripts/compare_models.py`` between the
committed models of release 1.7 and 1.8, over the whole range of the tables,
and the pin figures from a comparison of the pin rectangles of the two
abstracts. The groups that moved furthest are ``sym1_*`` (up to 182.70 um),
``fft_prs_*`` (169.92 um), ``chan0_*`` (128.52 um), ``chan1_*`` (100.80 um)
and ``axi_*`` (57.60 um). Every other pin moved by 24.48 um or less
(``scan_en``). A chip top must take release 1.8's abstract and models
together.

The table gives the change of the arcs that moved most (release 1.8 less
release 1.7, in ns). Each arc is read at clock and data slews of 0.1 ns and a
load of 15 fF, on the rising clock edge, as the larger of its rise and fall
values. The clock tree paths are given as their minimum and maximum.

.. list-table::
   :header-rows: 1

   * - arcs
     - slow
     - typical
     - fast
   * - ``axi_clk`` clock tree paths
     - +0.11 to +0.12
     - +0.06 to +0.07
     - +0.04
   * - ``clk`` clock tree paths
     - 0.00 to +0.10
     - 0.00 to +0.07
     - 0.00 to +0.05
   * - ``sym1_*`` clock-to-output
     - -1.13 to -0.03
     - -0.64 to -0.03
     - -0.36 to -0.02
   * - ``fft_strip_*`` clock-to-output
     - +0.11 to +0.83
     - +0.06 to +0.48
     - +0.03 to +0.28
   * - ``axi_*`` clock-to-output
     - +0.05 to +0.82
     - +0.02 to +0.47
     - +0.01 to +0.28
   * - ``axi_*`` setup to ``axi_clk``, ``axi_aresetn`` aside
     - -0.02 to +0.66
     - -0.02 to +0.43
     - -0.02 to +0.27
   * - ``axi_*`` hold to ``axi_clk``, ``axi_aresetn`` aside
     - -0.37 to +0.08
     - -0.23 to +0.04
     - -0.17 to +0.01
   * - ``scan_in[15:0]`` setup to ``clk``
     - -0.68 to +0.27
     - -0.38 to +0.12
     - -0.22 to +0.08
   * - ``sym1_ready`` setup
     - -0.66
     - -0.45
     - -0.35
   * - ``fft_cir_*`` setup
     - -0.64 to +0.18
     - -0.37 to +0.02
     - -0.22 to -0.06

Of the other arcs, the minimum period of ``axi_clk`` moved most, from 4.10 to
5.06 ns at the slow corner, which is still well below its period of
18.018 ns. That of ``clk`` fell from 7.81 to 7.68 ns. Every other arc moved by
0.55 ns or less at the slow corner (the ``fft_cir_*`` hold arcs, up to
0.55 ns at ``fft_cir_re[5]``).

The ``sym1_*`` outputs are earlier by up to 1.13 ns (``sym1_q[0]``), and the
``sym1_*`` pins now span 127 um of the east edge in place of 310 um. The setup
arcs of the AXI inputs grew and their hold arcs shrank, in the direction of the
extra hold slack that the flow gives them. We did not trace the paths behind
these changes.

Both insertion delays moved against release 1.7 (Clocks), at the slow corner
by 0.082 ns for ``clk`` and by 0.118 ns for ``axi_clk``, both later. The port
budgets count from each clock's mean arrival, but a chip that balanced its own
sinks to release 1.7's insertion delays must balance them again.

The first layout of release 1.8 (commit ebdddb8) had committed views of its
own. Its pins are those of the final abstract, whose antenna figures differ
on 309 pins. Its models differ from the final ones by up to 1.291 ns at the
slow corner (``fft_strip_last`` clock-to-output). Only the views of commit
8db52df belong to release 1.8.
