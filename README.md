# Outhaul-SYNC

Outhaul-SYNC is the OFDM synchronizer of a full-band DAB receiver, built as one
flat hard block (`outhaul_sync`) in IHP SG13G2 on a 111 MHz core clock. Two
sample lanes take channelized bursts of 19 ensembles each, derotate them with
an NCO, resample them to 2.048 Msps through an 8-tap, 64-phase polyphase
interpolator and flag the null symbol. A phase-reference unit and an impulse
unit on the link to the chip's FFT engine estimate the integer frequency offset
and the channel impulse response, and a PI loop per ensemble steers the
interpolator. Control is AXI4-Lite. The block holds about 128,500 cells and 12
single-port SRAMs.

![layout](doc/layout.png)

## Targets and results

Figures come from one `make THREADS=8 signoff` in a clean checkout of commit
cfc9301 (RTL of commit de4fb28, flow and floorplan of commit baebefb), which
ended in **SIGNOFF PASS** with 30 checks passed. The layout is the one that the
partial run `record1` recorded in `runs/signoff.csv`, with the same routed DEF apart from its header.
Later commits change only documents and the CI rules. The run's record is
`runs/signoff_clean.rst`.

| target | limit | measured |
|---|---|---|
| setup slack, every mode and corner | >= 0 at 9.009 ns | +0.832 ns (func, slow) |
| hold slack, every mode and corner | >= 0 | +0.120 ns (fast) |
| lane input rate (`FIGURE lane_msps`) | >= 77.824 Msps | 111.0 Msps |
| latency (`FIGURE latency_cycles`) | <= 16 cycles, planned 14 | 14 |
| static IR drop per rail | <= 2.5% | 0.50% (VDD), 0.12% (VSS) |
| DRC, LVS, antennas, router check | clean | clean (the kit's extra DRC rules not run, see below) |
| port skew, slow corner | <= 0.5 ns | 0.065 ns (clk) |
| clock slew at registers, typical | <= 150 ps | 92 ps |
| mutants caught | 85% of 30, 70% of 20 | 96.7%, 95% |
| line and branch coverage | 90% | 99.7%, 99.6% |
| die area (goal) | <= 5,781,695 um2 | 5,781,694 um2 |
| outline | 3:2, frozen | core 2926.08 x 1950.48 um, die 2941.44 x 1965.60 um |
| utilization at the floorplan | 63% | 63.05% |
| cells | planned about 128,500 | 128,949 synthesized (122,681 logic, 15,398 flops) |
| power, workload | | 151.0 mW |
| layer RC against sign-off's extraction, nets over 100 um | within 5% | every layer within 2.3% (C) and 1.3% (R) |
| post-CTS estimate against sign-off's routed timing | at most 0.25 ns optimistic | setup: 3 of 500 over, worst +0.742 ns (**open**); hold: none over |
| equivalence of the routed netlist with the RTL | proved | proved in two steps (33 s on the layout `int1`; also in the CI run of be2140d) |

## Status

The sign-off command passes, but the block is **not signed off**: one of the
project's own checks, the stage correlation against sign-off's extraction
(`make correlation-signoff`), still fails on setup and stands open in
`signoff/pending`. Three floorplan attempts cut the nets detoured round the
SRAMs from 65 to 40 and the endpoints over the bound from 12 to 3, but lane 1
logic still spreads into the south channel (`runs/floorplan_detours.rst`,
`doc/correlation.rst`).

Closed in this round, each with its record in `runs/` and its rows in
`doc/design_review.rst`:

- Layer RC: every layer's R and C within 5% of sign-off's extraction on the
  sign-off layout, with a measurement whose per-layer factors agree within
  0.8% on two layouts (`runs/layer_rc_signoff.rst`).
- Equivalence of the routed netlist: the clock tree's gate copies per SRAM
  had no partner in the RTL. The netlist is now proved through the synthesized
  one (`runs/equivalence_routed.rst`).
- Bridge reset: each side reads the other's strobe through one flop, the
  payload is staged a cycle ahead, and the strobes are cleared by a handshake
  reset (`runs/bridge_handshake_reset.rst`, `make bridge-paths`).
- Owner-access starvation: an owner access is made within 112 cycles, and an
  AXI `FREQ` access is answered within 63 `axi_clk` cycles, whether or not the
  channelizer keeps the spacing rule.
- Unit disable: a cleared `CTRL` bit stops its unit only between output
  transfers.

These RTL changes came after the freeze (commit 174d838), for the review
rows R3 and the failing bench runs `owner_writes` and `units`. The outline is
unchanged.

Project checks of the same run: scan shift through all 16 chains, the
four-state reset check, the bridge crossings and the hand-off views pass, and
each `-bad` case fails as it should. `make correlation` passes its stage part
against the router's extraction; its layer figures against that extraction are
printed and not judged, because that engine counts the cells' Metal1 under a
wire and sign-off's does not.

Open and known weaknesses:

- `correlation_stages` in `signoff/pending`, as above, and `detours`:
  `make detours` counts 40 detoured nets on the sign-off layout and fails
  while any remain.
- The kit's extra DRC rules were not run. Sign-off leaves them out of a release
  of a block over 10,000 cells, and on this die they would take over an hour.
- Two mutants survive, each argued by simulation probes to change nothing at
  the ports: the search start of the impulse unit's read-back word (number 0),
  and the first stage of the AXI reset's level synchronizer in the core domain
  not being reset (number 93), which the 512-cycle memory sweep after a core
  reset hides.
- Sign-off's RTL check rests on 20,000 random cycles for 1,999 of 49,234
  compare points in the multipliers. The equivalence proof covers them.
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
make views         # hand-off views in build/views
```

`make ci` runs the function group (bench, coverage, mutants, on 6 jobs) beside
the flow (8 threads), and the proof after the flow. Each part writes its wall
time to `build/signoff/ci/times.txt`. `.ci/run` in a fresh clone of commit
be2140d, with an empty HOME, passed in 1,244 s:

| part | wall time |
|---|---|
| `ci-function`: tables, bench, coverage, mutants | 410 s |
| `ci-layout`: synthesis to the routed GDS, early and layout sign-off checks, floorplan check | 1,113 s |
| `ci-equivalence`: the routed netlist's proof and its bad case | about 130 s |
| `ci`, both groups side by side | 1,244 s |

`build/` is a link to a folder under `/var/cache` on the development
machines and is never committed.

## Documents

- `doc/specification.rst`: the plan, units, arithmetic, memories, clocks and floorplan
- `doc/interface.rst`: ports, registers and where requests meet
- `doc/integration.rst`: what the chip must provide
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/floorplan.rst`, `doc/correlation.rst`: layout and correlation notes
- `doc/flow.rst`: the flow library, its stages and make targets, a block's files and the set-up's tightenings
- `runs/`: the run table and a record of each run that decided something
