Hand-off views rebuilt before sign-off and checked against flat timing
======================================================================

All runs below used the release layout (commit 5e2bac6, the finish folder and
sign-off output of the release run, copied into our own build folder) and the
code of commit 3d14e72, at 4 threads.

Building the models before sign-off
-----------------------------------

``make views`` used to build the Liberty models from sign-off's SPEF of the last
sign-off run, so a clean ``make signoff`` had no built models when sign-off
would compare them with committed ones. We moved the abstract and the models
into ``make views-models``, which reads the routed database and the finish
stage's own SPEF, scaled per corner as the stages read it. ``make signoff`` now
runs it after ``finish`` and before the sign-off command. ``make views`` keeps
the models and adds the GDS, netlists, constraints and sign-off's SPEF copies
after sign-off. The four models are committed in ``views/`` and listed under
``[[rebuilt]]`` in sign-off's configuration. Each file starts with a line that
names ``make views-models`` as its generator, written by make in place of the
tool's own header line.

``make views-models`` took 67 s for the abstract and three models. A second
build gave byte-identical files. The LEF equals the release view apart from its
first line, and the models differ from the release ones only through the
extraction.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
   * - ``rebuilt``
     - ``signoff run signoff/outhaul_sync.toml --only rebuilt --out build/signoff/rebuilt``
     - PASS, 4 of 4 items, no other group needed
   * - ``rebuilt_spoiled``
     - the same, with one hold value of ``fft_strip_ready`` in the committed
       slow model raised from 0.99963 to 1.09963 ns
     - FAIL, 3 of 4 items
   * - ``rebuilt_spoiled_lef``
     - the same, with one pin rectangle of the committed LEF moved by 1 um
     - FAIL, 3 of 4 items

The failing lines were::

    fail views/outhaul_sync_slow_1p08V_125C.lib: 1 entries differ from build/views/outhaul_sync_slow_1p08V_125C.lib: outhaul_sync/fft_strip_ready/timing/rise_constraint/values (1.09963 against 0.99963)
    fail views/outhaul_sync.lef: differs from build/views/outhaul_sync.lef

The spoiled files were restored and not committed. ``make views``,
``make views-check`` and ``make views-check-bad`` pass on the rebuilt models.
The views check's margins moved by at most 0.010 ns against the models built
from sign-off's SPEF (slow setup of ``fft_strip_ready`` +0.566 to +0.557 ns).

Models against flat timing
--------------------------

``make views-timing`` times a top with a far-end register on each of the 436
timed port bits, flat on the routed netlist with sign-off's SPEF and on each
corner's model, and compares the worst slack of every port, check and clock
(868 pairs a corner). Its first version left out a SPEF of the top, and flat
timing then reported::

    Found 436 partially unannotated drivers.
    [WARNING STA-3192] build/signoff/outhaul_sync/parasitics/slow_1p08V_125C.spef: 872 loads of 436 nets are not joined to their drivers by resistors.

With the port nets joined to their drivers by a 1 milliohm resistor, the
largest difference fell from 0.093 to 0.043 ns, nearly all of it at
``scan_in[15]``. An earlier try also took the block's derates off the model,
and its outputs then read 0.14 to 0.20 ns more slack than flat timing at the
slow corner, because the models' clock-to-output arcs carry no derate.

.. list-table::
   :header-rows: 1

   * - corner
     - largest difference
     - at
     - extraction part
     - model part, other ports
     - model part, ``scan_in[15]``
     - worst setup, flat / model
     - worst hold, flat / model
   * - slow_1p08V_125C
     - 0.043 ns
     - ``sym0_valid`` setup
     - 0.042 ns
     - 0.010 ns or less
     - 0.058 ns
     - +0.629 / +0.616 ns
     - +0.369 / +0.376 ns
   * - typ_1p20V_25C
     - 0.032 ns
     - ``scan_in[15]`` setup
     - 0.026 ns
     - 0.010 ns or less
     - 0.047 ns
     - +1.458 / +1.451 ns
     - +0.208 / +0.211 ns
   * - fast_1p32V_m40C
     - 0.023 ns
     - ``fft_cir_im[4]`` hold
     - 0.023 ns
     - 0.010 ns or less
     - 0.032 ns
     - +1.941 / +1.936 ns
     - +0.114 / +0.119 ns

The worst slacks leave out ``axi_aresetn`` into ``clk``, which the top times
as a single-cycle path (-2.541 ns flat and -2.546 ns on the model at the slow
corner). With the functional SDC's ``set_max_delay -ignore_clock_latency`` on
that path, the model read +7.229 ns and flat timing +5.430 ns, so that bound
cannot be carried onto the model.

The two parts were split by timing the flat top once more on the finish stage's
SPEF, scaled by hand to each corner. That run is not a make target. The bound
of 0.06 ns takes 0.045 ns for the extraction and 0.015 ns for the model. It does
not cover the model part at ``scan_in[15]``, whose 212 fF net the model puts on
the pin. Against sign-off's extraction the two parts partly cancel there.

``make views-timing`` took 135 s and ended::

    largest difference 0.043 ns against the bound of 0.060 ns
    VIEWS TIMING PASS

``make views-timing-bad`` moved the setup arcs of ``fft_strip_ready`` in a copy
of the slow model by 0.2 ns and failed on that port alone, in 41 s::

    FAIL slow_1p08V_125C: fft_strip_ready setup from clk differs by -0.213 ns (flat +0.629, abstract +0.416), over 0.060 ns
    VIEWS TIMING FAIL
    views-timing-bad: the spoiled model fails on the setup of fft_strip_ready alone

A result file with an unparsed line, one cut short and a missing sign-off
folder each made the check fail.

Not run
-------

* A clean ``make signoff`` with the new order, and every sign-off group but
  ``rebuilt``. The flow stages were not rerun.
* CI.
* The shift mode, slews at the pins other than those of ``sg13g2_buf_4`` and
  loads other than 15 fF in the flat comparison.
* The spare-cell layout. On it, ``make finish views-models views-update`` must
  be run and ``views/`` committed before ``make signoff``, which then runs
  ``views-timing`` and ``views-timing-bad`` among its checks.
