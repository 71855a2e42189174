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

Figures come from the sign-off run named in the last column. A run names the
commit whose files it read.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner setup slack | >= 0 at 9.009 ns | +0.682 ns | full2 (layout of 0b2fb5d) |
| hold slack, func, every corner | >= 0 | +0.105 ns | full2 |
| hold slack, shift, every corner | >= 0 | -0.167 ns (3 endpoints) | full2 |
| lane input rate (`FIGURE lane_msps`) | >= 77.824 Msps | 111.0 Msps | full2 bench |
| latency (`FIGURE latency_cycles`) | <= 16 cycles | 14 | full2 bench |
| static IR drop per rail | <= 2.5% | 0.14% | full2 |
| DRC, LVS, antennas, router check | clean | clean | full2 |
| utilization at the floorplan | 63% | 62.99% | floorplan of 0b2fb5d |
| cells | planned 107,000 | 128,230 synthesized | full2 |
| power, workload | | 151.4 mW | full2 |

## Status

The design is **not signed off**. The last whole run of the sign-off command
gave SIGNOFF FAIL with 26 checks passed. What is open stands in
`signoff/pending`, each row with its figure, and the run records in `runs/`
give causes and fixes. The RTL is frozen at the commit named in the
specification's Size section; later changes need a reason from a report, a
review or a failing test.

Closed: the bench (11 runs) and its coverage, gate-level simulation,
equivalence of the final netlist with the synthesized one and with the RTL,
crossings, structure, placement, grid, routing, antennas, power, IR drop, DRC,
LVS, clocks, constraints and exceptions, and the scan shift through all 16
chains.

## Building

The project needs the sign-off command `signoff`, the IHP SG13G2 kit in
`$PDK_ROOT`, the OpenROAD flow platform in `$FLOW_HOME`, OpenROAD, KLayout,
Verilator and Yosys. The synthesis, layout, simulation and equivalence tools
and how they are called are described in `tools/README.rst`.

```
make finish        # synthesis to the routed GDS in build/outhaul_sync/finish
make ci            # the test command: bench, routed flow, layout checks, equivalence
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
