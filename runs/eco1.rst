ECO 1: null found per lane, in metal only
=========================================

Revision 2 adds ``IRQ_STATUS[3]`` and ``[4]`` (a null found by lane 0 or 1),
their enables and the ID 0x4F530002 to release 1.1 (commit a0dad7d). The RTL,
model and bench changes are patches in ``eco/eco1``, which make applies to a
copy in ``build/outhaul_sync_eco1/src``. Synthesis of the copy gives the
reference netlist, and the bench runs on the copy (``make eco-bench``). The
layout change is the stage ``flow/stages/metal_eco.tcl`` on release 1.1's
routed database. It sources the block's change, ``flow/outhaul_sync/eco1.tcl``,
and the library step ``flow/lib/eco/spare_eco.tcl`` that maps it onto free
spares. Before the stage runs, make checks the rebuilt base against the
committed digest of release 1.1's routed DEF.

Mapping
-------

The change was written by hand as 33 gates on the reference netlist's
function, each reading base nets by their names in release 1.1's routed
netlist, and five base pins moved onto the new nets. Each gate takes the free
spare nearest its anchors (the drivers of the base nets it reads and the base
pins it comes to drive), and each is then moved while a move shortens its
wires. A gate that reads a base net reads the nearest copy of it behind
buffers with room for a load. The router then routes only the nets whose pins
changed: of the 82 nets that the change touched, the 51 that had wires lost
them and the 31 new ones had none. Sign-off's frozen check counts 86 nets
rerouted, since the router also moved a few neighbours. The base nets routed
again are the logic nets that gained or lost a pin, the scan nets on the Q of
the spare flops in use, and the tie nets of the clusters in use::

    _000020_ _000021_ _000671_ _051002_ _063826_ _064096_ _064104_ _064123_ 
    _064137_ _064797_ _112220_ _112719_ net12131 net12212 net16261 net19946 
    net23276 net24559 net24560 net2980 net8299 net9016 
    scan_net_spare_39_sg13g2_sdfrbp_1_0 scan_net_spare_49_sg13g2_sdfrbp_1_1 
    scan_net_spare_50_sg13g2_sdfrbp_1_0 scan_net_spare_52_sg13g2_sdfrbp_1_0 
    spare_28_high_net_0 spare_28_low_net_1 spare_29_high_net_0 
    spare_29_low_net_1 spare_29_low_net_2 spare_38_high_net_0 
    spare_38_low_net_0 spare_38_low_net_1 spare_38_low_net_2 
    spare_39_high_net_0 spare_39_low_net_0 spare_39_low_net_1 
    spare_39_low_net_2 spare_40_low_net_1 spare_49_high_net_0 
    spare_49_low_net_0 spare_49_low_net_1 spare_49_low_net_2 
    spare_50_high_net_0 spare_50_low_net_0 spare_50_low_net_1 
    spare_51_low_net_1 spare_51_low_net_2 spare_51_low_net_3 
    spare_52_high_net_0 spare_52_low_net_0 spare_52_low_net_1 
    spare_52_low_net_2

The 31 new nets are named ``eco1_*``.

Three trials on the way each failed one way:

* The first mapping loaded the word-2 write strobe, which had 0.44 ns of slack
  in the base, with a long wire and three gates. ``IRQ_STATUS[1]`` fell to
  0.19 ns and the new bit missed by 1.109 ns at the stage's extraction (run
  ``eco1_first_map``, commit 882b09c). Each
  new bit now decodes its own strobe from the word decode and the register
  write, and reaches its flop through one mux.
* Sign-off's ``equiv`` on the second mapping failed at ``bridge_read_data[3]``,
  ``[4]`` and ``core_irq``, with the null-found flops and bits 3 and 4 left
  without a partner (run ``eco1_logic``, commit 882b09c). The run flags reset to 1, so their flops hold the
  inverse, and the mapping had gated each lane's decision with "stopped". With
  the flops read as "stopped", ``equiv`` passed (6 of 6, run ``eco1_equiv``).
* The models of the second mapping moved ``chan0_ready`` and ``sym0_valid``
  clock-to-output by up to 0.36 ns, since long wires hung on the run flag's
  copies that drive those pins (run ``eco1_views_second_map``, compared by the
  script that became ``scripts/compare_models.py``). The flag now crosses to each lane through a
  spare buffer, and the models move by up to 0.131 ns (run ``eco1_record``'s
  layout, commit e7ffbc2; Integration notes at commit 8f79f06,
  Views of revision 2).

Spare cells used
----------------

