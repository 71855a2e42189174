Layer RC against sign-off's extraction
======================================

The layer check of the frozen layout missed Metal2 (+5.1%) and Metal5 (+8.1%)
against the router's extraction, and against sign-off's typical SPEF it put
Metal2 at +10.2% and Metal5 at +9.3%. The fitted per-layer values also moved by
up to 13% from one layout to the next. No layout was built for this record. We
measured the frozen layout (commit 3709ad8) and the earlier routed layout that
sign-off had extracted in its first run, each against the router's SPEF and
against sign-off's typical SPEF of the same layout.

Causes
------

Sign-off and the router extract with the same rules file but with different
engines. Both SPEFs list every coupling under both of its nets, both give each
net a total equal to its ground and coupling capacitance, and both typical
files have a unit of 1 pF. Sign-off grounds couplings under 0.1 fF, which keeps
the totals. Over the 13,881 sample nets the router finds 589.9 pF and sign-off
584.9 pF, so the difference lies in how the capacitance is spread over the
layers.

A small DEF of lone 100 um wires, extracted by both engines with the
sign-off settings, showed where it comes from::

    net            router  signoff    diff
    m2_lone         8.184    8.171   +0.2%
    m2_rails        9.090    8.970   +1.3%
    m2_cells       11.181    8.970  +24.6%
    m2_pair_a      15.027   15.794   -4.9%
    m3_cells        8.118    7.856   +3.3%
    m4_cells        7.749    7.622   +1.7%

The router counts the cells' Metal1 shapes as conductors under a wire, and
sign-off does not, so Metal2 over the rows is far heavier in the router's
SPEF. The two also interpolate the spacing table differently (``m2_pair``,
0.28 um apart). Nets under 10 um differ by +16% for this reason, and nets of
300 um or more by +0.3%.

The movement between layouts is not an ill-conditioned fit. The four length
columns have a condition number of 2.1 once scaled, and the fitted values
carry intervals of 0.3% to 2%. The layouts really differ. Metal5 of the
earlier layout has a neighbour on the adjacent track along 27.8% of its sides,
against 17.8% on the frozen layout, and its capacitance per micron is 10%
higher. A fit by length alone also lays each net's vias and pins on the layers
that it uses most, mostly on Metal2.

Fix
---

* ``scripts/correlate_layers.tcl`` predicts each sample net's capacitance from
  its geometry. Every side of every wire takes the rules' value at the
  spacing of its nearest neighbour, signal or supply, and a fit weighted by
  the inverse of the net's length gives one factor per layer on that
  prediction. The measured value of a layer is the factor times the rules'
  mean value at the routed spacing, with its 95% interval. The report also
  prints the adjacent-track share, the crowding figure that reproduces the
  measurement, and the old fit by length for comparison. A figure fails
  beyond 5%, or when its interval is wider than 2%. The check reads the rules
  file named in ``tech.tcl`` (``TECH_FILE``, passed by ``CORRELATE_LAYERS``).
  It takes 8 s on the frozen layout, and the whole check 14 s.
* ``flow/tech/make_tech.tcl`` keeps the derivation and takes new crowding
  figures: the larger of the two layouts' measured figures against sign-off,
  at the upper end of its interval and rounded up. Metal5 would need 0.36 for
  the earlier layout, which puts the frozen one 11% over, so it takes 0.30.

The factors agree within 0.8% between the two layouts against both
extractions::

    layout   reference  Metal2  Metal3  Metal4  Metal5
    frozen   sign-off    0.935   1.013   1.032   0.963
    earlier  sign-off    0.933   1.007   1.036   0.971
    frozen   router      0.996   1.027   1.017   0.971
    earlier  router      0.997   1.022   1.022   0.977

