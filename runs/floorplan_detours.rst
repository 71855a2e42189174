Detours round the macros
========================

Cause
-----

No vertical layer crosses an SRAM: the macro blocks Metal1 to Metal4, and
Metal5 runs parallel to the rows. A net with pins above and below a macro,
within its width, must go round one of its ends. The placer cannot see this,
since it weighs half-perimeters, and the stage estimates after placement and
after the clock tree cannot see it either.

We count such nets on the routed database with ``make detours``
(``scripts/count_detours.tcl``, run by the router). The measure is exactly:

* signal, clock, reset and scan nets with two pins or more, special nets left
  out;
* the span is the half-perimeter of the box round the centres of the net's pin
  shapes, and nets with a span under 50 um are not counted;
* the routed length is the length of the net's wire in the database, all
  layers, vias not counted;
* a net is detoured when its routed length is 2.5 times its span or more.

The same script, given ``DETOUR_PLACED=1``, judges a placed database by the
macros in the way alone: a net with pins above and below a macro, all within
its width, is charged twice the distance to the nearer end. This lets a
placement be judged before it is routed, but it misses the detours that the
router takes round congestion, so it reads lower than the routed count.

On the frozen layout the detours lie in two places:

* at lane 0's state macro (12 nets). The macro faces its pins south, the chan0
  pins and the port buffers lie below it, and lane 0's input skid logic and
  much of its NCO were placed above it, in the west end of the correlator
  channel.
* at the upper south row's macro east of the AXI gap (53 nets). The macro
  faces its pins south onto the channel, and impulse logic, control registers
  and lane 1's null detector were split between the channel below it and the
  lane 1 band above it.

First trial: south channel held (not adopted)
---------------------------------------------

We held the impulse and control logic to the south channel and the AXI gap
during global placement, and all other logic out of them, except for the
stretch of channel below the upper row's gap. Registers were sorted by their
names (``u_impulse``, ``u_control`` to the south; the lanes and the phase
reference elsewhere), and the cells whose names synthesis dropped took the side
of most of their neighbours on nets of up to 16 pins. The hold was an exclusive
region, dropped after global placement, and while it held, the placer added no
buffers of its own, since those would have joined no side and landed outside
the channel. The ``scan_en`` tree was also cut at any macro that lay between
the loads of one buffer. The hold was tried in a working copy only, and the
flow does not contain it.

We also tried lane 0's macro mirrored (pins north, chan0 pins above it in the
correlator channel, chan1 pins up to lane 0's macro). That puts lane 1's head
between the two macros, and lane 1's logic, which is far larger than that
space, spilt over lane 0's macro in three of four placements.

