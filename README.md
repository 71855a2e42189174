# Outhaul-SYNC

Outhaul-SYNC is the OFDM synchronizer of a full-band DAB receiver, built as one
flat hard block (`outhaul_sync`) in IHP SG13G2 on a 111 MHz core clock. Two
sample lanes take channelized bursts of 19 ensembles each, derotate them with
an NCO, resample them to 2.048 Msps through an 8-tap, 64-phase polyphase
interpolator and flag the null symbol. A phase-reference unit and an impulse
unit on the link to the chip's FFT engine estimate the integer frequency offset
and the channel impulse response, and a PI loop per ensemble steers the
interpolator. Control is AXI4-Lite. The block holds about 128,000 cells and 12
single-port SRAMs.

![layout](doc/layout.png)

## Targets and results

Figures come from the whole sign-off run `final` (`signoff run
signoff/outhaul_sync.toml --record`) on the layout built from commit 3709ad8
(RTL frozen at 174d838) and the bench of commit eecb0bf. The layout figures
agree with the partial run `final_layout` on the same layout.

| target | limit | measured |
|---|---|---|
| setup slack, every mode and corner | >= 0 at 9.009 ns | +0.824 ns (func, slow) |
| hold slack, every mode and corner | >= 0 | +0.115 ns (fast) |
| lane input rate (`FIGURE lane_msps`) | >= 77.824 Msps | 111.0 Msps |
| latency (`FIGURE latency_cycles`) | <= 16 cycles, planned 14 | 14 |
| static IR drop per rail | <= 2.5% | 0.20% |
| DRC, LVS, antennas, router check | clean | clean |
| port skew | 3% of the period | 0.116 ns |
| clock slew at registers, typical | <= 150 ps | 73 ps |
| mutants caught | 85% of 30, 70% of 20 | 93%, 95% |
| line and branch coverage | 90% | met |
| utilization at the floorplan | 63% | 63.01% |
| cells | planned 107,000 | 128,552 synthesized (122,034 logic) |
| outline | 3:2 | core 2926.08 x 1950.48 um, die 2941.44 x 1965.60 um |
| power, workload | | 150.4 mW |
| layer RC against extraction | within 5% | R within 0.7%; C misses on Metal2 (+5.1%) and Metal5 (+8.1%) |
| post-CTS estimate against routed timing | at most 0.25 ns optimistic | +0.238 ns worst of 500 |

## Status

The design is **not signed off**: the project's own layer correlation and the
proof of the routed netlist against the RTL in the equivalence tool are open,
and the bridge has a reset hazard found by reasoning. Each open item stands in
`signoff/pending` with its figure and is described in `runs/`. The sign-off command's checks all passed in the run above, apart from a stale pending row for the recorded figures, which that run wrote and which has since been removed. The RTL is frozen at commit
174d838 with the outline above; later changes need a reason from a report, a
review or a failing test.

Closed: bench (12 runs), coverage, mutants, gate-level simulation, equivalence
of the final netlist with the synthesized one and with the RTL in sign-off,
crossings, structure, placement, grid, routing, antennas, power, IR drop, DRC
(without the kit's extra rules, which a release run adds), LVS, clocks,
constraints, exceptions and slack in both modes, the scan shift through all 16
chains and the stage correlation. Open: see `signoff/pending`.

## Building

The project needs the sign-off command `signoff`, the IHP SG13G2 kit in
`$PDK_ROOT`, the OpenROAD flow platform in `$FLOW_HOME`, OpenROAD, KLayout,
Verilator and Yosys. The synthesis, layout, simulation and equivalence tools
and how they are called are described in `tools/README.rst`.

```
make finish        # synthesis to the routed GDS in build/outhaul_sync/finish
make ci            # the test command: bench, routed flow, layout checks, equivalence (about 100 minutes)
make signoff       # rebuild from a clean checkout and run the whole sign-off
make views         # hand-off views in build/views
```

`build/` is a link to a folder under `/var/cache` on the development
machines and is never committed.

## Documents

- `doc/specification.rst`: the plan, units, arithmetic, memories, clocks and floorplan
- `doc/interface.rst`: ports, registers and where requests meet
- `doc/integration.rst`: what the chip must provide
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/floorplan.rst`, `doc/correlation.rst`: layout and correlation notes
- `runs/`: the run table and a record of each run that decided something
