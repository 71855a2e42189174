Integration notes
=================

Outhaul-SYNC is delivered as one flat hard block (``outhaul_sync``) with its
GDS, abstract LEF, a Liberty timing model per corner, the netlist with and
without supplies, a SPEF per corner and the constraints of both modes. These
notes give what the chip needs to place, feed, clock and time the block. The
figures come from the release layout (commit 5e2bac6, sign-off run ``record2``,
rebuilt by the release run ``release``). The views were made from that layout
and from the parasitics that ``record2`` wrote.

Outline and pins
----------------

The block is a rectangle with its origin at the lower-left corner. The core
lies 7.68 um (16 sites) inside the east and west edges and 7.56 um (2 rows)
inside the north and south edges.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 2941.44 x 1965.60 um (5,781,694 um2)
   * - core
     - 2926.08 x 1950.48 um, from (7.68, 7.56) to (2933.76, 1958.04) um

Every signal pin is a 0.2 x 0.72 um shape on the die edge, at least three
routing tracks from its neighbour. Each group of ports sits on one edge, on the
two layers that the router uses in the direction across that edge. The spans
below are read from the LEF.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layers
     - span along the edge
   * - ``chan0_*`` (40 pins)
     - west
     - Metal3, Metal5
     - y 1052.42 to 1196.26 um
   * - ``chan1_*`` (40 pins)
     - west
     - Metal3, Metal5
     - y 834.44 to 971.98 um
   * - ``sym0_*`` (42 pins)
     - east
     - Metal3, Metal5
     - y 984.38 to 1014.82 um
   * - ``sym1_*`` (42 pins)
     - east
     - Metal3, Metal5
     - y 620.24 to 983.32 um
   * - ``fft_*`` (123 pins)
     - north
     - Metal2, Metal4
     - x 1523.90 to 1645.06 um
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
  on VSS). The sign-off run ``record2`` gave 0.189% on VDD and 0.119% on VSS.
  A wider TopMetal2 pitch raises the drop inside the block.
* Two of the VDD points lie on the short strap at x 17.42 um (y 1257.56 and
  1357.56 um) and are new in these figures. Earlier sign-off runs had read a
  stale copy of the feed points without them, which can only have raised their
  VDD drop.

Clocks
------

* ``clk`` (111 MHz, 9.009 ns) and ``axi_clk`` (55.5 MHz, 18.018 ns) come from
  one source. ``axi_clk`` rises with every other ``clk`` rising edge, and both
  rise together at the block's pins. The constraints create both clocks at
  their pins with their rising edges at 0, and every path between the two
  clocks is timed as a single-cycle path, so the bridge's data crosses without
  a synchronizer.
  A skew between the two clocks at the pins takes from those paths and was not
  analysed.
* The port budgets count from each clock's mean arrival at its registers. The
  chip balances each of its trees to that insertion delay, ``clk`` and
  ``axi_clk`` each to its own figure below. The two trees inside the block differ
  by about 1.4 ns at the slow corner.
* The Liberty models also carry ``min_clock_tree_path`` and
  ``max_clock_tree_path`` on both clock pins. For ``clk`` at the slow corner
  they span 0.81 to 2.17 ns over clock slews up to 0.5 ns. A tool that
  balances to the maximum would clock the chip's registers about 0.3 ns later
  than the budgets allow for, so the chip must balance to the mean.
* In scan shift both clock ports run at 20 MHz (50 ns) from the tester.

The insertion delays below are the mean clock arrival at the registers in the
functional mode, from the timing of the sign-off run ``record2`` with its own
extraction of this layout. Its clocks check puts the registers on port paths at
most 0.1231 ns from the mean for ``clk`` and 0.0085 ns for ``axi_clk`` at any
corner.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``
     - ``axi_clk``
   * - slow_1p08V_125C
     - 1.864 ns
     - 0.475 ns
   * - typ_1p20V_25C
     - 1.201 ns
     - 0.298 ns
   * - fast_1p32V_m40C
     - 0.816 ns
     - 0.200 ns

Port timing
-----------