From the check against sign-off's typical SPEF on the frozen layout::

    layer     wire_mm adjacent  factor crowding flow_fF_um measured_fF_um   c_diff length_fit flow_ohm_um measured_ohm_um   r_diff
    Metal2      323.0    0.227   0.935    0.188     0.1481   0.1462+-0.0006    +1.3%    0.1404      0.4400   0.4382+-0.0007    +0.4%
    Metal3      956.0    0.267   1.013    0.383     0.1681   0.1635+-0.0003    +2.8%    0.1665      0.4400   0.4428+-0.0003    -0.6%
    Metal4     1133.7    0.174   1.032    0.306     0.1525   0.1483+-0.0002    +2.8%    0.1492      0.4400   0.4397+-0.0002    +0.1%
    Metal5     1514.2    0.178   0.963    0.275     0.1460   0.1416+-0.0002    +3.1%    0.1395      0.4400   0.4403+-0.0002    -0.1%
    sample: flow estimate 602.6 pF against 584.9 pF extracted (+3.0%), 6191.6 kohm against 6209.8 kohm (-0.3%)
    PASS layers: every figure within 5.0%

With the Metal4 capacitance of ``rc.tcl`` raised by 10% (0.1678 fF/um) the
same check fails on that layer alone::

    Metal4     1133.7    0.174   1.032    0.306     0.1678   0.1483+-0.0002   +13.1%    0.1492      0.4400   0.4397+-0.0002    +0.1% C MISS
    FAIL layers: 1 figures miss or are undecided

Results
-------

Capacitance differences of the flow's value from the measured one, in the
check's new measurement. Resistance stays within 0.6% of every extraction, and
the cuts within 0.6%.

.. list-table::
   :header-rows: 1

   * - layer
     - set-up value, before / after
     - sign-off, frozen, before / after
     - router, frozen, before / after
     - sign-off, earlier, after
     - router, earlier, after
   * - Metal2
     - 0.1481 / 0.1481 fF/um
     - +1.3% / +1.3%
     - -4.9% / -4.9%
     - +1.7%
     - -4.8%
   * - Metal3
     - 0.1785 / 0.1681 fF/um
     - +9.2% / +2.8%
     - +7.6% / +1.4%
     - +1.0%
     - -0.4%
   * - Metal4
     - 0.1419 / 0.1525 fF/um
     - -4.3% / +2.8%
     - -2.9% / +4.4%
     - +1.1%
     - +2.5%
   * - Metal5
     - 0.1478 / 0.1460 fF/um
     - +4.4% / +3.1%
     - +3.5% / +2.3%
     - -6.1% (miss)
     - -6.6% (miss)

The measured values themselves, in fF/um, were 0.1462, 0.1635, 0.1483 and
0.1416 against sign-off on the frozen layout, 0.1558, 0.1659, 0.1461 and
0.1428 against the router, 0.1456, 0.1664, 0.1508 and 0.1555 against sign-off
on the earlier layout, and 0.1555, 0.1688, 0.1487 and 0.1564 against the
router there.

The signal wire estimate moves from 0.1541 to 0.1537 fF/um (-0.3%) and the
clock wire estimate from 0.1448 to 0.1493 fF/um (+3.0%). Over the frozen
layout's sample the flow's values give 602.6 pF where they gave 603.1 pF. The
estimates on global routes should therefore come out about as pessimistic in
sum as before, more so on Metal4 and less so on Metal3, and the clock tree's
wire estimate slightly more pessimistic. This was not checked by a run of the
flow.

Not checked
-----------

* No layout was built with the new set-up, and the stage correlation was not
  run. The values change the estimates before extraction only, because
  sign-off and the routed stages extract afresh.
* ``make correlation-signoff`` ran on the frozen layout with its stage part
  left out (``CORRELATE_STAGES=true``), with the technology set-up written to
  a build folder of its own and ``SIGNOFF_OUT`` naming a sign-off run of the
  same layout. It passed, and with the raised Metal4 value it failed
  (make exit 2).
* Only two layouts could be measured. A third layout with sign-off parasitics
  has no router database, and the check cannot read the database that
  sign-off writes.
* The earlier layout misses on Metal5 by 6.1%, since its Metal5 is more
  crowded than any value within 5% of the frozen layout allows. Long Metal5
  wires of a layout like it are estimated optimistically by that much.
* Metal2 lies 4.9% under the router's extraction, so ``make correlation`` can
  fail on Metal2 on a layout with more Metal2 over the cell rows.
* The 95% intervals are statistical. They leave out how the factor of one
  layer takes up capacitance of the wires above and below it. The Metal2
  value moved by 2.3% between the weighted and an unweighted fit.
* The probe DEF of lone wires was built and extracted in the build area only,
  and is not part of the project.
