# Outhaul-SYNC

Outhaul-SYNC is the OFDM synchronizer of a full-band DAB receiver, built as one
flat hard block (`outhaul_sync`) in IHP SG13G2 on a 111 MHz core clock. Two
sample lanes take channelized bursts of 19 ensembles each, derotate them with
an NCO, resample them to 2.048 Msps through an 8-tap, 64-phase polyphase
interpolator and flag the null symbol. A phase-reference unit and an impulse
unit on the link to the chip's FFT engine estimate the integer frequency offset
and the channel impulse response, and a PI loop per ensemble steers the
interpolator. Control is AXI4-Lite, with an interrupt per lane for a null
found. The block holds about 128,700 cells, 12 single-port SRAMs and 77
clusters of spare cells for later changes in metal only. Release 1.8 is the
current release, a new all-layer layout.

![layout](doc/layout.png)

## Release 1.8

Release 1.8 is commit 97492fa, a new all-layer layout of the RTL of commit
3642503 with the outline, pin edges and supply grid of the earlier releases,
built by the flow of commit 8622c76. Its run record is
`runs/release_1_8.rst`.

- A lane that a `CTRL` write stops no longer freezes a context swap, a burst
  start or skid sample waiting for the state macro, or an owner access. Its
  ports stop as before, and its clock runs on until that work has ended, at
  most 16 edges while the channelizer keeps the spacing rule and 47 after a
  breach (Integration notes, Disabling a unit). Release 1.7 froze the swap,
  so the first burst after the restart waited with `chanN_ready` low and its
  outputs left up to 29 cycles after their inputs (run `bench_stop_old_rtl`).
- The lane's drop, no-start and null-found events are gated by its clock
  enable, so the events of the cycles in which the clock runs on are
  counted.
- The bench's `units` run stops each lane in 50 rounds, 0 to 24 cycles after
  a burst start, with `chanN_start` high and low, holds the next burst start
  through the stop and requires every output of a sample accepted after the
  enabling write to leave 14 cycles after its input. It fails on release
  1.7's RTL with `FIGURE latency_cycles 29` (run `bench_stop_old_rtl`).
- The interface note, the specification and the integration notes no longer
  treat a restart as a breach of the spacing rule.
- The flow buffers by hand every data input whose farthest load lies more
  than 100 um from its pin, and keeps that buffer, since a scan chain's head
  1 mm inside had left `scan_in[15]`'s models 0.05 ns from flat timing. It
  also gives the AXI inputs 0.10 ns more hold slack than the SDC asks for,
  since the models' hold at `axi_araddr[14]` with 0.5 ns slews at the pins
  was 1 ps short (both in run `release_1_8_first`, commit b986134;
  `doc/flow.rst`, Margins).
- The equivalence proof's bad case swaps a gate whose fan-out cone holds no
  macro, since on the new layout the first candidate's difference showed
  only at a macro pin, which the target does not accept.
- Revision 2's ECO files (`eco/eco1`, `flow/outhaul_sync/eco1.tcl`,
  `signoff/outhaul_sync_eco1.toml`, `flow/eco.mk`,
  `flow/stages/metal_eco.tcl` and `flow/lib/eco`) stay in the tree, outside
  the build and CI, and run at commit 8f79f06 on release 1.6's layout. The
  flow's metal-only step serves the next change on this layout, whose digest
  is in `flow/outhaul_sync/base.def.sha256`.

The first layout of the new RTL (run `release_1_8_first`, commit b986134)
ended `make signoff` in SIGNOFF PASS but failed three project checks on the
models (`views-check`, its bad case and `views-timing`), which the flow
change above mends. On the layout of 8db52df, `signoff run --record` in the
development build (run `record_1_8`) ended in **SIGNOFF PASS** with 30
checks, every project check that reads the layout passed with its bad case
(run `checks_1_8`), and the equivalence checker proved the routed netlist
equal to the RTL (run `eq_final_1_8`).

