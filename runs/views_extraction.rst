Timing models on sign-off's extraction
======================================

Failing case
------------

On the release 1.1 layout, and again on revision 2's, ``make views-timing``
failed at one port (run ``release_1_2``, commit a70cba5)::

    FAIL slow_1p08V_125C: scan_in[6] hold from clk differs by -0.075 ns (flat +1.252, abstract +1.177), over 0.060 ns
    FAIL slow_1p08V_125C: scan_in[6] setup from clk differs by +0.072 ns (flat +0.947, abstract +1.019), over 0.060 ns
    FAIL typ_1p20V_25C: scan_in[6] hold from clk differs by -0.067 ns (flat +0.812, abstract +0.746), over 0.060 ns
    FAIL typ_1p20V_25C: scan_in[6] setup from clk differs by +0.068 ns (flat +1.619, abstract +1.687), over 0.060 ns
    largest difference 0.075 ns against the bound of 0.060 ns
    VIEWS TIMING FAIL

The models were built on the router's extraction of the routed database, and
flat timing reads sign-off's SPEF. The bound of 0.06 ns left 0.045 ns for the
two extractions and 0.015 ns for the model.

Diagnosis
---------

All runs below used the build of the clean run ``release_1_2`` (commit
a70cba5) at 4 threads.

* ``views_extraction_split``: the flat top of ``make views-timing`` timed once
  more at the slow and typical corners on the finish stage's SPEF, scaled as
  the stages scale it, by hand with the check's own script. Against the
  check's two runs this splits every pair's difference into an extraction
  part and a model part. At ``scan_in[6]`` the extraction part was -0.076 ns
  (slow hold) and the model part 0.000 ns. The model part was at most
  0.004 ns (slow) and 0.003 ns (typical) on every pair.
* The net behind the pin's input buffer (``net21172``, to the scan input of
  the first flop of chain 6) in both SPEFs, with an Elmore delay computed from
  the driver by a scratch script:

  .. list-table::
     :header-rows: 1

     * - SPEF
       - resistors
       - total resistance
       - capacitance, slow
       - Elmore delay to the flop, slow
     * - the router's, finish stage
       - 38
       - 1,550 ohm
       - 548 fF
       - 0.442 ns
     * - sign-off's
       - 24
       - 1,560 ohm
       - 558 fF
       - 0.504 ns

* ``views_extraction_tools``: the routed DEF extracted with the same rules
  file once by the router and once by OpenROAD (``extract_parasitics``, 4
  threads). The router's SPEF equals the finish stage's on this net, and
  OpenROAD's equals sign-off's slow SPEF line for line, apart from the date
  and the capacitance unit, which sign-off scales to the corner.

The router extracts with an engine of its own, which cuts wires into other
resistor networks than OpenROAD's. Totals agree, but the distribution along a
long net does not, and the long scan-in net has the largest delay of any port
net. The models themselves were exact to 0.004 ns.

Fix
---

``make views-models`` now extracts the routed DEF with OpenROAD
(``flow/stages/views_extract.tcl``) and times each corner's model on that
SPEF, scaled to the corner as before. The abstract, the model writer and the
stages are unchanged. The bound of ``make views-timing`` becomes 0.015 ns, the
part it held for the model, since both sides now read the same extraction.
``tools/README.rst`` lists the step.

Results
-------

* ``views_openroad``: ``make views-models``, ``views``, ``views-timing``,
  ``views-check`` and ``views-timing-bad`` on release 1.1's layout, in the same
  build. The extraction took about 3 minutes and the whole target about 4.
* ``eco1_views_openroad``: the same for revision 2's layout, then
  ``make eco-views-update eco-views-compare``.
* The models built again in the development build at the new commit were
  byte-identical to those of ``views_openroad``.

.. list-table::
   :header-rows: 1

   * - figure
     - before (``release_1_2``)
     - after (``views_openroad``, ``eco1_views_openroad``)
   * - largest difference, release 1.1's layout
     - 0.075 ns (``scan_in[6]``, slow hold)
     - 0.004 ns (``axi_wvalid``, slow setup)
   * - largest difference, revision 2's layout
     - 0.075 ns (``scan_in[6]``)
     - 0.004 ns
   * - bound
     - 0.060 ns
     - 0.015 ns
   * - verdict
     - VIEWS TIMING FAIL, listed
     - VIEWS TIMING PASS
   * - views check, worst setup and hold margins, slow
     - not compared
     - +0.370 ns (``rst_n``), +0.265 ns (``axi_araddr[3]``)
   * - revision 2's models against release 1.1's
     - up to 0.131 ns (``chan1_ready``)
     - up to 0.127 ns (``sym0_valid``)

The bad case still fails on its port alone::

    FAIL slow_1p08V_125C: fft_strip_ready setup from clk differs by -0.202 ns (flat +0.681, abstract +0.479), over 0.060 ns
    VIEWS TIMING FAIL
    views-timing-bad: the spoiled model fails on the setup of fft_strip_ready and on nothing new

That line came from the run at the old bound. At 0.015 ns it was run again as
part of ``make signoff`` (run ``release_1_3``).

The committed models of both layouts changed, and their abstracts did not.
The largest change of a table against the models of release 1.2 is at
``scan_in[6]``'s setup arcs, 0.082 ns (slow), 0.072 ns (typical) and 0.059 ns
(fast).

Not run
-------

* The split at the fast corner. Its difference at ``scan_in[6]`` was the
  smallest of the three corners (0.057 ns).
* The router's extraction against sign-off's on other nets than the one
  above. The stages and the project's correlation checks keep the router's
  extraction.
