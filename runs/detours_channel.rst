Detours: the south channel under the upper row
==============================================

``make detours`` failed on the release 1.1 layout with 40 routed nets 2.5
times their pins' half-perimeter or longer, and with 19 and 10 at placement
seeds 2 and 3 (run ``seeds_e9d1b05``). The record "Spare cells, detours and
placement seeds" put them down to lane 1's overflow in the south channel and
to short nets in crowded spots. This round fixed both, and release 1.4 is
built on the result.

Failing lines
-------------

From ``make detours`` on the release 1.1 layout::

    33414 nets measured, 0 without wire, 162 with a macro in the way
    40 detoured nets, 48.4 mm against a half-perimeter of 16.5 mm
    net3374   1065.2  3028.0  2.84    0.0  5  353.8 327.2 924.0 822.2
    g_lane1.u_lane1.u_interp.half_q_low\[12\]  559.0  1724.5  3.09  398.1  4  537.1 387.3 593.1 890.3
    net21360   408.5  1238.5  3.03    6.7  3  2851.2 323.0 2930.4 652.3

Diagnosis
---------

We timed the detour count at placement with the macros in the way
(``DETOUR_PLACED=1``) and with a looser ratio of 1.5, which shows the nets
that a macro lengthens by half or more, and sorted them by place. On the
release 1.1 placement 40 of the 70 such nets lay under the upper row's west
512x64 and 29 under the loop macro at the east edge.

* Under the west 512x64 the south channel held 91,000 um2 of cells, of which
  about 76,000 um2 were lane 1's: its interpolator's adders and the context
  logic, whose registers sat in the lane 1 band on the other side of the
  macro and of lane 1's state macro above it (for example
  ``half_q_low[6]``, driven at y = 888 um and read at y = 370 um). Only about
  11,000 um2 belonged to the impulse unit, whose macros face that stretch.
* Under the loop macro lay lane 1's output FIFO, whose ``sym1_*`` pins sit on
  the east edge above the macro.

Both are lane 1 logic placed in the channel right under a macro whose other
side is the lane 1 band. The placer spreads lane 1's overflow by distance and
density and does not see that no vertical layer crosses an SRAM.

Trials
------

Each trial was built at seed 1 to placement (4 threads) and judged there, as
an uncommitted change on commit d186e78; ``runs/runs.csv`` has a row for each. The
placed counts are those of ``make detours DETOUR_PLACED=1``, at the check's
ratio of 2.5 and at 1.5.

.. list-table::
   :header-rows: 1

   * - trial
     - run
     - nets with a macro in the way
     - at 2.5
     - at 1.5
     - setup WNS after placement
   * - release 1.1
     - release 1.1 (placement of ``release_1_3``, commit 9ee4b13)
     - 140
     - 4
     - 70
     - +0.58 ns
   * - loop macro beside the east 512x64, east end open
     - ``channel_loop_east_open``
     - 198
     - 22
     - 103
     - +0.59 ns
   * - the same, with the hard shadow over the loop macro too
     - ``channel_loop_shadow``
     - 176
     - 5
     - 99
     - +0.59 ns
   * - the loop macro's top in line with the 512x64s
     - ``channel_loop_top``
     - 173
     - 9
     - 89
     - -3.56 ns
   * - the same, with the middle of the west stretch kept clear (10 rows left
       at each side)
     - ``channel_west_rows``
     - 182
     - 32
     - 109
     - +0.28 ns
   * - the same, with the lane 1 band at 35% of the height
     - ``channel_lane1_band35``
     - 176
     - 25
     - 107
     - +0.29 ns
   * - loop macro in place, both stretches kept clear over their full height
       (kept)
     - ``channel_cleared``
     - 67
     - 0
     - 23
     - -0.08 ns
   * - loop macro beside the east 512x64 in MX, the west stretch kept clear
     - ``channel_loop_mx``
     - 63
     - 1
     - 21
     - +0.57 ns
   * - the kept trial, cells between the lane state macros held to 55%
     - ``channel_context_density``
     - 413
     - 20
     - 152
     - -16.96 ns

Moved next to the east 512x64, the loop macro drew its own PI loop logic into
the lane 1 band above it, since that logic also drives both lanes, and the
routed trial in MX left 10 detours round it. Rows left at the sides of the
west stretch filled with lane 1's adders again. The density limit between the
state macros made the global placer raise its target density to 0.75 and
spread lane 1 across the west end.

Fix
---

The floorplan keeps the south channel under the upper row's west 512x64 and
under the loop macro clear of global placement over its full height (two
soft blockages, ``flow/outhaul_sync/floorplan.tcl``). The impulse unit's pin
logic of those macros lies beside the stretches, and lane 1's overflow lies
in the channel below the upper row's gaps. Ten spare clusters fell in the
stretches, which leaves 74 (1.01% of the cell area).

Routed at seeds 1, 2 and 3, this left 1, 0 and 2 detours, all short nets
(62 to 86 um of span) near the tightest spot of the global route, between the
two lane state macros. Routed again on its own after the rest, the net of
seed 1 went from 164.6 to 65.9 um with no violation, so the route stage now
routes every detoured net again once detailed routing is done
(``route_detoured_nets`` in ``flow/lib/route.tcl``, run from the block's route
hook). The route log states how many were routed again and how many remain.

Figures
-------

.. list-table:: By placement seed, the release 1.4 flow, 4 threads (runs ``channel_cleared``, ``channel_cleared_seed2`` and ``channel_cleared_seed3`` before the new step; ``seed1_c4c2ff0``, ``seeds2_c4c2ff0`` and ``seeds3_c4c2ff0`` on commit c4c2ff0)
   :header-rows: 1

   * - seed
     - macro in the way, placed
     - routed detours before the new step
     - routed again
     - routed detours
     - flow setup / hold WNS at finish
   * - 1 (release 1.4)
     - 67
     - 1
     - 1
     - 0
     - +0.466 / +0.076 ns
   * - 2
     - 29
     - 0
     - 0
     - 0
     - +0.655 / +0.074 ns
   * - 3
     - 27
     - 2
     - 2
     - 0
     - +0.493 / +0.078 ns

Global routing at seed 1 ended with 17 gcell edges over their adjusted
capacity by 18 tracks, against 478 edges by 721 tracks on release 1.1.
Detailed routing ended with no violation on all three seeds, also after the
second pass. The correlation record gives the same seeds against sign-off's
extraction.

Not run
-------

* The placement trials were not routed, except the one in MX.
* The trials ran one after another on the same floorplan code; the two kept
  changes were not tried apart from each other at seeds 2 and 3.
