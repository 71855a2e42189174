# Outhaul-SYNC

Outhaul-SYNC is the OFDM synchronizer of a full-band DAB receiver, built as one
flat hard block (`outhaul_sync`) in IHP SG13G2 on a 111 MHz core clock. Two
sample lanes take channelized bursts of 19 ensembles each, derotate them with
an NCO, resample them to 2.048 Msps through an 8-tap, 64-phase polyphase
interpolator and flag the null symbol. A phase-reference unit and an impulse
unit on the link to the chip's FFT engine estimate the integer frequency offset
and the channel impulse response, and a PI loop per ensemble steers the
interpolator. Control is AXI4-Lite. The block holds about 128,900 cells, 12
single-port SRAMs and 74 clusters of spare cells for later changes in metal
only. Revision 2 adds an interrupt per lane for a null found, made in metal
only on those spares. Release 1.6 is the current release: release 1.5's
all-layer base and revision 2 on it, with nothing left in `signoff/pending`.

![layout](doc/layout.png)

## Release 1.6

Release 1.6 is commit 8f79f06. Its RTL, flow files, layout, views and revision
2 are those of release 1.5, and its routed DEF from a clean build equals
release 1.5's. It closes the last row of `signoff/pending`: the equivalence
checker proves mutant 93 equal to the RTL at the ports of the part that it
changes, the core's reset synchronizer, `u_axi_reset_core` and the register
file, with the bridge request through a gate (`make
mutant-reset-cluster-proof`, 4 s, run `mutant_cluster_make` on commit 85012cb). Property directed reachability proves on
the RTL's top, under the interface note's clocks and resets, that the gate
never changes the request while the core is out of reset (`make
mutant-invariants`, run `request_gate_invariant` on 85012cb). The step from the part's ports to the top's is an
argument, not a tool's result (`runs/mutants_survivors.rst`, Mutant 93 at
the ports of the part it changes). Both new targets and their bad cases run in
`make signoff`, and `signoff/pending` is empty.

From a clean checkout of 8f79f06, `make signoff` (run `release_1_6`) gave
**SIGNOFF PASS** with 31 checks for release 1.6's layout, and its project
checks gave 24 passed and no listed miss, the two mutant proofs at the top and
the cluster among them. The sign-off of revision 2 in the same run was ended by
the out-of-memory killer, beside the base's `--release` run, so make exited with
2. Run again alone in the same clone, `make eco-signoff`, the last step of `make
signoff` (run `release_1_6_eco`, 3,329 s), matched the base digest and ended in
**SIGNOFF PASS** with 32 checks: the frozen check found no change to ports,
placement, clock tree, base layers, pins, pin order, outline or TopMetal1 (81
nets routed again), and the change's project checks gave 9 passed and no listed
miss. In the same clone, `signoff run signoff/outhaul_sync.toml --release` (run
`release_1_6_bars`, 4,598 s) ended in **SIGNOFF PASS** with 31 checks, and
`signoff run signoff/outhaul_sync_eco1.toml --release` (run
`eco1_release_1_6`, 4,564 s) in **SIGNOFF PASS** with 32. The run record is
`runs/release_1_6.rst`.

The block is **signed off** as release 1.6, commit 8f79f06: both
configurations end in SIGNOFF PASS in the clean clone, under `make signoff` and
under `--release`, every project check passes, and `signoff/pending` is empty.
`make signoff` did not finish as one run, as said above. The open items below
are weaknesses and notes, none a failing check. Later commits change records
and notes only.

## Release 1.5

Release 1.5 is commit 58a69d6, a new all-layer base with the RTL, outline and floorplan of
release 1.4, on which revision 2 is made again in metal only. Its clock tree
stage routes globally and repairs on those parasitics, and every buffer
between an output port and its logic stays out of the repairs after the tree
(`route_global_estimate` in `flow/lib/route.tcl`, `timing_keep_port_buffers`
in `flow/lib/timing.tcl`). `make correlation-signoff`, which now times the
tree stage on the same global routes, passes on the release layout and at
placement seeds 2 and 3: no endpoint of 500 is more than 0.25 ns optimistic
(worst -0.315, +0.066 and -0.294 ns at slow setup, runs `release_1_5_seed1`
to `release_1_5_seed3`). `correlation-signoff` and `correlation-seeds` have
left `signoff/pending` (`doc/correlation.rst`, Release 1.5 and placement
seeds).

