Layer RC from the rules, shift-mode hold and reset port buffers
================================================================

A whole sign-off run on the previous layout failed four electrical and three
slack items, and the correlation checks missed seven of eight layer figures::

    fail slew/func/slow_1p08V_125C: 8 pins over; worst _213631_/A1 2.813 ns (at most 2.507)
    fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst fanout23003/X 305.4 fF (at most 300)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: axi_aresetn, rst_n
    fail hold/shift/fast_1p32V_m40C: -0.16699 ns (at least 0), axi_aresetn to u_control.u_control_regs.orphan$_DFF_PN0_/D

We first ran the flow unchanged on the new RTL as the baseline, then three
changes went into one run, and a second run set the margins and the crowding
figures from what the first one showed.

Causes and fixes
----------------

* Layer RC. The set-up took the larger of the platform's figures and the
  LEF's, which put resistance up to 5.8 times above extraction and Metal5
  capacitance 42% below it. The set-up now derives both from the extraction
  rules, as the correlation record describes.
* Extraction corners. The routing and finishing stages read their extraction
  unscaled at both corners, while sign-off scales capacitance by 1.12 at the
  slow corner and 0.88 at the fast one. The slew and load misses came from
  detoured nets that met their limits on unscaled wires, and on the global
  routes with Metal5 capacitance underrated. The stages now
  read each corner's SPEF with its unit line scaled the same way, and the
  repair on the routed block also runs when a slew or load limit or the
  shift-mode hold misses.
* Shift-mode hold. Hold was repaired in the functional mode alone. After each
  functional hold repair (clock tree, global routes, routed block) the flow
  now reads the shift constraints, repairs hold, reads the functional
  constraints again and prints the functional setup slack before and after.
  Case analysis and exceptions on the ports are cleared between modes, since
  the shift file does not restate them.
* Reset ports. buffer_ports passes by an input whose loads include a kept
  cell, and the reset bypass now is one. Those ports (``axi_aresetn``, ``rst_n`` and
  ``test_mode``) get an ``insert_buffer`` each, and the bypass cells stay as
  drawn.
* Margins. With the new figures one endpoint stayed over the bound, at the end
  of a long path of weak cells. The setup margin after the clock tree went
  from 0.25 to 0.50 ns and at placement from 0.30 to 0.55 ns.

Some lines of the final run::

    clock: port axi_aresetn buffered by hand
    shift: fast corner, setup WNS 27.185 ns TNS 0.000 ns, hold WNS 0.059 ns TNS 0.000 ns
    shift hold: slow corner, functional setup WNS 0.738 ns before, 0.738 ns after
    groute: fast corner, setup WNS 1.877 ns TNS 0.000 ns, hold WNS 0.020 ns TNS 0.000 ns
    eco_shift: fast corner, setup WNS 26.892 ns TNS 0.000 ns, hold WNS 0.087 ns TNS 0.000 ns
    eco: timing met on extracted parasitics, nothing repaired

Results
-------

The slacks of the baseline come from unscaled extraction and those of the
final run from scaled extraction, so the two differ by the corner scaling as
well.

.. list-table::
   :header-rows: 1

   * - figure
     - baseline
     - final
   * - layer figures within 5% of the fit
     - 1 of 8
     - 6 of 8 (Metal2 C +5.1%, Metal5 C +8.1%)
   * - flow against extraction over the sample, C / R
     - -10.9% / +35.9%
     - +2.2% / +0.2%
   * - post-CTS setup endpoints over 0.25 ns optimistic
     - 8 of 500, worst +0.404 ns
     - none, worst +0.238 ns
   * - post-CTS hold endpoints over 0.25 ns optimistic
     - none, worst +0.173 ns
     - none, worst +0.022 ns
   * - hold WNS on global routes before their repair, fast
     - -0.121 ns
     - +0.020 ns
   * - setup WNS after the tree, slow (estimate)
     - not kept
     - +0.738 ns
   * - setup WNS, slow / fast, extracted
     - +0.692 / +1.940 ns
     - +0.520 / +1.972 ns
   * - hold WNS, slow / fast, extracted
     - +0.155 / +0.071 ns
     - +0.252 / +0.087 ns
   * - shift-mode hold WNS, fast, extracted
     - +0.071 ns
     - +0.087 ns
   * - router violations
     - 0
     - 0
   * - nets detoured 2.5 times or more, over 500 um
     - 62
     - 65

The baseline had no shift-mode miss on its own extraction, since the new RTL
no longer bypasses a synchronizer into the other domain.

Sign-off
--------

Sign-off's timing and layout groups on the final layout passed placement (3
of 3), grid (7 of 7), antenna, parasitics, corners, macros (19 of 19),
clocks, exceptions, constrained, sdc and routing (6 of 6). Every slew, load,
port buffer and slack item passed, with 0.824 ns of setup and 0.115 ns of hold
slack by sign-off's own extraction. Electrical and slack still fail, each on
the rows of the pending list whose misses are now gone::

    fail pending/slew/*: nothing fails under the pending row outhaul_sync:electrical:slew/*: remove the row
    fail pending/hold/shift/*: nothing fails under the pending row outhaul_sync:slack:hold/shift/*: remove the row

The same holds for the capacitance and port buffer rows, and for the stage
correlation row, which ``make correlation`` now passes. Against sign-off's own SPEFs
(``make correlation-signoff``) the stage check still fails, with 12 setup
endpoints of 500 over the bound (worst +0.380 ns, 39 and +1.024 ns before),
and Metal2 and Metal5 capacitance lie 10.2% and 9.3% above the fit.

Left open
---------

* The capacitance fit of Metal2 and Metal5 moves by up to 13% between
  layouts, so a fixed set-up value can miss the 5% target on one of them.
* 65 nets still go round lane 0's state macro or the upper south row, about
  1.7 mm for pins 200 um apart at the worst. The cause is logic placed on both
  sides of a macro that no vertical layer crosses. A floorplan or placement
  change (a region for lane 0's input logic, or the chan0 pins beside it) has
  not been tried.
* Equivalence, DRC, LVS, the bench and the other sign-off groups were not run
  on this layout.