33 of the 1,596 spares, in 9 of the 84 clusters: 9 NAND2, 4 O21AI (as NAND2
with A2 tied low, or as O21AI), 7 A21OI (as NOR2 with A2 tied high, or as
A21OI), 1 NOR2, 4 MUX2, 2 BUF and 6 of the 168 reset scan flops. No kind ran
short. The flops keep their clock and scan pins, so the chains and the clock
tree are those of release 1.1, and ``make scan-shift`` passes on the changed
netlist. Places are the spare's centre in um, from the stage's log.

.. list-table::
   :header-rows: 1

   * - gate
     - function
     - spare
     - place (x, y)
   * - lane0_run
     - buf
     - ``spare_52_sg13g2_buf_2_0``
     - 2199.6, 1045.2
   * - lane0_found
     - nor2
     - ``spare_49_sg13g2_a21oi_1_0``
     - 1497.4, 1045.2
   * - lane0_seen
     - flop
     - ``spare_49_sg13g2_sdfrbp_1_0``
     - 1496.6, 1041.4
   * - lane1_run
     - buf
     - ``spare_51_sg13g2_buf_2_1``
     - 1972.1, 1045.2
   * - lane1_found
     - nor2
     - ``spare_28_sg13g2_a21oi_1_0``
     - 1247.3, 584.0
   * - lane1_seen
     - flop
     - ``spare_38_sg13g2_sdfrbp_1_0``
     - 1266.7, 810.8
   * - write2
     - nor2
     - ``spare_50_sg13g2_a21oi_1_0``
     - 1727.3, 1045.2
   * - write3
     - nor2
     - ``spare_39_sg13g2_a21oi_1_0``
     - 2187.1, 814.6
   * - status3_set
     - nand2
     - ``spare_49_sg13g2_nand2_1_0``
     - 1501.9, 1045.2
   * - status3_clear
     - oai21
     - ``spare_49_sg13g2_o21ai_1_0``
     - 1499.8, 1045.2
   * - status3_next
     - mux2
     - ``spare_49_sg13g2_mux2_1_0``
     - 1489.9, 1045.2
   * - status3
     - flop
     - ``spare_49_sg13g2_sdfrbp_1_1``
     - 1514.9, 1041.4
   * - status4_set
     - nand2
     - ``spare_38_sg13g2_nand2_1_0``
     - 1272.0, 814.6
   * - status4_clear
     - oai21
     - ``spare_38_sg13g2_o21ai_1_0``
     - 1269.8, 814.6
   * - status4_next
     - mux2
     - ``spare_50_sg13g2_mux2_1_0``
     - 1719.8, 1045.2
   * - status4
     - flop
     - ``spare_50_sg13g2_sdfrbp_1_0``
     - 1726.6, 1041.4
   * - enable3_next
     - mux2
     - ``spare_39_sg13g2_mux2_1_0``
     - 2179.7, 814.6
   * - enable3
     - flop
     - ``spare_39_sg13g2_sdfrbp_1_0``
     - 2186.4, 810.8
   * - enable4_next
     - mux2
     - ``spare_52_sg13g2_mux2_1_0``
     - 2179.7, 1045.2
   * - enable4
     - flop
     - ``spare_52_sg13g2_sdfrbp_1_0``
     - 2186.4, 1041.4
   * - read3_enable_n
     - nand2
     - ``spare_39_sg13g2_o21ai_1_0``
     - 2189.5, 814.6
   * - read3_kept_n
     - nand2
     - ``spare_52_sg13g2_o21ai_1_0``
     - 2189.5, 1045.2
   * - read3_term
     - aoi21
     - ``spare_52_sg13g2_a21oi_1_0``
     - 2187.1, 1045.2
   * - read4_status_n
     - nand2
     - ``spare_51_sg13g2_nand2_1_0``
     - 1961.8, 1045.2
   * - read4_enable_n
     - nand2
     - ``spare_52_sg13g2_nand2_1_0``
     - 2191.7, 1045.2
   * - read4_any
     - nand2
     - ``spare_52_sg13g2_nand2_1_1``
     - 2193.6, 1045.2
   * - read4_kept_n
     - inv
     - ``spare_29_sg13g2_nand2_1_0``
     - 2191.7, 584.0
   * - read4_term
     - aoi21
     - ``spare_29_sg13g2_a21oi_1_0``
     - 2187.1, 584.0
   * - irq4_n
     - nand2
     - ``spare_51_sg13g2_nand2_1_1``
     - 1963.7, 1045.2
   * - irq_kept_n
     - nand2
     - ``spare_39_sg13g2_nand2_1_0``
     - 2191.7, 814.6
   * - irq_term
     - aoi21
     - ``spare_40_sg13g2_a21oi_1_0``
     - 2417.5, 814.6
   * - id1_kept_n
     - nand2
     - ``spare_39_sg13g2_nand2_1_1``
     - 2193.6, 814.6
   * - id1_term
     - inv
     - ``spare_39_sg13g2_nor2_1_0``
     - 2195.5, 814.6