What changed since release 1.4:

- The flow library's tree stage repairs on global-route parasitics, and the
  port buffer strings stay out of later repairs. On release 1.4, shift-mode
  hold repair had shrunk the buffer that ends scan chain 11 from `buf_4` to
  `buf_1`.
- The cells and wires from the clock tree on changed. The pins did not move; the models
  moved by up to 1.549 ns (`axi_aresetn` setup to `clk`; Integration notes,
  Views of release 1.5).
- Revision 2 keeps release 1.4's mapping, since every base net and pin that it
  reads carries the same signal on the new layout (`runs/eco1.rst`, On
  release 1.5). The digest in `flow/outhaul_sync/base.def.sha256` is release
  1.5's.
- `runs/signoff.csv` holds the figures of both layouts, renewed with
  `--record` (runs `record_base_1_5`, `record_eco1_1_5`): setup +0.486 ns,
  hold +0.056 ns, cell area 1.1% and power 0.4% above release 1.4's.

From a clean checkout of 58a69d6, `make signoff` (run `release_1_5`, 9,267 s)
left both status files at 0. Release 1.5's layout ended in **SIGNOFF PASS**
with 31 checks, and its project checks gave 20 passed and no listed miss, the
post-CTS estimate and the detour count among them. Revision 2 then ended in
**SIGNOFF PASS** with 32 checks: its base matched release 1.5's digest, its
frozen check found no change to ports, placement, clock tree, base layers,
pins, pin order, outline or TopMetal1 (81 nets routed again), and its project
checks gave 9 passed and no listed miss. In the same clone, `signoff run
signoff/outhaul_sync.toml --release` (run `release_1_5_bars`) ended in
**SIGNOFF PASS** with 31 checks. `signoff run signoff/outhaul_sync_eco1.toml --release` (run
`eco1_release_1_5`), partly beside it, ended in **SIGNOFF PASS** with 32. The run record
is `runs/release_1_5.rst`.

Release 1.5 was not signed off, because `signoff/pending` still listed
`mutant-equivalence` for mutant 93. Commit 3aac227 then added `make
mutant-readback-top-proof` and its bad case to `make signoff`, and the first
clean run with them was release 1.6's. Release 1.4's layouts are still built
from its own commit, 03624f1.

## Release 1.4

Release 1.4 is commit 03624f1, a new all-layer base with the RTL and outline
of release 1.1, on which revision 2 is made again in metal only. Its
floorplan keeps the south channel under the upper row's west 512x64 and under
the loop macro clear of placement, where lane 1's overflow had sat across a
macro from the rest of the lane, and the route stage routes again on its own
every net that detailed routing took 2.5 times its pins' half-perimeter or
further. `make detours` now finds no detour on the release layout (40 on
release 1.1) and none at placement seeds 2 and 3 (19 and 10), and `detours`
has left `signoff/pending` (`runs/detours_channel.rst`).

From a clean checkout of 03624f1, `make signoff` (run `release_1_4`)
ended with exit 0 after 7,152 s. Release 1.4's layout ended in **SIGNOFF
PASS** with 31 checks, the rebuilt check of the new views and the record check
of the renewed figures among them, and its project checks gave 19 passed and
one listed miss (`correlation-signoff`); `make detours` passed. Revision 2
then ended in **SIGNOFF PASS** with 32 checks: its base matched release 1.4's
digest, its frozen check found no change to ports, placement, clock tree, base
layers, pins, pin order, outline or TopMetal1 (81 nets routed again), and its
project checks gave 9 passed and no listed miss. In the same clone, `signoff run signoff/outhaul_sync.toml
--release` (run `release_1_4_bars`) ended in **SIGNOFF PASS** with 31 checks,
and `signoff run signoff/outhaul_sync_eco1.toml --release` (run
`eco1_release_1_4`), beside it, in **SIGNOFF PASS** with 32. The run record is
`runs/release_1_4.rst`.

The block is **not signed off**, because `signoff/pending` lists three
misses (see Open items): the post-CTS estimate on the release layout
(`correlation-signoff`) and on seeds 2 and 3 (`correlation-seeds`), and the
equivalence proof of the two surviving mutants. Release 1.1's layout passed
the post-CTS estimate with 13 ps to spare, and release 1.4's misses it at one
endpoint by 0.436 ns. A flow that repairs on global routes after the tree
passed at all three seeds in a trial (commit 8202d16, not in this release).