From a clean checkout of 97492fa, `make signoff` (run `release_1_8`,
3,515 s) ended with exit 0: **SIGNOFF PASS** with 30 checks, the record check
of the committed figures among them, and 28 project checks passed with no
listed miss. Its routed DEF matched the committed base digest. The lock
comparison, not applicable in a clone outside the project folder, passed in
the working checkout (`signoff lock`). `signoff run --release` was not run on
release 1.8.

The block is **signed off** as release 1.8, commit 97492fa: `make signoff`
ended in SIGNOFF PASS as one run, every project check passed, and
`signoff/pending` is empty. The open items below are weaknesses and notes,
none a failing check. Later commits change documents and run records, and
one constant of the bench: 6be1bc2 brings the layout figures of the
integration, floorplan and correlation notes to this layout, and 0def2af
gives the units run's stop case the bench's own `LANE_LATENCY` (run
`bench_stop_final`, the units run and sign-off's bench group; neither `make
signoff` nor `.ci/run` was run on it).

## Earlier releases

Each release is built from its own commit with `make signoff`, and its run
record is in `runs/`.

| release | commit | what it was | record |
|---|---|---|---|
| 1.7 | 000bbb9 | all-layer layout with the PI loop's sign turned and the `axi_clk` tree balanced to `clk`; signed off | `runs/release_1_7.rst` |
| 1.6 | 8f79f06 | release 1.5's layout and revision 2 on it, with the proof of mutant 93; signed off | `runs/release_1_6.rst` |
| 1.5 | 58a69d6 | all-layer base whose tree stage repairs on global routes, revision 2 on it | `runs/release_1_5.rst` |
| 1.4 | 03624f1 | all-layer base with the south channel kept clear, revision 2 made again | `runs/release_1_4.rst` |
| 1.3 | 9ee4b13 | timing models on sign-off's extraction | `runs/release_1_3.rst` |
| 1.2 | a70cba5 | revision 2 in metal only on release 1.1's spares | `runs/release_1_2.rst`, `runs/eco1.rst` |
| 1.1 | a0dad7d | the first all-layer base with spare cells | `runs/release_1_1.rst` |
| 1.0 | 5e2bac6 | the first layout, without spares | `runs/release_1_0.rst` |

Release 1.0's sign-off is expected to fail the lock check now, since the
locked limits gained the first ECO's file after it. This was not run.

## Targets and results

Every figure below comes from the run `release_1_8` on commit 97492fa
(release 1.8's layout), unless its row names another run. The runs
`record_1_8` and `checks_1_8` in the development build have the same routed
DEF.

| target | limit | measured |
|---|---|---|
| setup slack, every mode and corner | >= 0 at 9.009 ns | +0.794 ns (func, slow, output to `scan_out[0]`) |
| hold slack, every mode and corner | >= 0 | +0.073 ns (fast, `bridge_ack` into `ack_seen`) |
| lane input rate (`FIGURE lane_msps`) | >= 77.824 Msps | 111.0 Msps |
| latency (`FIGURE latency_cycles`) | <= 16 cycles, planned 14 | 14, the `units` run's restarts after a stop included (run `bench_stop_d9c6b57`) |
| static IR drop per rail | <= 2.5% | 0.152% (VDD), 0.245% (VSS) |
| DRC, LVS, antennas, router check | clean | clean (the kit's extra DRC rules not run to the end, see Open items) |
| port skew | <= 0.5 ns | 0.089 ns |
| clock slew at registers, typical | <= 150 ps | 65 ps |
| mutants caught | 85% of 30, 70% of 20 | 96.7%, 95% |
| line and branch coverage | 90% | 99.7%, 99.6% |
| die area (goal) | <= 5,781,695 um2 | 5,781,694 um2 |
| outline | 3:2, frozen | core 2926.08 x 1950.48 um, die 2941.44 x 1965.60 um |
| cells | planned about 128,500 | 128,681 synthesized (122,517 logic, 15,404 flops); 148,690 placed with buffers and 1,463 spares |
| spare cells | about 1% of the cell area | 77 clusters, 21,795 um2 (1.05% of the cell area at the floorplan) |
| power, workload | | 153.0 mW |
| layer RC against sign-off's extraction, nets over 100 um | within 5% | every layer within 3.4% (C) and 1.3% (R) (`make correlation-signoff`, run `checks_1_8`) |
| post-CTS estimate against sign-off's routed timing, 500 worst endpoints | at most 0.25 ns optimistic | none over; setup -0.130 ns and hold +0.065 ns at worst (run `checks_1_8`) |
| routed detours (`make detours`) | none | 0 |
| clock pins | rise together within 0.15 ns | every bridge path met with the 0.15 ns in the uncertainty: least hold +0.073 ns (fast, sign-off), least setup +5.601 ns (slow, `make bridge-paths` in run `checks_1_8`); trees within 0.050 ns |
| equivalence of the routed netlist with the RTL | proved | proved in two steps, equivalent, and its bad case fails at the changed gate (run `eq_final_1_8`, development build, same routed DEF as `record_1_8`) |

## Status

Closed in release 1.8 (`runs/release_1_8.rst`):

- A lane stopped in `CTRL` and enabled again: every output of a sample
  accepted after the enabling write leaves exactly 14 cycles after its
  input, at every stop offset from 0 to 24 cycles after a burst start on
  both lanes, and the lane's events of the cycles in which its clock runs on
  are counted (the `units` run, run `bench_stop_d9c6b57`).

Closed in release 1.7 (`runs/release_1_7.rst`):

- The PI loop's sign, with the bench's closed-loop phases in the `cir` run.
- One clock relationship at the pins, timed in the constraints of both modes,
  with the setup and hold of every bridge pair in both directions at the slow
  and fast corners in the run record.
- The interface note's response times, reset and interrupt timing, the
  bounds of `fft_cir_ready` and of the step-update window, and the outcome
  wherever requests meet, derived from the RTL (completed after 000bbb9, in
  documents only).

Closed after release 1.7, in checks only:

- The lane-1 outputs at LANES = 1. `make lanes1-ports` runs the top built
  with one lane in the simulator and holds every lane-1 output at 0 while
  `CTRL[1]` reads 1 and both lanes' inputs carry bursts. Its bad case, the
  RTL with lane 1 built at LANES = 1 as well, fails on `chan1_ready` (run
  `lanes1_ports_cfbfadc`). CI runs both in its `ci-ports` part, and `make
  signoff` runs both as project checks.

Closed in earlier releases, each with its record in `runs/`:

- Mutants 93 and 0, the two survivors of sign-off's draw, proved equal to the
  RTL by the equivalence checker at the ports of the part that each changes
  (`make mutant-reset-cluster-proof`, `make mutant-readback-top-proof`), with
  the conditions of the first proved by property directed reachability (`make
  mutant-invariants`). The step from the part's ports to the top's is
  reasoned in `runs/mutants_survivors.rst`, not done by a tool. Both mutants
  still survive the bench and stay in sign-off's draw.
- The post-CTS estimate within 0.25 ns of routed timing on 500 endpoints, at
  placement seeds 1 to 3 (release 1.5, `doc/correlation.rst`).
- No routed detour (release 1.4, `runs/detours_channel.rst`).
- The timing models against flat timing within 0.015 ns (release 1.3,
  `runs/views_extraction.rst`).
- A metal-only change with its own sign-off and frozen check (release 1.2,
  `runs/eco1.rst`), and spare cells in the base layers (release 1.1).

## Open items

- Hold slack is +0.073 ns, at `bridge_ack` into `ack_seen` at the fast corner
  (run `record_1_8`). The trim of the `axi_clk` string moves those registers
  later and takes it from the hold checks from `clk` into `axi_clk`, which
  carry the 0.15 ns between the pins. `make bridge-paths` reads the bridge's
  hold about 0.03 ns lower than sign-off's timer.
- The trim counts whole buffers of 0.128 ns at the slow corner and judges the
  slow corner alone, so the trees stay up to 0.050 ns apart (slow, `axi_clk`
  later, run `record_1_8`).
- `ID` still reads 0x4F530002, as on revision 2, so software cannot tell the
  turned loop sign from the ID.
- The loop phases pause lane 0's input for about 75 cycles at the end of each
  CIR frame, so that the lane checker's step window closes. The first
  arrivals were the same without the pause in the simulator, but the bench
  does not run the loop without it. From tap 22 the loop peaks at tap 35,
  one tap inside the check's bound.
- The loop phases run at LANES = 2 only, on lane 0. The bench's tests run
  at LANES = 2 only. The top at LANES = 1 runs only in `make lanes1-ports`:
  3,000 cycles with the FFT link idle and one `CTRL` write and read, which
  checks the lane-1 outputs and that lane 0 hands over outputs, not lane 0's
  results.
- Placement seeds 2 and 3 were not run on release 1.7 or 1.8. The post-CTS
  estimate and the detour count passed at seed 1, and at seeds 2 and 3 on
  release 1.5's layout.
- The least port margin of the models is +0.047 ns, hold of `rst_n` at the
  fast corner with slews up to 0.5 ns (`make views-check` in run
  `checks_1_8`; Integration notes, Port timing).
- The models' arcs moved by up to 1.93 ns (`sym1_valid` from `clk`, slow
  corner, faster in release 1.8), and 267 of 440 pins moved along their
  edges (the committed views of 8db52df against those of 000bbb9, by
  `scripts/compare_models.py` and the two abstracts). A chip timed with
  release 1.7's views must take release 1.8's together.
- The equivalence checker's workers are not bound by its thread setting, and
  the mutant targets do not pin their cores, so a run beside other work takes
  more than its share.
- Two sign-off runs side by side can exhaust the machine's 48 GB, as in
  release 1.6's run, so the release runs were made one after another.
- The worst drop, 0.245% of VSS against the limit of 2.5% (run
  `record_1_8`), lies at (1283.5, 566.7) um. VDD's worst, 0.152%, lies at
  (1641.6, 1939.6) um, at an input buffer of the north edge. Neither point
  was traced (`doc/floorplan.rst`, Power grid).
- The models' clock-to-output arcs carry no derate, and the views check reads
  them so and holds only for slews of 0.5 ns or less at the block's pins. The
  models against flat timing cover neither the shift mode nor other drivers
  and loads than the locked ones (`doc/integration.rst`).
- The kit's extra DRC rules were not run to the end. Sign-off leaves them out
  of a release of a block over 10,000 cells, and one run on release 1.5's
  layout gave no result after 1 h 45 min (run `extra_drc_1_5`).
- Sign-off's RTL check rests on random cycles for the multipliers' compare
  points. The equivalence proof covers them.
- The interface note's owner-access bound was reached by a lane-level random
  search, and its step-update bounds rest on that bound and on the RTL. For
  an update that waits behind another, the PI loop's worst order of
  operations was run only in a directed bench of the loop outside the
  repository, not at the top. The bounds for an update to a stopped lane
  that is enabled again (104 cycles after the enabling write, and 31 more
  with a breach) rest on a bounded model check of release 1.7's lane input
  and context logic, with the register file, the PI loop and the channelizer
  as a stand-in environment, also outside the repository (run
  `stopped_lane_bmc`). That lane froze at the stop. The check was not run
  again on release 1.8's lane, which runs on until its swap has ended, and
  no bench run checks these bounds. The `FREQ` response bounds are counted
  from the RTL, and the bench asserts the bound of a lone access.
- A lane's clock runs on after a stop for at most 16 edges with the spacing
  rule kept and 47 after a breach (Integration notes, Disabling a unit).
  Both bounds are counted from the RTL. A probe of the `units` run outside
  the repository saw at most 16 edges on either lane (run `probe_run_on`),
  and no run made the breach case. A stop with a `FREQ`
  access or a step update in flight was not run either.
- The bench's lane checkers take a `STEP` update as on time up to 48 cycles
  after the write is accepted. They check neither the interface note's
  47-cycle bound nor the 44-cycle bound of an update that waits behind
  another.
- The bench states the lane latency of 14 cycles twice, in the lane checker
  and in the bench's `LANE_LATENCY`, which the loop phases of the `cir` run
  and the `units` run's stops share.
- The buffer insertion at the `axi_clk` root is written twice, in the clock
  stage and in the finish stage's trim, and the trim prints an empty list of
  repairs when it changes only the string. Both were left so in release
  1.8, whose change is confined to the lanes' stop.
- The bridge cases in the cycle in which a reset is asserted rest on the
  review and on the timing report, since simulation has no metastability.
- The bench's null-found meeting case rests on `NULL_CFG` reaching the null
  detector with no flop between, which the RTL has and the interface note
  does not promise.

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
```

`make signoff` builds the layout, its abstract and models, signs it off under
`signoff/outhaul_sync.toml` and runs the project checks (`SIGNOFF_CHECKS` in
`flow/outhaul_sync/block.mk`). It prints each verdict and fails if sign-off or
a check fails. `doc/flow.rst` describes the files of a change in metal only.

`make ci` starts each part as soon as its input exists. The function group
(bench, coverage, mutants, on 4 jobs) runs beside the flow (8 threads). The
early checks (4 jobs) and the floorplan checks start on the placed design while
the flow goes on to the routed GDS, and the proof starts beside sign-off's
layout checks. Each part writes its wall time, start and end to
`build/signoff/ci/times.txt`.

`.ci/run` ran in a fresh clone of commit 6be1bc2, which holds release 1.8's
RTL, flow and layout, with an empty HOME, alone on the machine (run
`ci_6be1bc2`). It passed in 948 s, against the aim of 1,800 s, and `make ci`
reported these parts:

| part | start | end | wall time |
|---|---|---|---|
| `ci-function`: tables, bench, coverage, mutants (4 jobs) | 0 s | 920 s | 920 s |
| `ci-ports`: the lane-1 ports at LANES = 1 and its bad case | 0 s | 1 s | 1 s |
| `ci-place`: synthesis to the placed design | 0 s | 55 s | 55 s |
| `ci-floorplan`: floorplan check, its bad case, feed points | 55 s | 112 s | 57 s |
| `ci-early`: sign-off's early checks (4 jobs) | 55 s | 233 s | 178 s |
| `ci-finish`: clock tree to the routed GDS | 55 s | 193 s | 138 s |
| `ci-equivalence`: the routed netlist's proof and its bad case | 193 s | 388 s | 195 s |
| `ci-layout`: sign-off's layout checks (8 jobs) | 193 s | 940 s | 747 s |
| `ci` | 0 s | 940 s | 940 s |

The CI layout, at 8 threads, gave the release layout's setup (+0.794 ns)
and hold (+0.073 ns). A clone of cfbfadc with the RTL changed to build lane 1
at LANES = 1 as well failed `make ci-ports` on `chan1_ready` (run
`lanes1_ports_cfbfadc`).

Release 1.6's CI took 1,616 s on another machine of the same kind (run
`ci_1ec96e4`), 1,384 s of it in the layout part. Why this machine ran it in
less than half the time was not looked into.

`build/` is a link to a folder under `/var/cache` on the development
machines and is never committed.

## Hand-off views

The abstract LEF and the Liberty models are committed in `views/`. `make
views-models` builds them in `build/views` from the routed layout and
OpenROAD's extraction of its DEF, which equals sign-off's. `make signoff`
does so before sign-off, and sign-off's rebuilt check holds the committed
copies equal to the built ones. `make views` adds the other views from the
finish folder and the last `make signoff`, and `make views-check` and `make
views-timing` check them. After a layout change, `make finish views-models
views-update` renews `views/`, which is committed before `make signoff`.
`doc/integration.rst` says what each view is, what it is built from and what
was checked on it.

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
- `eco/eco1/`: revision 2's RTL, model and bench changes as patches, which run at commit 8f79f06