The picture ``doc/outhaul_sync_eco1.png`` (``make eco-picture``) shows the
cells around the change, its new nets as lines from driver to loads, and the
spares in use.

On release 1.4
--------------

Release 1.4 is a new all-layer base (``runs/detours_channel.rst``), so the
change was made again on its routed database, by the same stage and the same
33 gates. Synthesis is that of release 1.1, but the repairs of the new layout
gave other names to some buffered and inverted copies, and reused four names
of the old mapping for other signals. We compared every net and pin that the
change reads or moves between the two routed netlists, by the synthesized net
behind buffers and inverters and its polarity, and took for each the name that
carries the same signal in release 1.4:

.. list-table::
   :header-rows: 1

   * - read by
     - release 1.1
     - release 1.4
     - signal
   * - ``lane0_found``
     - ``_112220_``
     - ``_112219_``
     - inverse of ``_112217_``; ``_112220_`` now carries ``_112217_`` itself
   * - ``read3_enable_n``, ``read4_enable_n``
     - ``net9016``
     - ``_064097_``
     - inverse of ``_064096_``
   * - ``read3_term``, ``read4_status_n``
     - ``net23276``
     - ``_063827_``
     - inverse of ``_063826_``
   * - ``read4_term``
     - ``net8299``
     - ``net8431``
     - inverse of ``_063912_``
   * - the moved pin of ``read4_term``
     - ``_192609_`` C
     - ``remap20748`` C
     - the same NAND4 of ``_079078_``, ``_079079_``, ``_064796_``, ``_064797_``

Every other name reads the same signal in both. Sign-off's ``equiv`` passed on
the change (6 of 6, 175 s, before the release run). The gates took 33 spares
in 5 clusters (38 to 42, between x = 1,267 and 2,194 um at y = 1,041 to
1,045 um, the boundary of the lane bands): 8 NAND2, 4 O21AI (as NAND2 or as
O21AI), 4 A21OI (as NOR2 or as A21OI), 4 NOR2 (one as an inverter), 4 MUX2,
2 BUF, 1 INV and 6 of the 148 reset scan flops. No kind ran short. The router routed 50 of the
81 touched nets again with no violation, and the stage's extraction gives
setup +0.507 ns and hold +0.076 ns.

On release 1.5
--------------

Release 1.5 changes the cells and wires after the clock tree
(``doc/correlation.rst``, Release 1.5 and placement seeds), so the change was
made again on its routed database. This time no name moved: for every net and
pin that the change reads or moves, the synthesized net behind buffers and
inverters and its polarity are the same in release 1.5's routed netlist as in
release 1.4's, and each rewired cell keeps its kind, its other inputs and its
loads. The mapping of release 1.4 therefore stands unchanged. The stage took
the same 33 spares in the same 5 clusters, and routed 50 of the 81 touched
nets again with no violation (run ``eco_layout_1_5``). Sign-off's ``equiv``
passed on the change (6 of 6, 203 s, run ``eco1_equiv_1_5``).

Bench and proofs of revision 2
------------------------------

The tests were written from the interface note's section on revision 2 into
the existing runs, since the bench has its twelve runs already.

* ``null`` (32,811 to 49,856 cycles): one tag of each lane gets 256-sample
  chunks with a dip, so each chunk after the first ends one null. Bits 3 and
  4 are set in either order and cleared one by one, a write of 0 leaves them,
  ``axi_irq`` follows each enable alone, both and neither, both lanes are
  stopped in ``CTRL`` at five offsets around a closing cycle, and a core
  reset clears both bits.
* The meeting case in ``null``: a ``NULL_CFG`` write swept from -6 to +20
  cycles after the closing input shows the last offset whose align the null
  takes (+6). A clearing write swept next must keep the bit up to exactly two
  cycles later (+8), the setting edge. This rests on ``NULL_CFG`` reaching the
  detector with no flop between and on both writes taking effect on the same
  edge after acceptance, which the RTL has and the interface note does not
  promise.
* ``workload``: no null bit in any read, the model finds no null, and
  ``symN_frame`` comes 19 times on each lane.