What changed since release 1.3:

- Two soft blockages in the floorplan and a second routing of detoured nets in
  the route stage (`route_detoured_nets` in `flow/lib/route.tcl`). Ten spare
  clusters fell in the cleared stretches, which leaves 74 (1.01% of the cell
  area).
- Every layer changed. The pin step placed 298 of the 442 pins anew along
  their edges, within their strips, by up to 246 um, and the models changed by
  up to 1.942 ns (`axi_aresetn` setup, which fell from 2.15 to 0.21 ns).
  `views/` holds the new views (Integration notes, Views of release 1.4). The
  commit that renewed them, cdd5941, says wrongly that the abstracts did not
  change: they are unchanged only between release 1.4 and revision 2.
- Revision 2 reads four base nets and moves one base pin under new names,
  since the repairs of the new layout reused the old names for other signals
  (`runs/eco1.rst`, On release 1.4). The digest in
  `flow/outhaul_sync/base.def.sha256` is release 1.4's.
- `runs/signoff.csv` holds the figures of both layouts, renewed with
  `--record` (runs `record_base_1_4`, `record_eco1_1_4`).
- The equivalence script keeps named modules as boxes and sets the power-up
  rule of unset registers, for the wrapper job of mutant 93
  (`runs/mutants_survivors.rst`, Mutant 93 under the reset rule).

Release 1.3's layouts are still built from its own commit, 9ee4b13. The
commits after 03624f1 change records and notes only.

## Release 1.3

Release 1.3 is commit 9ee4b13. It changes no layout: release 1.1's layout
and revision 2 on it are those of release 1.2. The timing models of both are
now built on OpenROAD's extraction of the routed DEF, the extraction that
sign-off makes, in place of the router's own, and agree with flat timing on
sign-off's SPEF within 0.004 ns at every port (run `release_1_3`), where they
had differed by 0.075 ns at `scan_in[6]` (run `release_1_2`). `make
views-timing` now holds them to 0.015 ns, the models' own error, in place of
0.06 ns, and `views-timing` has left `signoff/pending` (`runs/views_extraction.rst`).

From a clean checkout of 9ee4b13, `make signoff` (run `release_1_3`, 8,360 s)
ended with exit 0. Release 1.1's layout ended in **SIGNOFF PASS** with 31
checks, the rebuilt check of the new models among them, and its project checks
gave 17 passed and one listed miss (`detours`). Revision 2 ended in
**SIGNOFF PASS** with 32 checks, and its project checks gave 9 passed and no
listed miss. In the same clone, `signoff run signoff/outhaul_sync.toml
--release` (run `release_1_3_bars`) ended in **SIGNOFF PASS** with 31 checks,
and `signoff run signoff/outhaul_sync_eco1.toml --release` (run
`eco1_release_1_3`) in **SIGNOFF PASS** with 32. Both routed DEFs equal
release 1.2's, so the layout figures below are unchanged. The run record is
`runs/release_1_3.rst`.

The block is **not signed off**, because `signoff/pending` still lists three
misses of release 1.1 (see Open items): the detour count, the post-CTS
estimate on placement seeds 2 and 3, and the equivalence proof of the two
surviving mutants.

What changed since release 1.2:

- `make views-models` extracts the routed DEF with OpenROAD
  (`flow/stages/views_extract.tcl`) and times each corner's model on it.
  `tools/README.rst` lists the step.
- The committed models in `views/` and `views/eco1/` were built again. The
  abstracts did not change. Revision 2's models differ from release 1.1's by
  up to 0.127 ns (run `eco1_views_openroad`; Integration notes, Views of
  revision 2).
- The bound of `make views-timing` is 0.015 ns.

After release 1.3, `make signoff` also runs `make mutant-readback-proof` and
its bad case, which prove mutant 0 equal to the RTL at the impulse unit
(`runs/mutants_survivors.rst`). Each was run once on its own in the development
build (runs `mutant_readback_main` and `mutant_readback_weak_main`). No clean `make signoff` has run with them, and they change no layout.

## Release 1.2