.. list-table:: Placements, predicted by the macros in the way
   :header-rows: 1

   * - layout
     - nets with a macro in the way
     - predicted detours
     - setup WNS, ideal clocks
   * - frozen layout
     - 224
     - 41
     - +0.67 ns
   * - lane 0 mirrored, impulse held (placer's buffers kept)
     - 72
     - 17
     - +0.73 ns
   * - lane 0 mirrored, impulse and control held, channel share 0.17
     - 222
     - 46
     - +0.73 ns
   * - lane 0 mirrored, impulse and control held (placer's buffers kept)
     - 371
     - 130
     - +0.62 ns
   * - lane 0 mirrored, impulse and control held
     - 215
     - 36
     - +0.71 ns
   * - lane 0 as frozen, impulse and control held (placer's buffers kept)
     - 425
     - 140
     - +0.40 ns
   * - lane 0 as frozen, impulse and control held
     - 201
     - 17
     - +0.74 ns

The last placement was routed (floorplan to finish in 2 min 56 s on 8
threads) and taken through sign-off's slack and electrical checks
(``build/signoff/fp3_south_region``, 3 min 32 s).

Result of the first trial
-------------------------

.. list-table:: Routed detours
   :header-rows: 1

   * - layout
     - detoured nets
     - their routed length
     - their span
     - at lane 0's macro
     - at the upper south row
     - nets with a macro in the way
   * - frozen layout
     - 65
     - 77.6 mm
     - 22.9 mm
     - 12
     - 53
     - 270
   * - south channel held
     - 79
     - 102.2 mm
     - 27.3 mm
     - 54
     - 21
     - 236

The hold cut the upper south row's detours from 53 to 21, but lane 1's NCO
was now placed above lane 0's macro, and the west detours rose from 12 to 54
(``g_lane1.u_lane1.u_nco.sine[*]``, ``phase_index[*]`` and their buffers, up to
2.0 mm for pins 760 um apart). The detours are not gone, so the stage margins
were left as they were.

.. list-table:: Stage correlation after the clock tree, margins 0.50 / 0.10 ns
   :header-rows: 1

   * - reference
     - check
     - most optimistic
     - endpoints over 0.25 ns
   * - sign-off's SPEF, frozen layout (correlation record)
     - setup, slow
     - +0.380 ns
     - 12 of 500
   * - sign-off's SPEF, south channel held
     - setup, slow
     - +1.222 ns
     - 133 of 500 (56 of them reset recovery)
   * - sign-off's SPEF, south channel held
     - hold, fast
     - +0.021 ns
     - none
   * - router's extraction, south channel held
     - setup, slow
     - +0.825 ns
     - 51 of 500 (25 of them reset recovery)
   * - router's extraction, south channel held
     - hold, fast
     - +0.020 ns
     - none

The worst endpoints were the ``RESET_B`` pins of the correlators
(``u_phase_ref.correlator[10..12].u_correlator.sum_re[*]``), estimated at
+2.68 ns after the clock tree and +0.96 ns on sign-off's extraction. The rest
were data endpoints of lane 1's FIFO, context macro inputs and lane 0's null
detector, between +0.25 and +0.57 ns.

The hold also crowded the routes. Global routing after placement found 1,514
gcell edges over the adjusted capacity by 2,907 tracks (107 by 292 on the
frozen layout), and the routing stage 932 by 1,878 (158 by 345), all with
free tracks, so detailed routing still closed without violations.

Sign-off's slack passes on this layout (setup +0.552 ns, hold +0.100 ns); the
flow's own figures at the finishing stage are +0.145 ns setup at the slow
corner and +0.073 ns hold at the fast corner, against +0.520 and +0.087 ns on
the frozen layout. The layer part of the check fails against sign-off's
typical SPEF (Metal3 -8.9%, Metal4 -7.5%, Metal5 +7.5% in capacitance).

Open points of the first trial
------------------------------

* The detours were not gone, so ``make correlation-signoff`` failed on setup.
  The south channel hold helped at the upper south row only. Lane 0's macro
  still had open rows behind it, and whichever lane's logic was placed there
  was cut off from its own pins.
* The reset recovery optimism at the correlators was new in that layout and
  was not traced.
* Only one routed layout and one seed were judged.

Second trial: shadows, a west column and new shares
---------------------------------------------------

The placer only sees half-perimeters, so it puts logic behind a macro whenever
that shortens them. We therefore keep global placement out of the rows behind
the two macros where this happened, with soft blockages that the later
legalization and repairs may still use:

* the lane 1 band above the upper south row's east 512x64, over the macro's
  full width and the full band height, so that logic with pins in the south
  channel and in the lane 1 band ends up beside one of the row's gaps;
* the rows above lane 0's state macro, up to the halo of bank A and, west of
  bank A, up to the core's north edge.

Lane 0's state macro also stands 60 um off the west edge, which gives the
chan0 port logic a short way to the rows above the macro. The south channel
held lane 1's overflow more than impulse logic (49% dense on the frozen
layout, with 1,486 of lane 1's registers in it), so its share drops from 0.22
to 0.18 and each lane band grows from 0.28 to 0.30. The outline is unchanged.

We judged each change at placement and routed every variant, since the
prediction was far off in both directions (17 predicted and 79 routed in the
first trial, 0 and 9 here). All runs took the frozen netlist, 4 threads and
the flow's other settings as frozen. The frozen layout's 12 western detours
are 9 at lane 0's macro and 3 behind lane 1's. Floorplan to finish took 155
to 300 s, and sign-off's slack and electrical checks 340 to 400 s, two
layouts at a time.

.. list-table:: Routed detours by place, seed 1 unless stated
   :header-rows: 1

   * - layout
     - predicted
     - routed
     - at lane 0's macro
     - upper row, east
     - west, behind lane 1's macro
     - routed length
   * - frozen layout
     - 41
     - 65
     - 9
     - 53
     - 3
     - 77.6 mm
   * - (a) lane 1 shadow, rows west of bank A closed
     - 21
     - 47
     - 26
     - 3
     - 18
     - 64.7 mm
   * - (b) lane 1 shadow, 60 um column
     - 25
     - 54
     - 15
     - 7
     - 32
     - 70.1 mm
   * - (c) as (b), shares 0.18 / 0.30
     - 0
     - 9
     - 0
     - 2
     - 7
     - 12.8 mm
   * - (d) as (b), shadow 170 um high
     - 11
     - 41
     - 0
     - 15
     - 26
     - 63.0 mm
   * - (e) as (c) without the column
     - 5
     - 26
     - 6
     - 8
     - 12
     - 24.9 mm
   * - (c), seed 2
     - 32
     - 37
     - 32
     - 1
     - 4
     - 33.8 mm
   * - (h) as (c), rows above lane 0's macro kept clear
     - 3
     - 23
     - 0
     - 8
     - 14
     - 21.5 mm
   * - (h), seed 2
     - 2
     - 9
     - 0
     - 3
     - 6
     - 11.0 mm

Closing only the rows west of bank A (a) moved lane 0's NCO east into the rows
under bank A, still above the macro. With seed 2, layout (c) placed lane 1's
interpolator and NCO over lane 0's macro (32 detours there), which is why the
rows above that macro are kept clear in the adopted floorplan (h). Its upper
row keeps a few detours, three of them the trunks that the clock tree lays
from the macros of the south rows to buffers in the lane 1 band. The rest lie
behind lane 1's state macro and the upper row's west macro, which stand 50 um
apart and shut the west end of the south channel off from the lane 1 band.
Lane 1's interpolator spills into that end of the channel.

.. list-table:: Timing of the routed layouts
   :header-rows: 1

   * - layout
     - flow, setup slow / hold fast
     - sign-off, setup / hold
     - after the tree against the router, most optimistic
     - after the tree against sign-off, over 0.25 ns
   * - frozen layout
     - +0.520 / +0.087 ns
     - +0.824 / +0.115 ns
     - +0.238 ns
     - 12 of 500 (+0.380 ns)
   * - (a)
     - +0.630 / +0.043 ns
     - +0.768 / +0.064 ns
     - +0.230 ns
     - 6 (+0.353 ns)
   * - (b)
     - +0.292 / +0.082 ns
     - +0.405 / +0.103 ns
     - +0.027 ns
     - 1 (+1.095 ns)
   * - (c)
     - +0.783 / +0.082 ns
     - +0.832 / +0.103 ns
     - +0.082 ns
     - 1 (+0.305 ns)
   * - (c), seed 2
     - +0.364 / +0.069 ns
     - +0.784 / +0.091 ns
     - -0.041 ns
     - 2 (+0.546 ns)
   * - (h)
     - +0.679 / +0.074 ns
     - +0.890 / +0.093 ns
     - -0.143 ns
     - 3 (+0.439 ns)
   * - (h), seed 2
     - +0.761 / +0.068 ns
     - +0.811 / +0.088 ns
     - -0.111 ns
     - 1 (+1.192 ns)

Hold passes the stage check on every layout, against both extractions. On
sign-off's extraction the worst setup endpoints of (h) are
``g_lane1.u_lane1.u_nco.sine[1]`` (+0.439 ns), ``A_DIN[1]`` of lane 0's
state macro (+0.409 ns) and ``A_DIN[32]`` of lane 1's (+0.351 ns), and no
net on their paths is detoured. On (c) the
one miss is ``A_DIN[58]`` of lane 1's state macro, where an ``a221oi_1`` and a
``nand3_1`` drive 187 and 238 um of wire. Placement estimated 0.031 and
0.039 pF for these nets, and sign-off extracts 0.050 and 0.056 pF at the slow
corner, so the two cells take 0.60 ns longer. These nets are not detoured. The
misses of (b) and of (h) with seed 2 are lane 1's ``coefficients[25]`` and
``coefficients[5]``, whose last net runs from the west end of the south
channel round lane 1's state macro (1.0 mm for 480 um) behind a ``buf_1``.

Global routing after placement finds 375 gcell edges over the adjusted
capacity by 573 tracks on (c) and 574 by 739 on (h) with seed 2 (107 by 292 on
the frozen layout), all with free tracks, and the router's drc report is empty
on every routed layout. The narrower south channel causes most of the rise.
Utilization after placement is 64.14 to 64.18% (64.13% on the frozen layout,
rebuilt with the same flow and netlist) and 92.62% at the end with fill.

Result
------

The flow now has the column, the new shares and both shadows, as layout (h).
A rerun of the flow from its settings, floorplan to finish, gave exactly the
routed database of (h). The routed detours fall from
65 to 23 (77.6 to 21.5 mm), none at lane 0's macro and 8 at the upper row.
``make correlation`` passes its stage part (setup -0.143 ns, hold +0.143 ns at
worst), but ``make correlation-signoff`` still fails on 3 setup endpoints,
the worst +0.439 ns over the bound. Routed slack is positive in both modes
(flow +0.679 ns setup, +0.074 ns hold; sign-off +0.890 and +0.093 ns). The
layer part of both checks fails on Metal3 and Metal4 against the working
copy's layer values, as it does on the frozen layout.

Sign-off layout and a third attempt
-----------------------------------

The flow of commit baebefb was rerun on the RTL of commit de4fb28 with the
new layer values (layout ``final1``, the sign-off layout). A third attempt
(``detour_loop_shadow``) also kept global placement out of the lane 1 band
above the upper row's 256x32, where the first two had left detours.

.. list-table::
   :header-rows: 1

   * - layout
     - routed detours
     - sign-off setup / hold
     - post-CTS setup over 0.25 ns, sign-off's SPEF
   * - ``int1``: frozen floorplan, new RTL and layer values
     - 68
     - +0.919 / +0.104 ns
     - 4 of 500 (+0.559 ns)
   * - ``final1``: shadowed floorplan (adopted)
     - 40
     - +0.832 / +0.120 ns
     - 3 of 500 (+0.742 ns)
   * - ``detour_loop_shadow``: also the 256x32 (not adopted)
     - 45
     - +0.893 / +0.081 ns
     - 6 of 500 (+0.633 ns)

Most of the 40 detours of ``final1`` belong to lane 1's output FIFO, which
has spread into the east end of the south channel below the 256x32, while the
``sym1`` port buffers sit in the lane 1 band above it. The third shadow made
this worse: it took the rows at the east end of the lane 1 band, where the
FIFO and its port logic belong, and pushed more of the FIFO into the channel.
It was reverted. The three misses of ``final1`` are ``u_impulse.update_ens[1]``
and ``update_error[5]`` and ``[8]``.

Fourth attempt: a region for lane 1's FIFO, a hard shadow and the corner's estimate
-----------------------------------------------------------------------------------

We rebuilt the sign-off layout first (``rebuild_2727ae8``, 8 threads): it gave
the same 40 detours and the same three misses as ``final1``. Of the 40, 25
belonged to lane 1's output FIFO. Its registers sat in the south channel below
the 256x32 (473 of its 694 named cells), while the ``sym1`` pins and port
buffers lie on the east edge of the lane 1 band above that macro. The rest went
round the upper row's east 512x64, where cells of the south channel were
joined to buffers in the empty rows of the shadow above the macro
(``rebuffer*``, ``load_slew*`` and the clock trunks of the south rows'
macros), and round its west 512x64.

Every variant was built from the netlist of the sign-off layout at 4 threads,
and routed ones were taken through sign-off's slack and electrical checks.

.. list-table:: Fourth attempt, routed
   :header-rows: 1

   * - layout
     - routed detours
     - sign-off setup / hold
     - post-CTS setup over 0.25 ns, sign-off's SPEF
   * - ``rebuild_2727ae8``: the sign-off layout, rebuilt
     - 40
     - +0.832 / +0.120 ns
     - 3 of 500 (+0.742 ns)
   * - ``detour_loop_east``: the 256x32 beside the east 512x64, so that the
       row's second gap lies at the east edge
     - 55
     - not run
     - not run
   * - ``detour_fifo_region``: lane 1's FIFO registers held by a region at
       the east end of the band, 226 um wide
     - 25
     - +0.763 / +0.106 ns
     - none (+0.034 ns)
   * - ``detour_fifo_loop_east``: both of the above
     - 55
     - not run
     - not run
   * - ``detour_fifo_hard_shadow``: the FIFO region, and the shadow above
       the east 512x64 as a hard blockage
     - 2
     - +0.862 / +0.107 ns
     - 2 of 500 (+0.561 ns)
   * - ``detour_taps``: as above, and macro clock taps whose trunk crosses no
       macro
     - 5
     - +0.894 / +0.110 ns
     - 6 of 500 (+0.502 ns)
   * - ``detour_lane1_band``: as ``detour_taps`` with lane 1's band at 0.33
     - 4
     - +0.757 / +0.106 ns
     - 2 of 500 (+0.520 ns)
   * - ``detour_corner_rc_no_taps``: as ``detour_fifo_hard_shadow``, with
       each corner's estimate scaled as its extraction
     - 19
     - not read
     - 2 of 500 (+1.441 ns at ``A_MEN`` of a south-row macro)
   * - ``detour_corner_rc``: as ``detour_taps``, with each corner's estimate
       scaled as its extraction (adopted)
     - 12
     - +0.747 / +0.091 ns
     - none (+0.237 ns)

Moving the 256x32 opened the upper row at the east edge, but the channel below
it then filled with lane 1 logic from further west, and the detours rose. The
FIFO region took the FIFO out of the channel, and the hard shadow stopped the
repairs from using the rows above the east 512x64. With both, 2 detours were
left, a reset net of lane 1's NCO and the clock trunk of the upper row's west
macro, whose tap lay in the lane 1 band. The tap rule removed that trunk.

The detours no longer explain the misses. The last misses of
``detour_fifo_hard_shadow``, ``detour_taps`` and ``detour_lane1_band`` are
lane 1's NCO registers (``cosine[0]``, ``sine[5]``, ``cosine[3]``), whose
paths lie inside the lane 1 band and hold no detoured net. Along the worst of
them every net extracts 15 to 50% above its estimate after the tree (0.034
against 0.051 pF at the last ``nor3_1``). Part of that is not local: the
estimates before routing took the nominal capacitance at every corner, while
sign-off's SPEF of the slow corner carries 1.12 times the nominal. Timed again
with that scale, without rebuilding, the sign-off layout's worst endpoint went
from +0.742 to +0.380 ns and ``detour_fifo_hard_shadow``'s from +0.561 to
+0.274 ns. The technology set-up now scales each corner's estimate as its
extraction, and the flow with the region, the hard shadow, the tap rule and
the scale (``detour_corner_rc``) keeps all 500 endpoints within the bound.
The scale makes placement and the tree repair more, and global routing after
placement found 982 gcell edges over the adjusted capacity, against 574 for
``detour_taps``, all with free tracks.

The flow of commit 1a4518c rebuilt ``detour_corner_rc`` exactly (the same
DEF at every stage), and that layout is the one signed off.

Of its 12 detours, 6 join lane 1 cells in the west end of the south channel
(registers of the context and the NCO table) to repair buffers
(``load_slew*``, ``max_cap*``, ``rebuffer*``) in the lane 1 band above the
upper row's west 512x64, and one joins the channel below the east 512x64 to a
buffer above the hard shadow. The other 6 are short nets of 59 to 124 um in
the crowded west part of the channel, routed 2.5 to 2.9 times their span.

Open
----

* 12 detours remain, so ``make detours`` still fails and the item stays in
  ``signoff/pending`` with that figure. Lane 1 still spills into the west end
  of the south channel, and the repairs after placement put buffers across the
  upper row from their loads. The stage margins were therefore not set again.
* The post-CTS check passes on the adopted layout by 13 ps (+0.237 ns against
  the bound of 0.25 ns). Before the scale, the variants missed by 2 to 6
  endpoints, and the detour counts moved between 2 and 12 with small changes
  of the flow. One build of each variant was judged, with one seed.
* The south rows' macros now take their clocks 0.11 to 0.42 ns ahead of the
  registers, against the 0.9 ns that the clock settings aim at for the SRAMs'
  input hold, because no tap in the south channel arrives early enough. The
  hold repair after the tree makes up the difference, and sign-off's hold
  passes (+0.091 ns on ``detour_corner_rc``).
