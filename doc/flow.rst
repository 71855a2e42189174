Outhaul-SYNC flow library
=========================

The flow builds a flat hard block in IHP SG13G2 from its RTL to a routed GDS,
and then runs sign-off and the project's own checks on the result. It is made
of a generic part (the Makefile, ``flow/layout.mk``, ``flow/checks.mk``, the
technology set-up in ``flow/tech/``, the stage scripts in ``flow/stages/``, the
procedures in ``flow/lib/`` and the scripts in ``scripts/``) and one folder of
settings and hooks per block under ``flow/``. The synthesis, layout, simulation
and equivalence tools are reached through the make variables of
``tools/tools.mk``, and the tool notes in ``tools/`` say which tool runs each
step. The layout scripts keep to OpenROAD's commands and variables.

Stages
------

Each stage reads what the stage before it saved and saves its own result in a
folder of its own. The layout stages save a database and a DEF beside it,
since OpenROAD, KLayout and sign-off read the DEF.

.. list-table::
   :header-rows: 1

   * - stage
     - script and block hooks
     - saves
   * - technology set-up
     - ``flow/tech/make_tech.tcl``
     - ``build/<block>/tech/tech.tcl``, ``rc.tcl``, ``tracks.tcl``, ``tech.mk``,
       ``dont_use.tsv``
   * - synthesis
     - ``tools/synth.tcl``
     - ``build/<block>/synth/<block>.synth.v``, its reports and inner stages
   * - floorplan
     - ``flow/stages/floorplan.tcl`` with ``setup.tcl``, ``floorplan.tcl``,
       ``pdn.tcl``
     - ``build/<block>/floorplan/<block>.odb`` and ``.def``,
       ``feed_points.toml``
   * - place
     - ``flow/stages/place.tcl`` with ``setup.tcl``, ``place.tcl``
     - ``build/<block>/place/<block>.odb`` and ``.def``, ``congestion.rpt``
   * - cts
     - ``flow/stages/cts.tcl`` with ``setup.tcl``, ``clock.tcl``
     - ``build/<block>/cts/<block>.odb`` and ``.def``
   * - route
     - ``flow/stages/route.tcl`` with ``setup.tcl``, ``route.tcl``
     - ``build/<block>/route/<block>.odb`` and ``.def``, ``<block>_groute.odb``,
       ``<block>.spef``, ``drc.rpt``
   * - finish
     - ``flow/stages/finish.tcl`` with ``setup.tcl``, ``eco.tcl``,
       ``finish.tcl``
     - ``build/<block>/finish/<block>.odb`` and ``.def``, ``<block>.v``,
       ``<block>_power.v``, ``<block>.spef``, ``<block>.gds``
   * - views and checks
     - ``flow/stages/views.tcl``, ``scripts/*``, the block's own check scripts
     - ``build/views``, ``build/checks``, ``build/signoff/<block>``, and
       ``views/`` by ``views-update``

* The technology set-up reads the kit's Liberty and LEF, the platform's LEF
  views and extraction rules, and the block's macro list. It checks that the
  cells exist at all three corners and that every cell and pattern it names
  is in the kit. It writes the views, the cell roles, the don't-use lists, the
  layer RC, the tracks and the stage margins.
* Synthesis maps the RTL onto the slow-corner cells with the synthesis
  don't-use list and the functional constraints, and keeps every register
  under its RTL name.
* The floorplan stage sets the outline, places the macros, cuts the rows,
  lays the soft blockages and the pins, swaps the flops for scan flops and
  builds the supply grid. It also writes the feed points for sign-off's IR
  check.
* Between the block's floorplan hook and its grid, the floorplan stage places
  spare cells when the block's setup gives a mix (``spare_mix``). A cluster of
  the mix and its tie cells is fixed at every point of a square grid
  (``spare_pitch``) that has room within half a pitch, clear of macros and
  blockages. Each input is tied low unless ``spare_pin_nets`` names it, and
  there it takes a port's net or a tie-high cell. The spare flops thus run on
  the free clock tree and shift on the scan enable, so scan stitching puts
  them into the chains. Their names start with ``spare_``. The place stage
  keeps them out of the repairs (``spare_keep``), and the cts stage frees
  them only while the clock tree is built, since the tree builder must
  connect their clock pins.
* The place stage runs timing-driven global placement, stitches the scan
  chains, builds the scan-enable tree and repairs slew, load and setup before
  detailed placement. It then reports congestion from a global route that it
  does not keep.
* The cts stage buffers the ports, builds the clock trees with the SRAM clock
  pins taken off, gives each SRAM its own gate copy and trunk from the
  ungated tree, and repairs setup, and hold in both modes. An input that
  meets a kept cell, or whose farthest load lies more than ``port_reach``
  (100 um) from its pin, gets its buffer by hand, since the port buffering
  passes such inputs by. A scan chain's head far inside the die had left a
  1 mm wire on ``scan_in[15]``. A trunk starts at
  a tap whose path to the SRAM's pin crosses no macro, where there is one.
  The path is an L, x first or, where only that one is clear, y first. With
  x first alone, seed 3 found no clear tap early enough for bank A's even
  macro and clocked it 0.45 ns behind its registers.
* The route stage routes globally, repairs on the global routes, fixes
  antennas, routes in detail and fills. Before the fill, every net that
  detailed routing made 2.5 times its pins' half-perimeter or longer (of
  50 um of span or more, ``detour_ratio`` and ``detour_min_span``) is routed
  again on its own, with the rest in place (``route_detoured_nets``). It
  extracts the routed block and times it with the capacitance scaled per
  corner.
* The finish stage extracts again and repairs the routed block only when
  functional setup or hold, shift-mode hold, or a slew or load limit misses,
  and then runs only the repairs of what misses.
  It then writes the netlists and the SPEF and merges the GDS with KLayout
  (``flow/lib/merge_gds.py``).
* The views and the project's checks read the finish folder as it stands and
  build no stage. ``views-models`` writes the abstract and the timing models
  from the routed database, before sign-off. The models are timed on
  OpenROAD's extraction of the routed DEF, which equals sign-off's, since the
  router's own extraction put 0.06 ns less delay on one long scan-in net
  (Integration notes, Models against flat timing).
  ``correlation-signoff``, ``bridge-paths``, ``views`` and ``views-timing`` use
  sign-off's SPEF, and first check that sign-off's layout is the one in the
  finish folder. ``views``, ``views-check`` and ``views-timing`` also check
  that the models were built from that layout.

Make targets
------------

``make`` alone runs up to placement. A stage target builds every stage before
it that is out of date.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``tech``
     - writes the technology set-up into ``build/<block>/tech``
   * - ``synth``
     - synthesizes the RTL into ``build/<block>/synth``
   * - ``floorplan``, ``place``, ``cts``, ``route``, ``finish``
     - runs the layout up to that stage
   * - ``signoff``
     - builds to ``finish``, then ``views-models``, runs sign-off into
       ``build/signoff/<block>`` on ``SIGNOFF_JOBS`` jobs, then every target of
       ``SIGNOFF_CHECKS``. A failure stops none of the later steps. A failed
       check whose name is a row of ``signoff/pending`` is printed as a listed
       miss and leaves the verdict open, and the target fails if sign-off or
       any other step failed
   * - ``signoff-early``
     - sign-off's early checks on the placed DEF (``EARLY_DESIGN``)
   * - ``ci``
     - every CI part, each as soon as its input exists, at ``CI_THREADS``,
       with each part's wall time, start and end in
       ``build/signoff/ci/times.txt``. A failed part stops only the parts
       that need its result
   * - ``ci-function``
     - the table check, then sign-off's lock, design, bench, coverage and
       mutant checks on ``CI_FUNCTION_JOBS`` jobs
   * - ``ci-ports``
     - the block's checks of its ports at another build parameter
       (``CI_PORT_CHECKS``), in the simulator on the RTL
   * - ``ci-place``, ``ci-finish``
     - builds to ``place``, then to ``finish``
   * - ``ci-early``
     - after ``ci-place``, sign-off's early checks on the placed DEF on
       ``CI_EARLY_JOBS`` jobs
   * - ``ci-floorplan``
     - after ``ci-place``, the floorplan check, its bad case and the
       feed-point check, without stamping the stages again
   * - ``ci-layout``
     - after ``ci-finish``, sign-off's placement, macros, grid, routing,
       antenna, sdc, constrained, exceptions and slack groups on
       ``CI_THREADS`` jobs
   * - ``ci-equivalence``
     - after ``ci-finish``, ``equivalence`` and ``equivalence-bad`` on the
       routed netlist, with ``SCAN_OUT_PORTS`` left out
   * - ``check-floorplan``, ``check-floorplan-bad``
     - the block's floorplan rules (``flow/<block>/check_floorplan.tcl``) on the
       floorplan and placed DEFs. ``BAD_FLOORPLAN`` must fail all
       ``BAD_FLOORPLAN_FAILS`` of them
   * - ``feed-points``, ``check-feed-points``
     - copies the floorplan's feed points into ``signoff/``, and fails while
       that copy differs from the floorplan's
   * - ``scan-shift``, ``scan-shift-bad``
     - shifts through every chain of the routed netlist in the simulator. A
       copy with chain ``SCAN_BROKEN_CHAIN`` cut must fail on that chain alone
   * - ``xcheck``, ``xcheck-bad``
     - four-state reset check of the RTL. The RTL with ``XCHECK_PATCH``
       applied must leave the readies unknown
   * - ``correlation``
     - layer figures (printed only) and the post-CTS estimate against the
       router's extraction
   * - ``correlation-signoff``
     - layer figures and the post-CTS estimate against sign-off's SPEF
   * - ``bridge-paths``, ``bridge-paths-bad``
     - this block's own check, in ``flow/outhaul_sync/checks.mk``. It times
       every strobe of the clock bridge on sign-off's SPEF, and a pair with a
       missing flop must fail
   * - ``lanes1-ports``, ``lanes1-ports-bad``
     - this block's own check, in ``flow/outhaul_sync/checks.mk``. It runs
       the top built with LANES = 1 in the simulator, with both lanes' inputs
       carrying bursts and ``CTRL[1]`` reading 1, and fails when a lane-1
       output is not 0 or lane 0 hands over no output. The RTL with
       ``LANES1_PATCH`` applied, which builds lane 1 as well, must fail on
       ``chan1_ready``
   * - ``detours``
     - counts routed nets 2.5 times their pins' half-perimeter or longer, and
       fails while any remain
   * - ``views-models``
     - abstract LEF and timing model per corner in ``build/views``, from the
       routed database and OpenROAD's extraction of the routed DEF, each with
       a first line that names its generator
   * - ``views-update``
     - copies the built models into ``views/``, the committed copies that
       sign-off's rebuilt check compares with the built ones
   * - ``views``
     - adds the netlists, GDS, constraints and sign-off's SPEF per corner to
       the models in ``build/views``, after sign-off
   * - ``views-check``, ``views-check-bad``
     - holds the views in ``build/views`` against each other and the port
       budgets. A LEF with one pin moved and a model with one output's arcs
       dropped must fail on those two alone
   * - ``views-timing``, ``views-timing-bad``
     - times a top with far-end registers at the port budgets flat and on
       each corner's model, and fails when a port's slack differs by more than
       ``VIEWS_TIMING_BOUND_NS``. A model with the setup arcs of
       ``VIEWS_TIMING_BAD_PORT`` moved must fail on that port alone
   * - ``picture``
     - ``PICTURE`` (here ``doc/layout.png``) from the placed DEF, drawn by
       OpenROAD
   * - ``sim``
     - one bench run on the RTL, picked by ``TEST`` and ``SEED``
   * - ``equivalence``, ``equivalence-bad``
     - proves ``EQ_NETLIST`` against the RTL, a layout netlist through the
       synthesized one. A copy with one gate changed must fail
   * - ``tool-versions``
     - prints the version of each of the four tools
   * - ``clean``
     - removes ``build/<block>``

A block's files
---------------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``flow/<block>/block.mk``
     - make settings: top and parameters, design description, macros,
       thread and job counts, scan ports, the test inputs of the bad cases,
       the CI preparation step and port checks, the picture and ``SIGNOFF_CHECKS``
   * - ``flow/<block>/checks.mk``
     - the block's own checks, if it has any, which the Makefile includes
   * - ``flow/<block>/check_floorplan.tcl``
     - the block's floorplan rules
   * - ``flow/<block>/setup.tcl``
     - layout settings by stage (floorplan, pins, power, scan, placement,
       clock tree, global route, extraction), then the libraries, design,
       constraints and outline. Every stage reads it, and the picture and the
       floorplan check read only its settings (``settings_only``)
   * - ``flow/<block>/floorplan.tcl``, ``pdn.tcl``
     - hooks of the floorplan stage. ``pdn.tcl`` sets ``feed_points``
   * - ``flow/<block>/place.tcl``
     - hook of the place stage
   * - ``flow/<block>/clock.tcl``
     - hook of the cts stage
   * - ``flow/<block>/route.tcl``
     - hook of the route stage
   * - ``flow/<block>/eco.tcl``, ``finish.tcl``
     - hooks of the finish stage
   * - ``flow/<block>/picture.tcl``
     - the layout picture
   * - ``flow/<block>/report_bridge_paths.tcl``
     - this block's bridge-crossing report
   * - ``constraints/<block>.func.sdc``, ``.shift.sdc``, ``.common.sdc``
     - functional and shift modes, and what both share (derates, drive and
       load, port groups)
   * - ``signoff/<block>.toml``
     - sign-off's configuration, which includes the two files below
   * - ``signoff/<block>.limits.toml``
     - the locked limits (corners, clocks, port budgets, IR drop, routing
       layers, goals). Sign-off's lock check fails when this file differs
       from the locked copy, so the project does not edit it
   * - ``signoff/<block>.feed_points.toml``
     - a copy of the feed points that the floorplan stage writes, made by
       ``make feed-points``
   * - the design description (``DESIGN_JSON``, here ``design.json``)
     - top, RTL files, clocks, resets and the bench. The Makefile takes the RTL
       list, the clock and reset ports and the bench from it
   * - ``tests/cases/*``
     - inputs of the bad cases that ``block.mk`` names
   * - ``views/``
     - the committed abstract and timing models, which ``make views-update``
       renews from ``build/views``

The Makefile takes ``DESIGN`` from the one folder under ``flow/`` that holds
a ``block.mk``. With several such folders, ``DESIGN=`` must be given, and make
stops with the list of blocks otherwise. The folder must be named after the
top module, since the Makefile finds the netlist by ``DESIGN``, synthesis
writes it by ``TOP`` and the stages link ``block_name`` from ``setup.tcl``.

A second block is added by adding these files. The Makefile, the make
includes, the stage scripts and ``flow/lib/`` name no object of a block, and
are meant to stay as they are. The exceptions we know of are listed under
Open points.

Changes in metal only
---------------------

A change after an all-layer release is made on that release's routed
database, on its spare cells, so that no cell is added, removed or moved. The
block's ``block.mk`` names the change (``ECO``), and its files are listed
below. Release 1.7 names none, since its RTL carries revision 2: that change's
files (``eco/eco1``, ``flow/outhaul_sync/eco1.tcl`` and
``signoff/outhaul_sync_eco1.toml``) stay in the tree and run at commit
8f79f06, on release 1.6's layout. A change's files are:

* ``eco/<ECO>/*.patch``: the RTL, model and bench changes, for ``patch -p1``
  on a copy of ``rtl/``, ``model/`` and ``tb/``. The frozen sources stay as
  they are, so the release still builds from them.
* ``flow/<block>/<ECO>.tcl``: the change as gates (``eco_gates``: a name, a
  function and the pins' nets) and base pins moved onto new nets
  (``eco_rewires``). A net is a base net by its name in the release's routed
  netlist, a new net (``new:NAME``), a tie (``high``, ``low``), a base net that
  does not draw the gate towards its driver (``tree:NAME``, for a reset), or
  one that draws it eight times as hard (``near:NAME``, for a net with little
  slack or one that drives a pin).
* ``flow/<block>/spares.tcl``: the spare masters that serve each function,
  with the pins that a substitute ties (a NAND2 from an O21AI, say).
* ``signoff/<block>_<ECO>.toml``: the change's own sign-off configuration,
  with a ``[frozen]`` table that starts from the release's routed DEF of the
  same run.

``flow/stages/metal_eco.tcl`` reads the release's routed database, maps each
gate onto the free spare nearest its anchors (``flow/lib/eco/spare_eco.tcl``),
moves it while a move shortens its wires, connects it, and routes again only
the nets whose pins changed (incremental global route and the router). It
writes the finish folder's files under ``build/<block>_<ECO>`` and prints the
slack through every new net. The library sits in ``flow/lib/eco/`` so that
the release's stages, which source ``flow/lib/*.tcl``, keep their inputs.

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``eco-source``, ``eco-synth``, ``eco-bench``
     - the patched copy, its reference netlist, and every bench run on it
   * - ``eco-layout``
     - builds the release, checks its routed DEF against ``BASE_DIGEST``, then
       runs the change's stage
   * - ``eco-views-models``, ``eco-views-update``, ``eco-views-compare``
     - the change's abstract and models, their committed copies in
       ``views/<ECO>``, and the largest change against the release's models
   * - ``eco-picture``
     - the cells around the change, its new nets and the spares in use
   * - ``eco-signoff``
     - the digest check, the change's stage and synthesis, its views, its
       sign-off and then ``ECO_SIGNOFF_CHECKS`` with the change's folders in
       place of the release's. ``make signoff`` runs it after the release's
       own sign-off.

Margins
-------

The setup, hold, slew and capacitance margins of every stage are written by
``flow/tech/make_tech.tcl`` into ``build/<block>/tech/tech.tcl``, as the arrays
``setup_margin``, ``hold_margin``, ``slew_margin`` and ``cap_margin``, indexed
by ``synth``, ``place``, ``cts``, ``groute`` and ``route``. ``setup.tcl``
sources that file, and each hook passes its own stage's entries to
``repair_design`` and ``repair_timing``:

* ``place.tcl`` takes ``place``.
* ``clock.tcl`` takes ``cts``, also for the shift-mode hold repair.
* ``route.tcl`` takes ``groute`` for the repair on global routes.
* ``eco.tcl`` takes ``route`` for the repair on the routed block.

The block can ask for more hold slack on chosen inputs than the margin gives
(``input_hold_tightening`` in ``setup.tcl``, triples of clock, margin and
ports). Before their hold repair, ``clock.tcl`` and ``route.tcl`` lower those
inputs' minimum input delay from the SDC's 0 to minus that margin
(``timing_tighten_input_hold``), and the next read of the SDC restores it.
Outhaul-SYNC gives the AXI inputs 0.10 ns, since the models read their hold
with clock slews up to 0.5 ns at the pins.

``scripts/correlate_stages.tcl`` reads the margin of the stage that it judges.
Synthesis reads no margin and takes the late derate ``synth_late_derate``
instead. Allowances that are not timing margins stay with the block. These
are the antenna ratio margin of 20% in ``route.tcl``, the SRAM clock advance
of 0.9 ns in ``clock.tcl`` and the global routing layer adjustments in
``setup.tcl``.

Restarting a run
----------------

Each stage depends on a stamp file, ``inputs.sha256`` in its folder, which
``scripts/content_stamp.sh`` writes from the stage's settings and the SHA-256
of each input file. The stamp is rewritten only when its content changes, so
a stage reruns when an input's content or a setting changes, and never
because a file is newer.

.. list-table::
   :header-rows: 1

   * - stage
     - settings in the stamp
     - files in the stamp
   * - technology set-up
     - kit folder, macro list
     - ``make_tech.tcl``, extraction rules, platform and kit LEF, cell, SRAM
       and pad Liberty
   * - synthesis
     - tool version, top, parameters
     - RTL list and files, synthesis script, constraints, technology set-up
   * - each layout stage
     - tool version, ``THREADS``
     - its stage script, ``flow/lib/*.tcl``, ``flow/<block>/setup.tcl``, the
       block hooks that the stage sources, the database before it,
       constraints, technology set-up

A change to ``flow/<block>/route.tcl`` or ``flow/stages/route.tcl`` therefore
reruns the route stage, and finish when the routed database changes, while a
new netlist, a change of ``setup.tcl`` or of the library reruns every layout
stage. A stage whose inputs change but whose database comes out the same
leaves the later stages as they are. The hooks of each stage are listed in
the Makefile (``floorplan_HOOKS`` and the like).

A layout repeats only at the same thread count, so the count is part of
each layout stamp. ``THREADS`` comes from ``block.mk`` (4 for this block), and
every make below ``ci`` takes ``CI_THREADS`` (8) so that a check does not
rerun the stages at another count.
``setup.tcl`` caps the router at 8 threads, but a count above 8 still makes a
new stamp. Synthesis always runs on 4 threads and keeps no count in its stamp.
The run record "Sign-off from a clean checkout" rebuilt the sign-off layout
at 8 threads with the same routed DEF, apart from its header, as the partial
run ``record1``.

Tightenings of the technology set-up
------------------------------------

The set-up narrows what the flow may use and adds margin where the estimates
of a stage fall short of extraction. The values are those that
``make_tech.tcl`` writes from the kit, as in ``build/<block>/tech``. A "no run" entry
means that no run record or row of the run table chose the value.

.. list-table::
   :header-rows: 1

   * - tightening
     - value
     - reason
     - run
   * - don't-use, every stage
     - ``sg13g2_IOPad*``
     - pads belong to the chip's ring, and synthesis would take input pads
       for buffers
     - no run
   * - don't-use, every stage
     - ``sg13g2_fill_*``, ``sg13g2_decap_*``
     - physical cells only
     - no run
   * - don't-use, every stage
     - ``sg13g2_antennanp``
     - antenna diode, put in by antenna repair alone
     - no run
   * - don't-use, every stage
     - ``sg13g2_sighold``
     - bus keeper without a logic function
     - no run
   * - don't-use, every stage
     - ``sg13g2_slgcp_1``, ``sg13g2_lgcp_1``
     - the clock gate comes only through the RTL's ``clock_gate`` wrapper,
       and the gate without a test enable cannot be opened by scan
     - no run
   * - don't-use, every stage
     - ``sg13g2_ebufn_*``, ``sg13g2_einvn_*``
     - three-state drivers, and the block has no three-state net
     - no run
   * - don't-use, every stage
     - ``sg13g2_dfrbp_2``
     - barred by the kit's OpenROAD platform, which the set-up follows
     - no run
   * - don't-use, synthesis only
     - ``sg13g2_dlygate4sd*``
     - kept for hold repair after the clock tree
     - no run
   * - don't-use, synthesis only
     - ``sg13g2_sdf*``
     - scan flops are swapped in after the floorplan
     - no run
   * - don't-use, synthesis only
     - ``sg13g2_dl*``
     - the RTL holds no latch, and lockup latches come with scan
     - no run
   * - clock tree cells
     - ``sg13g2_buf_4``, ``_8``, ``_16``, root ``sg13g2_buf_16``
     - no reason is written in the set-up. The list keeps weak buffers and
       inverters out of the trees
     - no run. The run ``cts`` (record "Clock tree with the SRAM clocks ahead
       of the registers") built its trees with this list
   * - signal layers
     - Metal2 to Metal5
     - the locked limits put the top routing layer at Metal5, and Metal1
       carries no signal wire
     - no run
   * - layer resistance
     - 0.6875 ohm/um on Metal1, 0.440 ohm/um on Metal2 to Metal5. Cuts take
       the technology LEF's value (20 ohm on Via1 to Via4)
     - the rules' value for a lone wire of the layer's width, which
       extraction also uses. The set-up before it was up to 5.8 times above
       extraction
     - ``layer_rc_rules`` (record "Layer RC from the rules, shift-mode hold and
       reset port buffers")
   * - layer capacitance, Metal1
     - crowding 0.5, 0.1762 fF/um
     - Metal1 carries no signal wire
     - no run
   * - layer capacitance, Metal2
     - crowding 0.20, 0.1481 fF/um
     - the larger of two layouts' crowding against sign-off's extraction,
       rounded up
     - set in ``stage_margins``, kept by the record "Layer RC against
       sign-off's extraction"
   * - layer capacitance, Metal3
     - crowding 0.41, 0.1681 fF/um
     - as for Metal2
     - record "Layer RC against sign-off's extraction"
   * - layer capacitance, Metal4
     - crowding 0.33, 0.1525 fF/um
     - as for Metal2
     - record "Layer RC against sign-off's extraction"
   * - layer capacitance, Metal5
     - crowding 0.30, 0.1460 fF/um
     - the older layout's 0.36 would put the frozen layout 11% over its
       extraction
     - record "Layer RC against sign-off's extraction"
   * - wire estimate without a layer
     - signal 0.1537 fF/um (mean of Metal2 to Metal5), clock 0.1493 fF/um
       (mean of Metal4 and Metal5), 0.440 ohm/um
     - clock trunks run on the two upper layers
     - follows from the layer values above
   * - extraction scale per corner
     - capacitance times 1.12 slow, 1.0 typical, 0.88 fast
     - sign-off scales its extraction the same way, and unscaled reads hid
       slew and load misses from the routed stages
     - ``layer_rc_rules`` (record "Layer RC from the rules, shift-mode hold and
       reset port buffers")
   * - estimates per corner
     - the layer and wire capacitance above times the corner's extraction
       scale, for the corners that ``setup.tcl`` lists in ``rc_corners``
     - the estimates before routing took the nominal capacitance at the slow
       corner, 12% under sign-off's slow SPEF, and the post-CTS setup estimate
       ran up to 0.742 ns optimistic
     - ``detour_corner_rc`` (record "Detours round the macros", fourth
       attempt)
   * - late cell derate, synthesis
     - 1.10
     - synthesis counts no wire detail, so it stands 5% over the constraints'
       1.05
     - no run
   * - margins, synthesis
     - all 0
     - written but read by nothing. The derate above stands in their place
     - no run
   * - margins, place
     - setup 0.55 ns, hold 0, slew and capacitance 20%
     - the estimate after placement runs furthest from extraction. Hold is not
       repaired with ideal clocks
     - setup in ``stage_margins`` (0.30 ns before), slew and capacitance no run
   * - margins, cts
     - setup 0.50 ns, hold 0.10 ns, slew and capacitance 15%
     - the post-CTS estimate ran optimistic on long paths of weak cells.
       Hold into the SRAMs needs 0.1 ns up to the last repair
     - setup in ``stage_margins`` (0.25 ns before) and kept after four routed
       layouts of the shadowed floorplan (Outhaul-SYNC correlation record,
       section Stage timing). Hold, slew and capacitance no run, though the
       same figures kept the hold margin
   * - margins, global routes
     - setup 0.10 ns, hold 0.10 ns, slew and capacitance 10%
     - the estimate on global routes is closer to extraction
     - no run
   * - margins, routed block
     - setup 0.05 ns, hold 0.10 ns, slew and capacitance 10%
     - the repair works on extracted wires
     - no run. The run ``finish`` (record "Routing and the hold repair on
       extracted wires") found the 0.10 ns hold margin larger than its misses
       needed

The set-up only tightens, and it changes no deck or file of the kit. We read
``make_tech.tcl`` for this. It opens the kit's and the platform's files for
reading alone and writes its five files into the folder named on its command
line, which the Makefile sets to ``build/<block>/tech``. Run into a folder of
our own, it wrote the same five files as the flow's. Two choices of the set-up are
not tightenings. It builds on the platform's LEF views rather than the kit's,
because sign-off reads those, and it lays the tracks of Metal1 to Metal5 on
the cell grid.

Open points
-----------

* The set-up writes ``hold_cells``, ``lockup_latch`` and ``decap_cells``, which
  no script reads, and the reason given for ``sg13g2_decap_*`` names a power
  step that puts in no decap cell. The route stage fills with fill cells alone.
* ``detours`` has no ``-bad`` target. It and ``correlation-signoff`` were seen
  to fail on real layouts (runs ``final1`` and ``rebuild_2727ae8``).
* The block's scan, reset and one-lane benches (``tests/scan_shift``,
  ``tests/xcheck``, ``tests/lanes1``) and its table generator stay outside
  its folder and are named from ``block.mk``.