Release 1.2 is commit a70cba5, revision 2 of the block: an interrupt
per lane for a null found (`IRQ_STATUS[3]` and `[4]`, with their enables) and
the ID 0x4F530002, made in metal only on release 1.1's spare cells. No cell
of release 1.1 was added, removed or moved, and only Metal1 to Metal5 and
their vias changed (`runs/eco1.rst`). The RTL, model and bench changes are
patches in `eco/eco1`, so the frozen sources still build release 1.1, and
the change has its own sign-off configuration,
`signoff/outhaul_sync_eco1.toml`, with a `[frozen]` table that starts from the
release 1.1 layout of the same run. The interface note's section "Revision 2:
null found per lane" gives the change.

From a clean checkout of a70cba5, `make signoff` (run `release_1_2`, 7,099 s)
ended with exit 0. Release 1.1's layout ended in **SIGNOFF PASS** with 31
checks, its routed DEF matched the base digest, and its project checks gave 16
passed and two listed misses (`detours`, `views-timing`). The change then
ended in **SIGNOFF PASS** with 32 checks under its own configuration, its
frozen check found no change, and its project checks (the bench on the
patched copy, scan shift, views, `irq-lanes1` and their bad cases) gave 8
passed and one listed miss (`views-timing`, the same `scan_in[6]` difference
as release 1.1's, on a path the change does not touch). `signoff run
signoff/outhaul_sync.toml --release` (run `release_1_2_bars`) ended in
**SIGNOFF PASS** with 31 checks. `signoff run signoff/outhaul_sync_eco1.toml --release` (run `eco1_release`) ended in **SIGNOFF PASS** with 32 checks. The run record is
`runs/release_1_2.rst`, and the change's own is `runs/eco1.rst`.

The block is **not signed off**, because `signoff/pending` still lists the
four misses of release 1.1 (see Open items). They concern the base layout,
which revision 2 shares. Release 1.1 is still built by `make finish` from
this commit, and its routed DEF is checked against the release's digest, and
from its own commit a0dad7d.

Revision 2 against release 1.1, from the change's full sign-off with
`--record` (run `eco1_record`, commit e7ffbc2) and release 1.1's run
`release_1_1`:

| figure | release 1.1 | revision 2 |
|---|---|---|
| setup slack, func, slow | +0.511 ns | +0.511 ns |
| hold slack, fast | +0.0745 ns | +0.0745 ns |
| static IR drop, worst rail | 0.167% | 0.167% |
| power, workload | 153.48 mW | 153.47 mW |
| cells added, removed, resized, moved | | 0, 0, 0, 0 |
| nets routed again, signal wire | | 86, +0.18% |
| frozen: ports, placement, clock tree, base layers, pins, pin order, outline, TopMetal1 | | 0 changes each |
| spares used | | 33 of 1,596, in 9 clusters, 6 of them flops |
| bench, coverage, mutants | all pass | all pass, 99.66% lines, 29 of 30 and 19 of 20 |

What changed since release 1.1:

- Revision 2's RTL, model and bench as patches (`eco/eco1`), and `make
  eco-source`, `eco-synth` and `eco-bench`, which build the patched copy,
  synthesize it as the reference netlist and run the bench on it.
- A flow step for changes in metal only (`flow/lib/eco/spare_eco.tcl`,
  `flow/stages/metal_eco.tcl`): it maps a change written as gates onto the
  nearest free spares, reconnects them and routes only the touched nets. The
  block's change is `flow/outhaul_sync/eco1.tcl` (33 spares in 9 clusters).
- `make signoff` checks the rebuilt base against release 1.1's digest,
  applies the change, builds its views, signs it off under its own
  configuration and runs its project checks.
- The change's views in `views/eco1`. The abstract is unchanged, and the
  models moved by up to 0.131 ns (run `eco1_record`, models on the router's
  extraction; 0.127 ns since release 1.3, `doc/integration.rst`).
- CI also runs the bench on the patched copy, the digest check and the
  change's stage.

## Release 1.1

Release 1.1 is commit a0dad7d, the all-layer base on which later fixes are
made in metal only. The RTL and the outline are those of release 1.0. From a
clean checkout of that commit, `make signoff` (run `release_1_1`) ended in
**SIGNOFF PASS** with 31 checks, the rebuilt check of the committed views among them, and `signoff run signoff/outhaul_sync.toml
--release` (run `release_1_1_bars`) ended in **SIGNOFF PASS** with 31 checks too. Of the project checks that `make signoff` runs, 16 passed, every `-bad` case
among them, and two failed as listed misses (`detours` and `views-timing`).

The block is **not signed off**, because `signoff/pending` lists four misses
of the project's own checks (see Open items): the detour count, the
post-CTS estimate on placement seeds 2 and 3, the equivalence proof of the two
surviving mutants, and the timing models against flat timing at one scan
input. The run record is `runs/release_1_1.rst`.

What changed since release 1.0:

- 84 clusters of spare cells (1,596 cells, 1.15% of the cell area, among them
  168 reset scan flops on the `clk` tree and in the scan chains), placed by a
  new spare-cell step of the flow library (`doc/floorplan.rst`).
- A clock trunk to an SRAM may run in y first where only that path is clear
  of the macros, the finish stage repairs only what misses, and the port
  buffers are kept out of the repairs after the clock tree. Each fixed a miss
  that a placement seed showed (`runs/spares_detours.rst`).
- Lane 1's FIFO region went, since it held no cell in release 1.0.
- The abstract LEF and the Liberty models are committed in `views/` and
  compared by sign-off's rebuilt check, and `make views-timing` holds the
  models to flat timing of a top of our own.
- `make signoff` also runs the detour count, a check of the routed DEF
  against the committed base digest (`flow/outhaul_sync/base.def.sha256`), the
  mutant invariant proofs and the views timing check, and prints a check that
  `signoff/pending` lists as a listed miss.
- CI starts each part as soon as its input exists.

Release 1.0 is still built from its own commit, 5e2bac6, in a clean checkout
with `make signoff`. Its layout has no spare cells. Its sign-off run is
expected to fail the lock check now, since the locked limits have since gained
the first ECO's file, which that commit lacks. This was not run.

## Targets and results

Every figure below comes from the run `release_1_5` on commit 58a69d6 (release
1.5's layout), unless its row names another run. Release 1.6 keeps that
layout: its clean run `release_1_6` on commit 8f79f06 rebuilt the same routed
DEF, and sign-off's record check passed on the recorded figures.

| target | limit | measured |
|---|---|---|
| setup slack, every mode and corner | >= 0 at 9.009 ns | +0.486 ns (func, slow) |
| hold slack, every mode and corner | >= 0 | +0.056 ns (fast) |
| lane input rate (`FIGURE lane_msps`) | >= 77.824 Msps | 111.0 Msps |
| latency (`FIGURE latency_cycles`) | <= 16 cycles, planned 14 | 14 |
| static IR drop per rail | <= 2.5% | 0.23% (VDD), 0.14% (VSS) |
| DRC, LVS, antennas, router check | clean | clean (the kit's extra DRC rules not run to the end, see Open items) |
| port skew, slow corner | <= 0.5 ns | 0.120 ns |
| clock slew at registers, typical | <= 150 ps | 64 ps |
| mutants caught | 85% of 30, 70% of 20 | 96.7%, 95% |
| line and branch coverage | 90% | 99.7%, 99.6% |
| die area (goal) | <= 5,781,695 um2 | 5,781,694 um2 |
| outline | 3:2, frozen | core 2926.08 x 1950.48 um, die 2941.44 x 1965.60 um |
| cells | planned about 128,500 | 128,949 synthesized (122,681 logic, 15,398 flops); 147,798 placed with buffers and 1,406 spares |
| spare cells | about 1% of the cell area | 74 clusters, 20,945 um2 (1.01% of the synthesized cell area) |
| power, workload | | 153.1 mW |
| layer RC against sign-off's extraction, nets over 100 um | within 5% | every layer within 4.2% (C) and 1.5% (R) |
| post-CTS estimate against sign-off's routed timing, 500 worst endpoints | at most 0.25 ns optimistic | none over; setup -0.315 ns and hold +0.000 ns at worst (+0.066 and -0.294 ns setup at seeds 2 and 3, runs `release_1_5_seed2` and `release_1_5_seed3`) |
| routed detours (`make detours`) | none | 0, and 0 at seeds 2 and 3 (40 on release 1.1) |
| equivalence of the routed netlist with the RTL | proved | proved in two steps, equivalent, and its bad case fails at the changed gate (run `eq_final_1_5`, development build of release 1.5, same routed DEF) |

## Status

Closed in release 1.6 (`runs/mutants_survivors.rst`, Mutant 93 at the ports of
the part it changes):

- Mutant 93: the equivalence checker proves it equal to the RTL at the ports
  of the part it changes, with the bridge request through a gate, in 4 s
  (`make mutant-reset-cluster-proof`, run `mutant_cluster_make`), and finds the
  difference when the gate is open (its bad case). Property directed
  reachability proves that the gate never acts on the RTL's top under the
  interface note's clocks and resets (`make mutant-invariants`, run
  `request_gate_invariant`), and fails with resets of one cycle. The step to
  the top's ports is reasoned in the record, not done by a tool. Mutant 93
  stays in sign-off's draw, where it still survives the bench.

Closed after release 1.5 (`runs/mutants_survivors.rst`):

- Mutant 0: the equivalence checker proves it equal to the RTL at the top's
  ports, with the lanes and the phase reference as boxes (`make
  mutant-readback-top-proof`, 30 s, run `mutant_readback_top_main`), and its
  bad case stays undecided as it must (run `mutant_readback_top_bad_main`).
  `make signoff` runs both since commit 3aac227. Release 1.5's clean run was
  made before and did not run them; release 1.6's passed them (`release_1_6`).

Closed in release 1.5 (`doc/correlation.rst`, Release 1.5 and placement seeds):

- The post-CTS estimate on the release layout and at placement seeds 2 and 3:
  no endpoint of 500 is more than 0.25 ns optimistic at slow setup or fast
  hold, and every layer lies within 5% of sign-off's extraction at each seed.

Closed in release 1.4 (`runs/detours_channel.rst`):

- The detour count: no routed net is 2.5 times its pins' half-perimeter or
  longer on the release layout, nor at placement seeds 2 and 3.
- The floorplan note's outline and utilization figures are those of the
  signed-off layout and its run.

Closed in release 1.3 (`runs/views_extraction.rst`):

- The timing models against flat timing on sign-off's SPEF: every port of
  both layouts within 0.004 ns, against the bound of 0.015 ns.

Closed in release 1.2 (`runs/eco1.rst`):

- Revision 2 in metal only on release 1.1's spares, with its own sign-off
  configuration and a frozen check that finds no change to ports, placement,
  clock tree, base layers, pins, pin order, outline or TopMetal1.
- The model and bench of revision 2, with tests written from the interface
  note, each seen failing once on a faulty copy of the RTL.
- The rebuilt base checked against release 1.1's digest before the change.

Closed in release 1.1, each with its record in `runs/`:

- Spare cells in the base layers, in the scan chains and on the free clock
  tree. The floorplan check, the scan shift through all 16 chains, sign-off's
  structure and equivalence checks and the proof pass with them
  (`runs/spares_detours.rst`).
- The post-CTS estimate on the release layout: no endpoint of 500 is over the
  bound (setup +0.154 ns at worst, hold -0.017 ns), and every layer lies
  within 5% of sign-off's extraction. Release 1.4's layout missed it again, and release 1.5 closes it.
- Hand-off views checked by sign-off, and the models against flat timing at
  every port but one (`runs/views_rebuilt.rst`).
- The base digest for a later change in metal only, with its bad case.
- CI under 30 minutes: `.ci/run` of commit 44225df passed alone on
  the machine in 1,466 s (run `ci_44225df`), against 2,211 s for release 1.0.

## Open items

Of revision 2:

- The bench's meeting case finds the edge on which a block closes through
  `NULL_CFG`, and so rests on that register reaching the null detector with
  no flop between, which the RTL has and the interface note does not promise.
- `make irq-lanes1` proves the LANES = 1 rule on `control_regs` alone. On
  release 1.1's RTL, whose registers have three bits, it passes with nothing
  to prove, so it runs only on the patched copy.
- Revision 2's models move the lanes' `chanN_ready` and `symN_valid`
  clock-to-output arcs by up to 0.127 ns, through the run flags' new loads. A
  chip timed with release 1.1's models must be timed again.
- CI with the change's part (the bench on the patched copy, the digest check
  and the change's stage) passed for the submission of commit 2746ea9 in
  1,570 s, and in a fresh clone of b933d67 on this machine in 1,468 s (run
  `ci_b933d67`, parts below).

Still open in release 1.6:

- CI has little room under its aim of 30 minutes. `.ci/run` of commit 1ec96e4
  passed alone on the machine in 1,616 s (run `ci_1ec96e4`, parts below),
  CI passed for the submission of commit 0ffa479 in 1,769 s, and `.ci/run`
  of commit fbad3ec took 1,847 s alone (run `ci_fbad3ec`), 47 s over. Sign-off's layout checks took
  1,574 s of that last run, from 261 s to 1,835 s, against 1,209 s for commit
  b933d67, and sign-off's routing check 1,570 s of those. That check runs the
  router's DRC check on three strips of the die, one after another, first with
  tiles of 37 um and then of 46.3 um, and a third time with tiles of 29.1 um
  when the first two leave markers at the same places. On release 1.5's layout
  it ran all nine, and the third pass took 375 s (`ci_fbad3ec`); on release
  1.0's it ran six (`runs/ci_time.rst`). How many ran in CI of b933d67 was not
  kept, so the third pass is the likely cause of the rise but is not shown to be.
  In `ci_1ec96e4` the same nine passes took 1,381 s in all, so the part's time
  moves by a few minutes from run to run with the machine.
- The equivalence checker's workers are not bound by its thread setting: one
  3-thread mutant job averaged 6.7 cores. The mutant targets do not pin their
  cores, so a run beside other work takes more than its share.
- Release 1.6's hold slack, that of release 1.5's layout, is +0.056 ns at the
  fast corner, the least of the recent layouts, against +0.101 ns on release
  1.4.
- Two sign-off runs side by side can exhaust the machine's 48 GB. In
  `release_1_6` the out-of-memory killer ended revision 2's sign-off beside the
  base's `--release` run, and its part was run again alone. The same pairing
  had passed for release 1.5.
- The worst VDD drop point (top row, among the `fft_cir_im` input buffers)
  is the east end of a rail piece fed from its west end alone, since the
  halo of the phase reference's `u_bank_b_even` macro reaches the core's top
  edge (`doc/floorplan.rst`, Power grid). It is 0.23% against the limit of 2.5%,
  and the floorplan keeps it.
- The models' clock-to-output arcs carry no derate, and the views cross-check
  reads them so and holds only for slews of 0.5 ns or less at the block's
  pins. The models against flat timing cover neither the shift mode nor other
  drivers and loads than the locked ones (`doc/integration.rst`).
- The kit's extra DRC rules were not run to the end. Sign-off leaves them out
  of a release of a block over 10,000 cells. One run on release 1.5's layout
  gave no result after 1 h 45 min and was stopped to free memory for the
  release runs (run `extra_drc_1_5`).
- Sign-off's RTL check rests on random cycles for the multipliers' compare
  points. The equivalence proof covers them.
- The owner-access bound of 112 cycles was reached by a lane-level random
  search. The AXI figures of 63 and 127 `axi_clk` cycles are counted from the
  RTL, and the bench asserts 64 for a lone access.
- The bridge cases in the cycle in which a reset is asserted rest on the
  review and on the timing report, since simulation has no metastability.

## Building

The project needs the sign-off command `signoff`, the IHP SG13G2 kit in
`$PDK_ROOT`, the OpenROAD flow platform in `$FLOW_HOME`, OpenROAD, KLayout,
Verilator and Yosys. The synthesis, layout, simulation and equivalence tools
and how they are called are described in `tools/README.rst`.

```
make finish        # synthesis to the routed GDS in build/outhaul_sync/finish
make ci            # the test command: bench, mutants and coverage beside the routed flow, layout checks, equivalence
make signoff       # rebuild and run the whole sign-off and the project's checks
make views-models  # abstract and timing models in build/views, which make signoff builds first
make views         # the other hand-off views in build/views, after make signoff
make eco-layout    # revision 2 in metal only on the release 1.6 layout (release 1.5's), in build/outhaul_sync_eco1/finish
make eco-bench     # the bench on the patched copy of the sources
make eco-signoff   # the change's views, sign-off and project checks, which make signoff runs last
```

`make signoff` builds release 1.6's layout (release 1.5's), signs it off under
`signoff/outhaul_sync.toml` and runs its project checks, then checks that the
routed DEF is the one of `flow/outhaul_sync/base.def.sha256`, applies the
change, signs it off under `signoff/outhaul_sync_eco1.toml` and runs the
change's project checks (`ECO_SIGNOFF_CHECKS` in `flow/outhaul_sync/block.mk`).
Each part prints its verdict, and make fails if either fails. `doc/flow.rst`
describes the files of a change in metal only.

`make ci` starts each part as soon as its input exists. The function group
(bench, coverage, mutants, on 4 jobs) runs beside the flow (8 threads). The
early checks (4 jobs) and the floorplan checks start on the placed design while
the flow goes on to the routed GDS, and the proof starts beside sign-off's
layout checks. Each part writes its wall time, start and end to
`build/signoff/ci/times.txt`.

`.ci/run` ran in a fresh clone of commit 1ec96e4, with an empty HOME, alone
on the machine (run `ci_1ec96e4`). It passed in 1,616 s, against the aim of
1,800 s, and `make ci` reported these parts:

| part | start | end | wall time |
|---|---|---|---|
| `ci-function`: tables, bench, coverage, mutants (4 jobs) | 0 s | 819 s | 819 s |
| `ci-place`: synthesis to the placed design | 0 s | 66 s | 66 s |
| `ci-floorplan`: floorplan check, its bad case, feed points | 66 s | 157 s | 91 s |
| `ci-early`: sign-off's early checks (4 jobs) | 66 s | 247 s | 181 s |
| `ci-finish`: clock tree to the routed GDS | 66 s | 222 s | 156 s |
| `ci-eco`: bench on the patched copy, digest check, the change's stage | 222 s | 296 s | 74 s |
| `ci-equivalence`: the routed netlist's proof and its bad case | 222 s | 416 s | 194 s |
| `ci-layout`: sign-off's layout checks (8 jobs) | 222 s | 1,606 s | 1,384 s |
| `ci` | 0 s | 1,606 s | 1,606 s |

Commit b933d67's run (`ci_b933d67`) took 1,468 s, with 1,209 s in the layout
part.

The submission of commit 2746ea9 passed CI in 1,570 s. Release 1.1's CI
(commit 44225df, run `ci_44225df`) passed here in 1,466 s without the change's
part, and its proof's bad case named the changed gate as a suspect. CI of
release 1.0 took 2,211 s alone, with its parts one after another, and failed
then in that bad case. The submission of commit 98378a2, which carried the
bad case's fix, landed, so its CI passed, but its log and times are not on
this machine.

The run record "CI time" traces the release 1.0 CI runs and why their layout
part grew from the 1,113 s measured on commit be2140d: sign-off's routing
check takes two thirds of it, and no log of that earlier run was left to
compare.

`build/` is a link to a folder under `/var/cache` on the development
machines and is never committed.

## Hand-off views

The abstract LEF and the Liberty models are committed in `views/`. `make
views-models` builds them in `build/views` from the routed layout and
OpenROAD's extraction of its DEF, which equals sign-off's, `make signoff` does so before sign-off, and sign-off's
rebuilt check holds the committed copies equal to the built ones. `make views`
adds the other views from the finish folder and the last `make signoff`, and
`make views-check` and `make views-timing` check them. After a layout change,
`make finish views-models views-update` renews `views/`, which is committed
before `make signoff`. `doc/integration.rst` says what each view is, what it is
built from and what was checked on it.

Revision 2's abstract and models are committed in `views/eco1/` and built by
`make eco-views-models`. Its abstract equals release 1.5's, and its models
differ by up to 0.070 ns (`make eco-views-compare` on the development build of
release 1.5 at commit b272c69; Integration notes, Views of revision 2).

| view | file |
|---|---|
| GDS | `outhaul_sync.gds` |
| abstract LEF | `outhaul_sync.lef` |
| Liberty timing model per corner | `outhaul_sync_<corner>.lib` |
| netlist without and with supplies | `outhaul_sync.v`, `outhaul_sync_power.v` |
| SPEF per corner, sign-off's extraction | `outhaul_sync_<corner>.spef` |
| SDC of each mode | `outhaul_sync.func.sdc`, `outhaul_sync.shift.sdc`, `outhaul_sync.common.sdc` |

## Documents

- `doc/specification.rst`: the plan, units, arithmetic, memories, clocks and floorplan
- `doc/interface.rst`: ports, registers and where requests meet
- `doc/integration.rst`: what the chip must provide, and the hand-off views
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/floorplan.rst`, `doc/correlation.rst`: layout and correlation notes
- `doc/flow.rst`: the flow library, its stages and make targets, a block's files and the set-up's tightenings
- `runs/`: the run table and a record of each run that decided something
- `eco/eco1/`: revision 2's RTL, model and bench changes as patches