* ``registers``: ``IRQ_ENABLE`` reads back five bits, a write of ones to
  ``IRQ_STATUS`` sets nothing, and the ID is read as the model's.
* ``make irq-lanes1`` proves on ``control_regs`` with LANES = 1 that bit 4 of
  both registers stays 0 and reads 0. Its bad case (LANES = 2) ends in a trace
  at frame 11. On release 1.1's RTL, whose registers have three bits, the
  proof passes with nothing to prove, so it is run only on the patched copy.

Each new test was seen to fail once on a copy of the RTL with one fault:
bit 3 never set, a clear winning at the meeting, the ID of revision 1, enable
3 or 4 ignored, the lanes swapped, the bits not gated by the run flag, a write
of 0 clearing, a null found at every loud block end, ``IRQ_ENABLE[4]`` not
writable, and bits kept through a core reset. None of these copies was
committed.

Figures
-------

Before is release 1.1's layout (run ``release_1_1``, commit a0dad7d), after is
the change's full sign-off with ``--record`` on the same base (run
``eco1_record``, commit e7ffbc2; the bench patch changed after it in one
failure message only, 3da43f2). Both at the block's 4 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - revision 2
   * - setup slack, func, slow
     - +0.511 ns
     - +0.511 ns
   * - hold slack, func, fast
     - +0.0745 ns
     - +0.0745 ns
   * - setup slack, shift, slow
     - +22.266 ns
     - +22.255 ns
   * - worst slack through a new net, at the stage's extraction
     -
     - +1.354 ns setup, +0.244 ns hold
   * - static IR drop, worst rail
     - 0.167% (2.0 mV)
     - 0.167% (2.0 mV)
   * - power, workload
     - 153.48 mW
     - 153.47 mW
   * - placed cells, cell area
     - 146,399, 2,214,141 um2
     - 146,399, 2,214,141 um2
   * - wire, Metal2 to Metal5
     - 7,566,921 um
     - 7,580,745 um (+0.18%)
   * - wire on TopMetal1 (signal)
     - 0
     - 0
   * - vias
     - 1,110,101
     - 1,110,433
   * - clock skew, clock slew, port skew
     - 0.188 ns, 68 ps, 0.114 ns
     - 0.189 ns, 68 ps, 0.114 ns
   * - registers (reference netlist)
     - 15,398
     - 15,404
   * - coverage, lines and branches
     - 99.66%, 99.60%
     - 99.66%, 99.60%
   * - mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The frozen check against release 1.1's routed DEF of the same run::

    pass ports | 0 changes
    pass placement | 0 changes
    pass clock_tree | 0 changes
    pass base_layers | 0 changes
    pass pins | 0 changes
    pass pin_order | 0 changes
    pass outline | 0 changes
    pass layer/TopMetal1 | 0 changes

with the figures cells_added 0, cells_removed 0, cells_resized 0, cells_moved
0 and nets_rerouted 86, each goal of the configuration met. The workload has
no null found, so the new logic barely toggles in the power figure.

The last lines of run ``eco1_record``::

    PASS  frozen       8 of 8 items passed, 1636 s
    PASS  gatesim      24 of 24 items passed, 1648 s
    PASS  mutants      2 of 2 items passed, 1732 s
    PASS  power        4 of 4 items passed, 1880 s
    PASS  routing      6 of 6 items passed, 2139 s
    PASS  equiv        6 of 6 items passed, 2142 s
    PASS  rtl          7 of 7 items passed, 2847 s
    PASS  drc          3 of 3 items passed, 3085 s
    PASS  lvs          13 of 13 items passed, 3116 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS outhaul_sync_eco1: 31 passed; not applicable: levels, faults, record

The release runs, ``make signoff`` from a clean checkout among them, are in ``runs/release_1_2.rst``. Revision 2 on release 1.4 was signed off in run ``release_1_4`` (``runs/release_1_4.rst``).

Not run or not checked
----------------------

* The ECO was not tried as an all-layer change, since the spares carried it.
* No equivalence run of our own on the changed netlist. Sign-off's ``equiv``
  and ``rtl`` prove it against the reference netlist and the patched RTL.
* The meeting test rests on the RTL's ``NULL_CFG`` timing, as above.
* ``make irq-lanes1`` covers ``control_regs`` alone, not the top's tie-off
  of lane 1 with LANES = 1.
* Only the first frame marker after reset is seen with no null found. The
  next comes 196,608 outputs later and was not simulated.
* The kit's extra DRC rules were not run, as for release 1.1.