The functional constraints give every port a budget outside the block, counted
from the mean arrival of its clock. The minimum delay is 0 on every port. The
block was signed off with a clock uncertainty of 0.3 ns for setup and 0.05 ns
for hold, every input driven by ``sg13g2_buf_4``, 15 fF on every output and
derates of 5% on cells and nets.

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
unit's run flag. In this layout only the registers of the PRS samples and their
``last`` flag sit beside the pins. The PRS ensemble registers and the stripped
channel's output registers lie below bank B (x 1860 to 2057 um, y 1304 to
1572 um), and the CIR input registers near the south edge (x 2175 to 2592 um,
y 291 to 431 um). ``fft_strip_ready``, like
``symN_ready``, acts in the cycle in which it is sampled, and at the slow and
typical corners it has the least setup margin of any input (below).

The models' tables span slews at the pins and output loads. We read them at
their worst over clock and data slews from 0 to 0.5 ns and over loads up to
15 fF. The margins below hold only while the chip keeps every slew at the
block's pins to 0.5 ns or less. With slews up to 1.0 ns, 12 inputs at the fast
corner miss hold, ``axi_aresetn`` by 0.018 ns. Over the tables' full range of
2.5 ns, inputs miss hold at every corner (27 AXI inputs at the slow corner,
126 inputs at the fast one).

.. list-table::
   :header-rows: 1

   * - corner
     - setup, inputs
     - setup, outputs
     - hold, inputs
     - hold, outputs
   * - slow_1p08V_125C
     - +0.566 ns, ``fft_strip_ready``
     - +0.944 ns, ``scan_out[0]`` from ``axi_clk``
     - +0.261 ns, ``axi_araddr[11]``
     - +0.334 ns, ``axi_rdata[5]``
   * - typ_1p20V_25C
     - +1.394 ns, ``fft_strip_ready``
     - +1.674 ns, ``scan_out[14]``
     - +0.108 ns, ``axi_araddr[11]``
     - +0.187 ns, ``axi_rdata[5]``
   * - fast_1p32V_m40C
     - +1.883 ns, ``rst_n`` into ``axi_clk``
     - +2.045 ns, ``scan_out[14]``
     - +0.036 ns, ``axi_aresetn``
     - +0.106 ns, ``axi_rdata[5]``

Each margin is the budget less the model's setup, hold or clock-to-output
value, with the insertion delay above and the clock uncertainty, as
``make views-check`` computes it.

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
withdraws an offer. The chip can rely on the following once the unit has
stopped:

* The unit's handshake outputs are low. ``chanN_ready``, ``fft_prs_ready`` and
  ``fft_cir_ready`` do not take transfers. ``symN_valid`` and
  ``fft_strip_valid`` fall only after a handshake, so the symbol buffer and the
  engine see no valid that falls without one.
* A stripped frame on ``fft_strip`` can pause in the middle and goes on once
  the bit is set again. valid/ready allows this, and the engine must accept it.
* The unit's registers and memories hold while its clock is stopped, so an
  offer made on the stopping edge is shown once the bit is set.
* Its counters and ``IRQ_STATUS`` bits take no events, and AXI accesses to its
  memories return SLVERR. The SLVERR follows the ``CTRL`` bit itself, also
  while the unit still runs to finish an offer.
* A step update for a disabled lane is never taken, so the impulse unit keeps
  running with its own bit cleared until that lane is enabled again and takes
  the update. A receiver that holds its ready low keeps its unit running in
  the same way. A stopped impulse unit sends no step update.

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the routed layout in
the finish folder and from the sign-off run's parasitics of that same layout,
and refuses to run when the two layouts differ. ``make views-check`` then holds
the views against each other.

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
   * - abstract LEF (``outhaul_sync.lef``)
     - the router's abstract of the routed database, with every used layer
       obstructed over the outline
     - the views check, which holds the pins equal to the netlist's ports in
       name and direction and the supply pins to the supply ports, and every pin
       on its planned edge and layers inside the outline
     - the LEF against the GDS shape by shape
   * - Liberty per corner (``outhaul_sync_<corner>.lib``)
     - the router's timing model, one corner a session, from the functional
       constraints without ``set_driving_cell`` and the sign-off SPEF of that
       corner
     - the views check, which holds the pins to the netlist, looks for the arcs
       of every budgeted port, computes the setup and hold margins against the
       budgets at slews up to 0.5 ns and holds the mean insertion delay within
       the model's clock tree paths
     - the models against a flat timing run of a top, the shift mode, power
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
