run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
cts_gated_taps,2026-12-23,d39e92e,cts,-0.005,-0.005,0.100,,,2181658,SRAM clocks on their gated trees; advance -1.92 to +0.21 ns; upper tree levels loaded
cts_gate_copies,2026-12-23,d39e92e,cts,0.409,0.000,0.100,,,2163329,gate copy per SRAM with unbuffered trunk; advance 0.71 to 1.26 ns
cts_trunk_repair_400,2026-12-23,d39e92e,cts,-0.785,-1.886,0.100,,,2175640,clock net repair at 400 um rebuffered the register tree; latency 3.58 ns
cts_trunk_buf8_400,2026-12-23,d39e92e,cts,0.628,0.000,0.100,,,2171659,own trunk repeaters buf_8 every 400 um; advance 0.30 to 0.78 ns
cts,2026-12-23,d39e92e,cts,0.628,0.000,0.100,,,2171046,adopted: buf_16 trunk repeaters every 600 um; advance 0.54 to 1.00 ns; 653 hold buffers
route,2026-12-23,d39e92e,route,0.594,0.000,-0.028,0,0,2194551,extracted; fast hold misses at impulse input registers; 105 edges over adjusted capacity only
finish,2026-12-23,d39e92e,finish,0.593,0.000,0.122,0,0,2201087,hold repair on the routed database (801 buffers) and incremental route; GDS merged
cts_port_buffers,2026-12-23,d39e92e,cts,0.583,0.000,0.100,,,2162912,buffer_ports first (241 inputs and 184 outputs); advance 0.62 to 1.03 ns; 518 hold buffers
route_port_buffers,2026-12-23,d39e92e,route,0.545,0.000,0.090,0,0,2175241,extracted; 81 edges over adjusted capacity only; 3 diodes and 236 router jumpers
finish_port_buffers,2026-12-23,d39e92e,finish,0.545,0.000,0.090,0,0,2175241,no repair needed on the routed database; GDS merged
rules_baseline,2026-12-23,f849a3c,finish,0.692,0.000,0.071,,0,,new RTL on the previous set-up; layer figures 1 of 8 within 5%; post-CTS setup 8 of 500 over 0.25 ns
layer_rc_rules,2026-12-23,f849a3c,finish,0.470,0.000,0.061,,0,,layer RC from the extraction rules; scaled extraction per corner; shift-mode hold repair; reset port buffers; post-CTS setup 1 of 500 over
stage_margins,2026-12-23,f849a3c,finish,0.520,0.000,0.087,,0,2162800,setup margins 0.55 / 0.50 ns at placement / tree; crowding from two layouts; post-CTS 0 of 500 over; sign-off setup 0.824 hold 0.115 ns
frozen,2026-12-23,3709ad8,finish,0.520,0.000,0.087,0,0,2162823,"outline frozen; RTL 174d838; sign-off layout and timing groups all pass (setup 0.824 ns, hold 0.115 ns, IR 0.20%)"
detour_mirror_impulse,2026-12-23,f2d6c5c,place,0.73,0.00,,,,,lane 0 macro MX with chan0 above it; impulse held in south channel; 72 nets with a macro in the way; 17 predicted detours
detour_mirror_share17,2026-12-23,f2d6c5c,place,0.73,0.00,,,,,lane 0 MX; impulse and control held; channel share 0.17; placer buffers off; 222 in the way; 46 predicted; lane 1 spills over lane 0 macro
detour_mirror_control,2026-12-23,f2d6c5c,place,0.62,0.00,,,,,lane 0 MX; impulse and control held; placer buffers on; 371 in the way; 130 predicted
detour_mirror_nobuf,2026-12-23,f2d6c5c,place,0.71,0.00,,,,,lane 0 MX; impulse and control held; placer buffers off; 215 in the way; 36 predicted
detour_south_buffers,2026-12-23,f2d6c5c,place,0.40,0.00,,,,,lane 0 as frozen; impulse and control held; placer buffers on; 425 in the way; 140 predicted
detour_south_region,2026-12-23,f2d6c5c,place,0.74,0.00,,,,,lane 0 as frozen; impulse and control held; placer buffers off; 201 in the way; 17 predicted
detour_south_region,2026-12-23,f2d6c5c,finish,0.145,0.000,0.073,,0,,routed: 79 detoured nets (65 before); sign-off setup 0.552 hold 0.100 ns; post-CTS setup 133 of 500 over 0.25 ns against sign-off
detour_shadow_pocket,2026-12-23,c5f1b43,finish,0.630,0.000,0.043,,0,,frozen netlist; lane 1 band shadow above upper east macro; rows west of bank A blocked; 47 routed detours (65 before); sign-off setup 0.768 hold 0.064 ns; post-CTS setup 6 of 500 over 0.25 ns against sign-off
detour_shadow_column,2026-12-23,c5f1b43,finish,0.292,0.000,0.082,,0,,lane 1 shadow; lane 0 macro 60 um off the west edge; 54 routed detours; sign-off setup 0.405 hold 0.103 ns; post-CTS 1 of 500 over against sign-off
detour_shadow_shares,2026-12-23,c5f1b43,finish,0.783,0.000,0.082,,0,,lane 1 shadow; 60 um column; shares 0.18 / 0.30; 9 routed detours; sign-off setup 0.832 hold 0.103 ns; post-CTS 1 of 500 over (+0.305 ns) against sign-off
detour_shadow_shares_seed2,2026-12-23,c5f1b43,finish,0.364,0.000,0.069,,0,,as detour_shadow_shares with placement seed 2; 37 routed detours (32 at lane 0's macro); sign-off setup 0.784 hold 0.091 ns; post-CTS 2 of 500 over (+0.546 ns) against sign-off
detour_shadows,2026-12-23,c5f1b43,finish,0.679,0.000,0.074,,0,,adopted: both shadows; 60 um column; shares 0.18 / 0.30; 23 routed detours; sign-off setup 0.890 hold 0.093 ns; post-CTS 3 of 500 over (+0.439 ns) against sign-off; none against the router
detour_shadows_seed2,2026-12-23,c5f1b43,finish,0.761,0.000,0.068,,0,,as detour_shadows with placement seed 2; 9 routed detours; sign-off setup 0.811 hold 0.088 ns; post-CTS 1 of 500 over (+1.192 ns) against sign-off
int1,2026-12-23,de4fb28,finish,0.815,0.000,0.060,,0,,new RTL and layer values on the frozen floorplan; 68 routed detours; sign-off setup 0.919 hold 0.104 ns; layers within 5% of sign-off; post-CTS 4 of 500 over (+0.559 ns) against sign-off
final1,2026-12-23,baebefb,finish,0.594,0.000,0.090,,0,,new RTL on the shadowed floorplan; 40 routed detours (at the upper row's west 512x64 and 256x32); sign-off setup 0.832 hold 0.120 ns; layers within 5%; post-CTS 3 of 500 over (+0.742 ns at u_impulse.update_ens[1]) against sign-off
detour_loop_shadow,2026-12-23,baebefb,finish,0.564,0.000,0.228,,0,,not adopted: lane 1 shadow also over the 256x32; lane 1's output FIFO pushed into the south channel below it; 45 routed detours; post-CTS 6 of 500 over (+0.633 ns) against sign-off
signoff_clean,2026-12-23,cfc9301,finish,0.594,0.000,0.090,0,0,2172154,clean checkout: SIGNOFF PASS (30 checks); sign-off setup 0.832 hold 0.120 ns; IR 0.50%; correlation-signoff fails on 3 setup endpoints
rebuild_2727ae8,2026-12-23,2727ae8,finish,0.594,0.000,0.090,,0,,rebuild of the sign-off layout at 8 threads; 40 routed detours; post-CTS 3 of 500 over (+0.742 ns) against sign-off; same figures as signoff_clean
flow_move,2026-12-23,2d48ec4,finish,0.594,0.000,0.090,,0,,flow library move from a clean clone; synthesized netlist and routed DEF identical to rebuild_2727ae8 apart from the DEF header
detour_loop_east,2026-12-23,2d48ec4,finish,,,,,0,,not adopted: 256x32 beside the east 512x64 so that the upper row's second gap lies at the east edge; 55 routed detours
detour_fifo_region,2026-12-23,31a387c,finish,0.334,0.000,0.082,,0,,lane 1 output FIFO held by a region at the east end of its band; 25 routed detours (40 before); sign-off setup 0.763 hold 0.106 ns; post-CTS 0 of 500 over (+0.034 ns) against sign-off
detour_fifo_loop_east,2026-12-23,31a387c,finish,0.416,0.000,0.125,,0,,not adopted: FIFO region and the 256x32 moved east; 55 routed detours
detour_fifo_hard_shadow,2026-12-23,31a387c,finish,0.755,0.000,0.085,,0,,FIFO region and the lane 1 shadow above the east 512x64 as a hard blockage; 2 routed detours; sign-off setup 0.862 hold 0.107 ns; post-CTS 2 of 500 over (+0.561 ns at g_lane1.u_lane1.u_nco.cosine[0]) against sign-off
detour_taps,2026-12-23,2d48ec4,finish,0.601,0.000,0.082,,0,,as detour_fifo_hard_shadow with macro clock taps whose trunk crosses no macro; 5 routed detours; sign-off setup 0.894 hold 0.110 ns; post-CTS 6 of 500 over (+0.502 ns) against sign-off
detour_lane1_band,2026-12-23,2d48ec4,finish,0.657,0.000,0.089,,0,,not adopted: as detour_taps with lane 1's band at 0.33 of the free height; 4 routed detours; sign-off setup 0.757 hold 0.106 ns; post-CTS 2 of 500 over (+0.520 ns) against sign-off
detour_corner_rc,2026-12-23,2d48ec4,finish,0.629,0.000,0.070,,0,,adopted: as detour_taps with each corner's estimate scaled as its extraction (C x1.12 slow); 12 routed detours; sign-off setup 0.747 hold 0.091 ns; post-CTS 0 of 500 over (+0.237 ns) against sign-off
detour_corner_rc_no_taps,2026-12-23,2d48ec4,finish,0.667,0.000,0.081,,0,,not adopted: as detour_fifo_hard_shadow with the corner-scaled estimate but without the tap rule; 19 routed detours; post-CTS 2 of 500 over (+1.441 ns at the A_MEN pin of a south-row macro) against sign-off
record2,2026-12-24,88f6711,finish,0.629,0.000,0.070,,0,2201027,whole sign-off with --record on the layout of detour_corner_rc: SIGNOFF PASS (29 checks); setup 0.747 hold 0.091 ns; IR 0.19% VDD with the regenerated feed points; correlation-signoff passes (+0.237 ns); 12 detours
release,2026-12-24,5e2bac6,finish,0.629,0.000,0.070,,0,2201027,release 1.0: make signoff from a clean checkout at 4 threads: SIGNOFF PASS (30 checks) and every project check of SIGNOFF_CHECKS passes; same routed DEF and figures as record2; make detours fails with 12
release_bars,2026-12-24,5e2bac6,finish,0.629,0.000,0.070,,0,2201027,signoff run --release on the release build: SIGNOFF PASS (30 checks) in 2479 s
ci_5e2bac6,2026-12-24,5e2bac6,finish,0.629,0.000,0.070,,0,2201027,.ci/run in a fresh clone at 8 threads beside the release run: passed in 2292 s; same routed DEF as release; proof equivalent in two steps
ci_5e2bac6_alone,2026-12-24,5e2bac6,finish,0.629,0.000,0.070,,0,2201027,".ci/run alone in a fresh clone: failed after 2211 s in equivalence-bad (proof undecided without naming the changed gate, which drove an SRAM data pin); the proof itself equivalent in two steps; fixed in 24ed572 and the bad case passed by hand"
routing_be2140d,2026-12-24,2d48ec4,finish,,,,,0,,"sign-off routing check alone (-j 4) on the flow library move build (layout files equal to be2140d): markers at tile edges on every strip at 37 and 46.3 um, third pass at 29.1 um; passed in 1601 s beside other work"
views_rebuilt,2026-12-24,3d14e72,views,,,,,,,make views-models on the release layout from the routed database and the finish SPEF in 67 s; byte-identical on a second build; signoff --only rebuilt PASS 4 of 4; a spoiled hold value in the slow model and a moved LEF pin each FAIL 3 of 4
views_timing,2026-12-24,3d14e72,views,,,,,,,flat top on sign-off SPEF against the models at 436 port bits: largest difference 0.043 (slow) 0.032 (typ) 0.023 (fast) ns against 0.06; 0.093 before the top SPEF joined the port nets; model alone 0.058 ns at scan_in[15]
views_timing_bad,2026-12-24,3d14e72,views,,,,,,,setup arcs of fft_strip_ready moved by 0.2 ns in a copy of the slow model: fails on that port alone (-0.213 ns)
mutants_before,2026-12-24,98378a2,function,,,,,,,signoff run --only lock design bench mutants at -j 4: all draw 29 of 30 (96.7%) and control draw 19 of 20 (95%); survivors 0 and 93; 806 s
mutant_equivalence,2026-12-24,98378a2,function,,,,,,,equivalence checker on each survivor's RTL copy against the RTL with the RTL equivalence script of tools/ (0f726c8): mutant 0 undecided at the top after 900 s and at impulse_unit after 300 s; mutant 93 undecided at the top after 600 s
mutant_invariants,2026-12-24,00b5d86,function,,,,,,,make mutant-invariants: read-back invariant of mutant 0 and request invariant of the RTL under 8-cycle resets PROVED from any start in 9 s; bad cases end in traces: one-cycle resets at frame 1042 and the read-back invariant without a reset at frame 0; no RTL trace of the read-back case after a reset in 900 s
mutants_after,2026-12-24,7fdbaa2,function,,,,,,,signoff run --only lock design bench mutants at -j 4 on the branch with the proofs: all draw 29 of 30 (96.7%) and control draw 19 of 20 (95%); survivors 0 and 93; 783 s
spares1,2026-12-24,19a189f,finish,0.323,0.000,0.143,,0,2239100,spare step on the release 1.0 floorplan (empty FIFO region) seed 1: 84 clusters 1596 cells; sign-off partial run (placement structure crossings equiv electrical slack constrained routing) all pass with no new entry; 7 routed detours; flow finish WNS +0.295
trial_lane1_region,2026-12-24,19a189f,place,-2.16,-59.32,,,,,lane 1 named cells held to its band and the upper row's gap (the FIFO region filled after the swap failed legalization on 696 cells and was left out): 586 nets with a macro in the way and 7 predicted detours at placement against 82 and 0; not routed
trial_lane1_region_shares,2026-12-24,19a189f,place,-3.46,-118.92,,,,,the same with south channel 13% lane 1 band 35% lane 0 band 30%: 478 nets in the way and 13 predicted detours at placement; not routed
trial_no_shadow,2026-12-24,19a189f,place,-1.29,-22.05,,,,,the same without the hard shadow over the upper row's east macro: 610 nets in the way and 56 predicted detours at placement; not routed
seeds_397a2be,2026-12-24,397a2be,finish,-0.118,-1.091,0.062,,0,,FIFO region removed; seeds 1 2 3: routed detours 24 17 6; flow finish setup WNS +0.291 +0.265 -0.118 (seed 3: bank A even clocked 0.45 ns behind its registers); seed 2 correlation 4 of 500 over (+0.489 ns at u_impulse.u_input.pin_data[14] whose port buffer the finish hold repair shrank) and Metal5 C -6.3%; seed 3 correlation passes (+0.059 ns)
seeds_fifo_region,2026-12-24,bf597fd,finish,0.104,0.000,0.067,,0,,FIFO region filled after the swap with 1267 cells and spread into after global placement; seeds 1 2 3: routed detours 154 96 124; flow finish setup WNS +0.235 +0.630 +0.104; reverted
seed3_taps_y,2026-12-24,a32716c,finish,0.527,0.000,0.088,,0,,seed 3 with trunks that may run y first: every SRAM clock 0.44 to 1.25 ns ahead of its registers (bank A even -0.45 before); 12 routed detours; no finish repair
seeds_2dc8748,2026-12-24,2dc8748,finish,0.459,0.000,0.047,,0,,trunks y first where only that L is clear and finish repairs only what misses; seeds 1 2 3: detours 38 21 12; flow WNS +0.459 +0.608 +0.527; sign-off slack seeds 2 3 +0.661 +0.599 hold +0.086 +0.104; correlation seed 1 5 over (+0.479 ns skid_i[0]) seed 2 2 over (+0.405 ns cosine[8]) and Metal5 C -5.3% seed 3 2 over (+1.327 ns coefficients[81])
seeds_50db720,2026-12-24,50db720,finish,0.423,0.000,0.049,,0,,repairs after the tree with -skip_size_down; seeds 1 2 3: detours 38 17 8; flow WNS +0.423 +0.610 +0.557; correlation seed 1 7 over (+0.492 ns skid_i[9]) seed 2 5 over (+0.462 ns) and Metal5 C -5.7% seed 3 3 over (+1.375 ns); the chan1 port buffer still shrank from buf_8 to buf_1 in the shift-mode hold repair; reverted
seeds_e9d1b05,2026-12-24,e9d1b05,finish,0.463,0.000,0.050,,0,2214141,"the release flow: trunks y first where only that L is clear, finish repairs only what misses, port buffers kept after the tree; seeds 1 2 3: detours 40 19 10; flow WNS +0.463 +0.611 +0.554; sign-off setup +0.511 +0.671 +0.605 hold +0.075 +0.087 +0.102; correlation seed 1 passes (+0.154 ns) seed 2 5 over (+0.286 ns u_lane0.u_nco.cosine[8]) seed 3 2 over (+1.355 ns lane 1 coefficients[81]) and Metal5 C -5.1%"
record_1_1,2026-12-24,9b4bebe,finish,0.511,0.000,0.075,,0,2214141,signoff --record --only placement exceptions slack constrained power size routing parasitics electrical rebuilt on seed 1: 13 figures written; 153.5 mW; wire 7.567 m; correlation-signoff passes on its SPEF
ci_layout_8_threads,2026-12-24,a0dad7d,finish,0.463,0.000,0.050,,0,,make finish THREADS=8 as CI builds it: routed DEF equal to the 4-thread release layout (same digest)
release_1_1,2026-12-24,a0dad7d,finish,0.511,0.000,0.075,,0,2214141,make signoff from a clean clone: SIGNOFF PASS 31 checks; project checks 16 passed 2 listed misses (detours 40 and views-timing 0.075 ns at scan_in[6]) 0 failed; 2930 s; IR 0.167% VDD 0.125% VSS; 153.5 mW
equivalence_spares,2026-12-24,1c9a85d,finish,,,,,,,"make equivalence on the seed 1 layout of 2dc8748: with the spares in the copy undecided (unmatched registers, the spare flops), with them removed refused (undriven nets); with their driven nets held at 0 both steps equivalent; equivalence-bad fails at its changed gate (exit 2, the register it feeds named)"
release_1_1_bars,2026-12-24,a0dad7d,finish,0.511,0.000,0.075,,0,2214141,signoff run --release -j 10 after make signoff in the clean clone: SIGNOFF PASS 31 checks in 2585 s
ci_44225df,2026-12-24,44225df,finish,0.511,0.000,0.075,,0,2214141,.ci/run alone in a fresh clone with an empty HOME: passed in 1466 s (make ci 1456 s: function 884 s; place 84; floorplan checks 74; early 205; finish 187; proof and bad case 278; layout checks 1185); routed DEF equal to the release layout
eco1_first_map,2026-12-24,882b09c,eco,-1.109,-1.109,0.227,,,2214141,ECO stage trial on the release 1.1 layout: the first mapping loaded the word-2 write strobe; IRQ_STATUS[1] fell to 0.19 ns and the new bit missed by 1.109 ns at the stage's extraction
eco1_logic,2026-12-24,882b09c,eco,,,,,,2214141,signoff --only structure equiv rtl frozen on the second mapping: structure and frozen pass; equiv fails at bridge_read_data[3] [4] and core_irq with the null-found flops unmatched (run flags read with the wrong polarity)
eco1_equiv,2026-12-24,10bfc3e,eco,0.441,0.000,0.228,,,2214141,signoff --only equiv with the run flags read as stopped: PASS 6 of 6
eco1_layout,2026-12-24,10bfc3e,eco,0.511,0.000,0.075,,0,2214141,signoff of every layout and logic check of the change (-j 10): 23 passed; goals failed only for the bench figures that the run left out
eco1_record,2026-12-24,e7ffbc2,eco,0.511,0.000,0.075,,0,2214141,full sign-off of the change with --record (-j 10): SIGNOFF PASS 31 checks in about 3100 s; frozen 0 changes on 8 items; 86 nets rerouted
release_1_2_interrupted,2026-12-24,a70cba5,finish,,,,,,,make signoff in a clean clone: its sign-off run was stopped by hand at the crossings check while three sign-off runs filled the machine's memory (6 GB left); the build folder was emptied and make signoff started again as run release_1_2
eco1_release_stopped,2026-12-24,a70cba5,eco,,,,,,,"signoff run of the change with --release on 3 jobs in the development build: stopped by hand after the grid check for memory, with the clean clone's sign-off; run again as eco1_release"
release_1_2,2026-12-24,a70cba5,finish,0.511,0.000,0.075,,0,2214141,make signoff in a fresh clone: release 1.1 layout SIGNOFF PASS 31 (16 project checks passed; detours and views-timing listed) and the change SIGNOFF PASS 32 (8 passed; views-timing listed); exit 0 after 7099 s
release_1_2_bars,2026-12-24,a70cba5,finish,0.511,0.000,0.075,,0,2214141,signoff run signoff/outhaul_sync.toml --release -j 4 in the development build: SIGNOFF PASS 31 in 5395 s
eco1_release_oom,2026-12-24,a70cba5,eco,,,,,,,signoff run of the change with --release on 4 jobs beside the clean run: killed by the out-of-memory killer after 2860 s (its score set to go first)
eco1_release,2026-12-24,a70cba5,eco,0.511,0.000,0.075,,0,2214141,signoff run signoff/outhaul_sync_eco1.toml --release -j 10 in the development build (its ECO DEF equal to the clean clone's): SIGNOFF PASS 32 in 3506 s
eco1_views_second_map,2026-12-24,882b09c,eco,,,,,,,timing models of the second mapping against release 1.1's: chan0_ready and sym0_valid clock-to-output moved by up to 0.36 ns (slow) through long wires on the run flags' copies
views_extraction_split,2026-12-24,a70cba5,views,,,,,,,flat views top on the finish stage's SPEF (slow and typical): scan_in[6] difference is 0.076 ns extraction and 0.000 ns model; model part at most 0.004 ns on every pair
views_extraction_tools,2026-12-24,a70cba5,views,,,,,,,routed DEF extracted by the router and by OpenROAD with the same rules: OpenROAD's SPEF body equals sign-off's; scan-in net behind scan_in[6] 0.442 ns Elmore in the router's and 0.504 ns in OpenROAD's
views_openroad,2026-12-24,9ee4b13,views,,,,,,,models on OpenROAD's extraction of release 1.1's DEF: views-timing largest difference 0.004 ns (was 0.075 ns); views-check and views-timing-bad pass
eco1_views_openroad,2026-12-24,9ee4b13,eco,,,,,,,models of revision 2 on OpenROAD's extraction: views-timing largest difference 0.004 ns; views-check and views-timing-bad pass; against release 1.1's models up to 0.127 ns (sym0_valid)
release_1_3_bars_oom,2026-12-24,9ee4b13,finish,,,,,,,"signoff run signoff/outhaul_sync.toml --release -j 4 in the development build beside the clean run: killed by the out-of-memory killer after 2791 s (its score set to go first), with every group finished so far passing"
release_1_3,2026-12-25,9ee4b13,finish,0.511,0.000,0.075,,0,2214141,make signoff in a clean clone: SIGNOFF PASS 31 and 32 for release 1.1's layout and revision 2; project checks 17 passed and 1 listed (detours) and 9 passed; views-timing 0.004 ns against 0.015 ns; exit 0 in 8360 s
mutant_readback_unit,2026-12-24,2746ea9,function,,,,,,,equivalence checker on mutant 0 against the RTL at impulse_unit with hints through a ghost of the mutant's read-back word (job written by hand; from a reset; an x of the golden free; 4 threads): equivalent exit 0 in 42 s
mutant_readback_top,2026-12-24,2746ea9,function,,,,,,,the same hints at outhaul_sync (both clocks and resets; scan_en 0): undecided exit 2 after 1500 s; RTL to ghost proved; all 64648 goals of the ghost to mutant relation proved but the link open
mutant_readback_top_unset,2026-12-24,2746ea9,function,,,,,,,the same with registers without a reset chosen after the reset: undecided exit 2 after 900 s
mutant_readback_unit_make,2026-12-24,a747ad1,function,,,,,,,make mutant-readback-proof: equivalent exit 0; 53 s with the references and 48 s in the checker
mutant_readback_weak,2026-12-24,a747ad1,function,,,,,,,make mutant-readback-proof-bad (hints without the idle invariant): undecided exit 2 after the 600 s budget as required; 595 s
release_1_3_bars,2026-12-25,9ee4b13,finish,0.511,0.000,0.075,,0,2214141,signoff run signoff/outhaul_sync.toml --release -j 10 in the clean clone after its make signoff: SIGNOFF PASS 31 in 3150 s
eco1_release_1_3,2026-12-25,9ee4b13,eco,0.511,0.000,0.075,,0,2214141,signoff run signoff/outhaul_sync_eco1.toml --release -j 10 in the clean clone after the base --release run: SIGNOFF PASS 32 in 2911 s
ci_b933d67,2026-12-25,b933d67,ci,,,,,,,".ci/run in a fresh clone with an empty HOME, alone on the machine: passed in 1468 s; ci-eco 96 s, ci-layout 1209 s, ci-function 912 s"
mutant_readback_main,2026-12-25,a849467,function,,,,,,,make mutant-readback-proof in the development build after the proof joined main: equivalent exit 0 in 38 s
mutant_readback_weak_main,2026-12-25,a849467,function,,,,,,,make mutant-readback-proof-bad in the development build: undecided exit 2 after the 600 s budget (595 s wall); the bad case passes
mutant_reset_first,2026-12-25,d186e78,function,,,,,,,equivalence checker on mutant 93 against the RTL in a first wrapper of the top (axi_clk from a falling-edge flop and an AND; reset rule clocked by clk gated with the pin; units as boxes; no hints; wrapper and lists in the build folder): undecided exit 2 after 300 s; no relation between the registers; u_axi_reset_core first stage's clear differs
mutant_reset_unseen,2026-12-25,d186e78,function,,,,,,,the same wrapper with the ghost chain and hints and registers without a reset required to stay unseen: not equivalent exit 1 (the RTL alone shows its power-up) in 23 s
mutant_reset_coupled,2026-12-25,d186e78,function,,,,,,,the same with a rule whose flag was cleared by logic of the pin and its count and paired registers without a reset powering up alike: undecided exit 2 after the 420 s budget; invariants and register file goals not decided
mutant_reset_long,2026-12-25,d186e78,function,,,,,,,the final wrapper (axi_clk through the kit's clock gate; rule of 7 clk and 3 axi_clk edges) with an earlier set of invariants and a 900 s budget: undecided exit 2 (no relation between the registers) after 862 s; RTL to ghost proved
mutant_reset_short_plain,2026-12-25,d186e78,function,,,,,,,the final wrapper with RESET_EDGES=1 and no hints: not equivalent exit 1 in 125 s; difference at the impulse unit's step_request pin
mutant_reset_proof,2026-12-25,030a526,function,,,,,,,the equivalence script of tools/ on mutant 93 in mutant_reset_env through the ghost and hints (from a reset; paired registers without a reset powering up alike; units as boxes; test_mode and scan_en 0; 4 threads): undecided exit 2 at the 480 s budget (474 s wall; 2293 s CPU; 0.7 GB); RTL to ghost proved; ghost to mutant 2843 of 2951 goals proved and the rest not decided; no trace
mutant_reset_proof_short,2026-12-25,030a526,function,,,,,,,the same job with RESET_EDGES=1: not equivalent exit 1 in 102 s (167 s CPU; 0.9 GB); difference at u_block.u_impulse.step_request in frame 25917 after a reset over one clk edge
mutant_readback_boxes,2026-12-25,42d8b2a,function,,,,,,,make mutant-readback-proof after the equivalence script took EQ_BOXES and EQ_UNSET (both unset there): equivalent exit 0 in 37 s
channel_loop_east_open,2026-12-25,d186e78,place,0.59,0.00,,,,,"trial (uncommitted): loop macro beside the east 512x64, east end open; 198 nets with a macro in the way, 22 detours predicted at 2.5"
channel_loop_shadow,2026-12-25,d186e78,place,0.59,0.00,,,,,"trial (uncommitted): the same with the hard shadow over the loop macro; 176 in the way, 5 predicted; control logic drawn over the shadow"
channel_loop_top,2026-12-25,d186e78,place,-3.56,-16.78,,,,,"trial (uncommitted): loop macro top-aligned with the 512x64s; 173 in the way, 9 predicted; control read-back paths far"
channel_west_rows,2026-12-25,d186e78,place,0.28,,,,,,"trial (uncommitted): the same, middle of the west channel stretch kept clear with 10 rows at each side; 182 in the way, 32 predicted"
channel_lane1_band35,2026-12-25,d186e78,place,0.29,,,,,,"trial (uncommitted): the same with the lane 1 band at 35%; 176 in the way, 25 predicted"
channel_cleared,2026-12-25,d186e78,finish,0.466,0.000,0.076,,0,,"trial (uncommitted, later 65a1481): both stretches under the upper row kept clear; placed 67 in the way, 0 predicted, WNS -0.08 after placement; routed detours 1"
channel_loop_mx,2026-12-25,d186e78,finish,0.562,0.000,0.083,,0,,"trial (uncommitted): loop macro beside the east 512x64 in MX, west stretch kept clear; placed 63 in the way; routed detours 10 round the loop macro"
channel_context_density,2026-12-25,d186e78,place,-16.96,,,,,,trial (uncommitted): cleared stretches and cells between the lane state macros held to 55%; the placer raised its density to 0.75; 413 in the way
channel_cleared_seed2,2026-12-25,d186e78,finish,0.655,0.000,0.074,,0,,"seed 2 of channel_cleared: 29 in the way placed, routed detours 0"
channel_cleared_seed3,2026-12-25,d186e78,finish,0.493,0.000,0.078,,0,,"seed 3 of channel_cleared: 27 in the way placed, routed detours 2 (short nets between the lane state macros)"
reroute_detour_test,2026-12-25,d186e78,finish,,,,,0,,"the one detoured net of channel_cleared routed again alone on the finished database: 164.6 to 65.9 um, no violation"
seed1_c4c2ff0,2026-12-25,c4c2ff0,finish,0.513,0.000,0.101,,0,,"release 1.4 layout, sign-off --only parasitics,slack: detours 0 (1 routed again); correlation-signoff fails 1 of 500 (+0.686 ns at u_phase_ref.z_current[11]); on global routes +0.182 ns"
seeds2_c4c2ff0,2026-12-25,c4c2ff0,finish,0.703,0.000,0.104,,0,,"seed 2, sign-off --only parasitics,slack: detours 0; correlation-signoff fails 4 of 500 (+0.267 ns); on global routes +0.169 ns, none over"
seeds3_c4c2ff0,2026-12-25,c4c2ff0,finish,0.549,0.000,0.097,,0,,"seed 3, sign-off --only parasitics,slack: detours 0 (2 routed again); correlation-signoff fails 1 of 500 (+0.389 ns); on global routes +0.225 ns, none over"
eco1_on_1_4,2026-12-25,bf9c693,eco,0.507,0.000,0.076,,0,,"ECO 1 stage on release 1.4 after four base names were matched again: 33 spares in clusters 38 to 42, 50 of 81 touched nets routed again; sign-off --only equiv 6 of 6"
record_base_1_4,2026-12-25,f7e5576,finish,0.513,0.000,0.101,,0,2213534,"signoff run --record --only placement,routing,power,slack,constrained of release 1.4 in the development build: wire 7270840 um, power 152.46 mW"
record_eco1_1_4,2026-12-25,f7e5576,eco,0.511,0.000,0.101,,0,2213534,"the same for revision 2 on release 1.4: wire 7279720 um, power 152.44 mW"
gr_seed1,2026-12-25,03624f1,finish,0.490,0.000,0.060,,0,,"trial (uncommitted): tree stage repairs on global-route parasitics, seed 1; sign-off --only parasitics,slack; tree estimate on global routes +0.089 ns at worst, none over"
gr_seed2,2026-12-25,03624f1,finish,0.679,0.000,0.100,,0,,"the same, seed 2: 3 of 500 over, +0.414 ns at scan_out[11], whose chain-end buffer shift hold repair shrank from buf_4 to buf_1"
gr_seed3,2026-12-25,03624f1,finish,0.480,0.000,0.096,,0,,"the same, seed 3: -0.217 ns at worst, none over"
gr_keep_seed1,2026-12-25,03624f1,finish,0.486,0.000,0.056,,0,,"trial (uncommitted, as 8202d16): also the buffers behind each output port buffer kept; -0.315 ns at worst, none over; detours 0"
gr_keep_seed2,2026-12-25,03624f1,finish,0.704,0.000,0.102,,0,,"the same, seed 2: +0.066 ns at worst, none over; detours 0"
gr_keep_seed3,2026-12-25,03624f1,finish,0.479,0.000,0.091,,0,,"the same, seed 3: -0.294 ns at worst, none over; detours 0"
eq_final_1_4,2026-12-25,03624f1,finish,,,,,,,"make equivalence and equivalence-bad on release 1.4's routed netlist in the development build (routed DEF equal to release_1_4's): equivalent in two steps (replace, strict); the changed netlist fails (exit 2)"
candidate_8202d16_seed1,2026-12-25,8202d16,finish,0.486,0.000,0.056,,0,,"the candidate commit built at seed 1 (4 threads), sign-off --only parasitics,slack: slacks equal to gr_keep_seed1; make detours passes; make correlation-signoff passes (setup -0.315 ns, hold +0.000 ns at worst)"
release_1_4,2026-12-25,03624f1,finish,0.513,0.000,0.101,,0,2213534,"make signoff in a fresh clone: exit 0 in 7152 s; release 1.4 SIGNOFF PASS 31 (project checks 19 passed, 1 listed: correlation-signoff; detours pass) and revision 2 SIGNOFF PASS 32 (frozen 0 changes, 81 nets rerouted; project checks 9 passed)"
release_1_4_bars,2026-12-25,03624f1,finish,0.513,0.000,0.101,,0,2213534,"signoff run signoff/outhaul_sync.toml --release -j 5 in the clean clone after its make signoff, beside eco1_release_1_4: SIGNOFF PASS 31 in 3837 s"
eco1_release_1_4,2026-12-25,03624f1,eco,0.511,0.000,0.101,,0,2213534,"signoff run signoff/outhaul_sync_eco1.toml --release -j 5 in the clean clone, beside release_1_4_bars: SIGNOFF PASS 32 in 4039 s"
eco_layout_1_5,2026-12-25,337e396,eco,0.463,0.000,0.113,,0,,"make eco-layout THREADS=4 on release 1.5's development build (seed 1): revision 2's 33 gates on 33 spares in 5 clusters, 50 of 81 touched nets routed again with 0 violations; stage timing setup +0.463 ns, hold +0.036 ns (fast)"
eco1_equiv_1_5,2026-12-25,337e396,eco,,,,,,,signoff run signoff/outhaul_sync_eco1.toml --only equiv -j 2 on revision 2 over release 1.5: PASS 6 of 6 in 203 s
release_1_5_seed1,2026-12-25,337e396,finish,0.486,0.000,0.056,,0,2238820,"development build of release 1.5 at seed 1 (the build of candidate_8202d16_seed1, whose flow files equal 337e396's, so make finish found every stage current): make correlation-signoff passes (setup -0.315 ns, hold +0.000 ns at worst); make detours 0"
release_1_5_seed2,2026-12-25,337e396,finish,0.704,0.000,0.102,,0,,"337e396 built at placement seed 2 (4 threads), sign-off --only parasitics,slack -j 3: make correlation-signoff passes (setup +0.066 ns at fft_strip_ens[2], hold -0.005 ns at worst, none over); make detours 0"
release_1_5_seed3,2026-12-25,337e396,finish,0.479,0.000,0.091,,0,,"337e396 built at placement seed 3 (4 threads), sign-off --only parasitics,slack -j 3: make correlation-signoff passes (setup -0.294 ns, hold -0.027 ns at worst, none over); make detours 0"
record_base_1_5,2026-12-25,b272c69,finish,0.486,0.000,0.056,,0,2238820,"signoff run --record --only placement,routing,power,slack,constrained -j 4 of release 1.5 in the development build: wire 7373950 um, power 153.08 mW, 5 passed"
record_eco1_1_5,2026-12-25,b272c69,eco,0.485,0.000,0.056,,0,2238820,"the same for revision 2 on release 1.5: wire 7382790 um, power 153.06 mW, 5 passed"
mutant_readback_top_control,2026-12-25,337e396,function,,,,,,,"mutant 0 at outhaul_sync with the read-back hints moved into u_impulse and sync_lane phase_ref axi_control as boxes (both clocks and resets; scan_en 0; 3 threads, not pinned): equivalent in 33 s (98 s CPU; 0.5 GB); 10 boxes with the SRAMs"
mutant_readback_top_lanes,2026-12-25,337e396,function,,,,,,,the same with sync_lane and phase_ref as boxes only (AXI ports compared): equivalent in 27 s (56 s CPU; 0.4 GB); 9 boxes with the SRAMs
mutant_readback_top_weak,2026-12-25,337e396,function,,,,,,,"the same without the idle invariant and a 300 s budget, not pinned: undecided at the budget (296 s wall; 1956 s CPU on a job of 3 threads, so more than three cores)"
mutant_readback_top_make,2026-12-25,246e26e,function,,,,,,,make mutant-readback-top-proof (targets as committed in 759c900; 3 threads held to three cores): equivalent in 29 s; the target passes
mutant_readback_top_make_bad,2026-12-25,246e26e,function,,,,,,,make mutant-readback-top-proof-bad (idle invariant dropped): undecided at the 300 s budget (298 s wall; 836 s CPU); the bad case passes
mutant_readback_unit_boxes_tools,2026-12-25,759c900,function,,,,,,,make mutant-readback-proof after the verdict lines moved into the tools make include: equivalent; the target passes
mutant_reset_counted,2026-12-25,759c900,function,,,,,,,mutant 93 in a trial wrapper whose counts follow the block's own reset (not kept) with the twelve invariants and a 780 s budget (3 threads held to three cores): undecided at the budget (2256 s CPU; 0.8 GB); 2843 of 2951 step goals proved and bridge_response[0] not shown
mutant_reset_control,2026-12-25,759c900,function,,,,,,,the same job with the RTL in place of the mutant (trial wrapper): equivalent in 3 s; both links and the twelve invariants proved
mutant_reset_control_pin,2026-12-25,759c900,function,,,,,,,the RTL in place of the mutant in the committed wrapper with the same hints: equivalent in 3 s
mutant_reset_core_only,2026-12-25,759c900,function,,,,,,,mutant 93 with only the four core-side invariants (120 s budget): undecided; bridge_response[0] not shown
mutant_reset_one_inv,2026-12-25,759c900,function,,,,,,,only the core synchronizer invariant (100 s): undecided; bridge_response[0] false under the weaker relation
mutant_reset_window,2026-12-25,759c900,function,,,,,,,the twelve invariants and the two second stages stated equal outside idle and acknowledge (100 s): undecided; bridge_response[0] not shown
mutant_reset_same,2026-12-25,759c900,function,,,,,,,the two second stages stated equal everywhere (false; 60 s): undecided; the same
mutant_reset_cutpoints,2026-12-25,759c900,function,,,,,,,cut points on low_value unit_read_data bridge_address decode_response (120 s): undecided; the same
mutant_reset_cuts,2026-12-25,759c900,function,,,,,,,cut points on take_request next_state answer_due (120 s): undecided; next_state and answer_due not the same in the two designs
mutant_reset_cross_two,2026-12-25,759c900,function,,,,,,,state and orphan stated equal in the ghost and the mutant (120 s): undecided; those invariants proved and the pairs open
mutant_reset_cross,2026-12-25,759c900,function,,,,,,,all seven registers of the cluster stated equal in the ghost and the mutant (150 s): undecided; 2857 of 2965 step goals proved and the pairs open
mutant_reset_maps,2026-12-25,759c900,function,,,,,,,the cluster mapped onto the ghost's registers (120 s): undecided; the same
mutant_reset_maps_cross,2026-12-25,759c900,function,,,,,,,mappings and equal-register invariants together (150 s): undecided; the same
mutant_reset_renamed,2026-12-25,759c900,function,,,,,,,the ghost's cluster renamed and mapped from the RTL and stated equal to the mutant's (150 s): undecided; RTL to ghost proved; first open goal at lane 1's freq_write pin
mutant_reset_cross_false,2026-12-25,759c900,function,,,,,,,a false invariant across the designs added (100 s): left open; undecided
mutant_reset_steps,2026-12-25,759c900,function,,,,,,,a step budget of 10^9: undecided when the step budget ran out after 36 s
mutant_reset_search_moved,2026-12-25,759c900,function,,,,,,,the search for moved registers only: undecided after 1 s (registers did not move like gates)
mutant_reset_search_points,2026-12-25,759c900,function,,,,,,,one sweep over compare points: refused beside hints
mutant_reset_race_hold,2026-12-25,759c900,function,,,,,,,"an edge never taken as a clear ends, for the diagnosis only (150 s): undecided; bridge_response[0] not shown"
mutant_readback_top_make_bad_swapped,2026-12-25,464a9f8,function,,,,,,,"make mutant-readback-top-proof-bad with the full top hints copied over the weakened file: equivalent in 25 s, so the bad case fails as it must"
mutant_readback_top_make_swapped,2026-12-25,464a9f8,function,,,,,,,"make mutant-readback-top-proof with the weakened hints copied over its own: undecided at the 300 s budget, so the proof target fails as it must"
mutant_readback_top_make_again,2026-12-25,464a9f8,function,,,,,,,make mutant-readback-top-proof with its own hints restored: equivalent in 28 s; passes
mutant_reset_regs_job,2026-12-25,7d2ece5,function,,,,,,,"a job of control_regs with the core reset synchronizer, a request flop cleared by the core reset and the RTL, mutant and ghost forms of u_axi_reset_core (scratch wrapper, not kept): hints leave bridge_response[0] open; the checker's own search then finds the small designs equivalent in 11 s"
mutant_reset_regs_control,2026-12-25,7d2ece5,function,,,,,,,the same small job with the RTL as candidate: equivalent through the hints
mutant_reset_regs_take,2026-12-25,7d2ece5,function,,,,,,,the small job with core_axi_rst_n read by take_request alone and the payload loaded every cycle: hints leave state[0] open
mutant_reset_regs_take_race_hold,2026-12-25,7d2ece5,function,,,,,,,the same with no edge taken as a clear ends (a weakening the verdict names; diagnosis only): equivalent through the hints
mutant_reset_regs_race_hold,2026-12-25,7d2ece5,function,,,,,,,the whole small job with no edge taken as a clear ends (diagnosis only): equivalent through the hints
mutant_reset_race_hold_cleared,2026-12-25,7d2ece5,function,,,,,,,the block's job of mutant 93 with no edge taken as a clear ends and the cleared registers stated during the core reset (150 s): undecided; bridge_response[0] not shown
mutant_reset_control_hold,2026-12-25,c754032,function,,,,,,,the RTL in place of mutant 93 in the committed wrapper with no edge taken as a clear ends (diagnosis only): equivalent in 4 s through the hints
mutant_reset_quiet_bus,2026-12-25,eb561b8,function,,,,,,,the block job of mutant 93 with axi_awvalid axi_arvalid axi_wvalid held at 0 (diagnosis only; 120 s): undecided; bridge_response[0] not shown
mutant_reset_quiet_bus_hold,2026-12-25,c754032,function,,,,,,,the same with no edge taken as a clear ends (150 s): undecided; bridge_response[0] not shown
pins_after_blockages,2026-12-25,58a69d6,floorplan,,,,,,,"trial, not committed: the floorplan hook with the two soft blockages under the upper row laid after place_pins; 442 of 442 pins in release 1.1's place and layer (views/outhaul_sync.lef of a0dad7d), against 144 for release 1.4 and 1.5"
mutant_readback_top_main,2026-12-25,55b1c79,function,,,,,,,"make mutant-readback-top-proof on main after the merge, on cores 9 to 11: equivalent, 30 s"
mutant_readback_top_bad_main,2026-12-25,55b1c79,function,,,,,,,"make mutant-readback-top-proof-bad on main, on cores 9 to 11: undecided at the 300 s budget as required (exit 2), 299 s wall, 2.8 cores on average"
mutant_chain_control,2026-12-25,8127a27,function,,,,,,,"set-up check of the chain jobs: the RTL against itself through the ghost design in the wrapper with the committed hints (3 threads on three cores): equivalent in 5 s"
mutant_chain_link1_first,2026-12-25,8127a27,function,,,,,,,"first link of mutant 93's chain, RTL to the selecting design through the ghost, its copy of the mutant's stages left to pair by name (240 s budget): undecided at 219 s; that copy without a partner; 2847 of 2955 step goals proved"
mutant_chain_link1,2026-12-25,8127a27,function,,,,,,,"RTL to the selecting design with tests/cases/mutant_axi_reset_first_stage_select.lec (240 s): undecided at the budget (235 s); 2847 of 2955 step goals proved; the register file's cluster and the twelve invariants not decided"
mutant_chain_link2,2026-12-25,8127a27,function,,,,,,,"second link, selecting design to mutant 93 with the committed hints and the selecting design as middle (240 s): undecided at the budget (241 s); 2843 of 2951 step goals proved; the same cluster not decided"
mutant_chain_link1_plain,2026-12-25,8127a27,function,,,,,,,"diagnosis: the selecting design with the RTL's level in both arms, first link: equivalent in 5 s"
mutant_chain_link1_no_handshake,2026-12-25,8127a27,function,,,,,,,"diagnosis: the selection without the handshake_rst_n term, first link (20 s and the one-step listing): undecided; the same cluster false under the relation"
mutant_chain_link1_hold,2026-12-25,8127a27,function,,,,,,,"diagnosis: one-step listing of the first link with no edge taken as a clear ends: the same open goals"
mutant_chain_link1_sync_rule,2026-12-25,8127a27,function,,,,,,,"diagnosis: a wrapper copy whose rule flop is cleared on the clock edge (not kept), first link and the ghost against itself (20 s and 60 s): not conclusive, as registers of the rule no longer pair by name and the eight invariants shown before are not"
mutant_chain_self,2026-12-25,8127a27,function,,,,,,,"the ghost design against itself through the ghost with the twelve invariants: equivalent in 4 s with the hints credited; the one-step listing shows all twelve not shown (2927 of 2951 goals)"
mutant_chain_self_false,2026-12-25,8127a27,function,,,,,,,"the same with a false invariant added (core_live always high): equivalent in 3 s with the hints credited, so invariants a link does not need are passed over"
mutant_chain_self_subsets,2026-12-25,8127a27,function,,,,,,,"about 40 one-step listings of the ghost against itself with the invariants added one at a time: lines 1 3 and 7 to 12 of the hint file shown together; adding any of lines 2 4 5 6 leaves none shown; the same with no edge taken as a clear ends; three more invariants on registers held in their clear shown only with no edge taken"
mutant_chain_self_gate_enable,2026-12-25,8127a27,function,,,,,,,"diagnosis: one-step listing with the kit's clock gate read as an enable, with and without an edge taken as a clear ends: all twelve not shown"
mutant_chain_self_clock_keyed,2026-12-25,8127a27,function,,,,,,,"sixteen invariants keyed on the core count and the AXI clock's toggle flop (inductive in the Yosys model with a late clear) in one-step listings: five shown together"
mutant_chain_model,2026-12-25,8127a27,function,,,,,,,"Yosys model of the ghost design in the wrapper (units cut out; clock gate as latch and AND; one fast clock; not kept): SAT proves the twelve invariants inductive over one clk period in under 1 s, also with reset pins free every half period and a free gate enable; with one invariant left out of the assumption a counterexample comes at once"
mutant_chain_two_middles,2026-12-25,8127a27,function,,,,,,,"one-step listing of a hint file with two middle designs in one chain (ghost and a copy of it): all three links proved, so the checker takes a chain of two"
mutant_chain_lemma_probe,2026-12-25,8127a27,function,,,,,,,"diagnosis: hint lines that state each invariant's next value under all twelve as goals of their own: states printed for several of them, one with test_mode high although the job holds it at 0, so these states were not used"
mutant_chain_model_races,2026-12-25,8127a27,function,,,,,,,"the Yosys model of mutant_chain_model with every clear's end delayed by half a period (no flop takes the edge at which its clear ends) and with a free choice per flop at each such edge; reset pins free every half period: the twelve invariants inductive in both (SAT; not kept)"
mutant_chain_self_clears,2026-12-25,8127a27,function,,,,,,,"about 40 one-step listings of the ghost against itself with invariants on registers held in their clears: with no edge taken as a clear ends (diagnosis only) 20 shown together (the eight and clear facts of the core and AXI sides); the AXI side quiet after the release not shown; with edges taken either way the AXI rule's clear of its synchronizer not shown"
release_1_5_bars_oom,2026-12-25,58a69d6,finish,,,,,,,"signoff run signoff/outhaul_sync.toml --release -j 5 in the clean clone, started beside the revision 2 part of make signoff and a run of the kit's extra DRC rules: ended by the kernel's out-of-memory killer after 1026 s (its oom score raised on purpose), 10 checks passed until then; run again as release_1_5_bars"
extra_drc_1_5,2026-12-25,58a69d6,finish,,,,,,,"signoff run --only drc -j 1 with a scratch copy of signoff/outhaul_sync.toml that sets [decks] extra_rules = true, on release 1.5's development build: stopped by hand after 1 h 45 min with no result, to free memory for the release runs; the kit's extra rules stay not run"
eq_final_1_5,2026-12-25,0b5c9aa,finish,,,,,,,"make equivalence and equivalence-bad with CI's settings (routed netlist, scan_out removed) on release 1.5's routed netlist in the development build (routed DEF equal to release_1_5's): equivalent in two steps (replace, strict) in 46 s; the changed netlist fails (exit 2) with the changed gate _133836_ named as the suspect, 145 s"
release_1_5,2026-12-25,58a69d6,finish,0.486,0.000,0.056,,0,2238821,"make signoff in a fresh clone: 9267 s, both status files 0; release 1.5 SIGNOFF PASS 31 (project checks 20 passed, none listed; correlation-signoff and detours pass) and revision 2 SIGNOFF PASS 32 (frozen 0 changes, 81 nets rerouted; project checks 9 passed)"
release_1_5_bars,2026-12-25,58a69d6,finish,0.486,0.000,0.056,,0,2238821,"signoff run signoff/outhaul_sync.toml --release -j 5 in the clean clone, beside the end of its make signoff and then beside eco1_release_1_5: SIGNOFF PASS 31 in 4737 s"
eco1_release_1_5,2026-12-25,58a69d6,eco,0.485,0.000,0.056,,0,2238821,"signoff run signoff/outhaul_sync_eco1.toml --release -j 5 in the clean clone after its make signoff, beside release_1_5_bars: SIGNOFF PASS 32 in 4214 s"
ci_fbad3ec,2026-12-25,fbad3ec,finish,,,,,,,".ci/run in a fresh clone with an empty HOME, alone on the machine: passed in 1847 s, 47 s over the aim of 1800 s; parts: function 891 s, place 72 s, floorplan 93 s, early 206 s, finish 188 s, eco 97 s, equivalence 293 s, layout 1574 s (from 261 to 1835 s)"
mutant_cluster_first,2026-12-25,0ffa479,function,,,,,,,"the equivalence script of tools/ on mutant 93 in a first form of mutant_axi_reset_cluster (request gated by core_rst_n and a copy of the handshake reset; test_mode free; paired registers without a reset powering up alike; 3 threads on three cores): not equivalent exit 1 in 2 s; the trace switches test_mode so that core_rst_n rises with a clk edge, which request_seen takes as its clear ends"
mutant_cluster_handshake,2026-12-25,0ffa479,function,,,,,,,"the same with the request gated by the copy of the handshake reset alone: not equivalent exit 1 in 2 s; test_mode switches twice so that core_rst_n is low for one frame between two edges, which the copy never sees"
mutant_cluster_handshake_scan0,2026-12-25,0ffa479,function,,,,,,,"the same with test_mode held at 0: undecided exit 2 at its 300 s budget, no relation found"
mutant_cluster_handshake_hints,2026-12-25,0ffa479,function,,,,,,,"the same through a ghost design with four invariants: undecided exit 2 at 300 s; the checker's one-step listing names the copy of the handshake reset as differing between the ghost and the mutant"
mutant_cluster_scan0,2026-12-25,0ffa479,function,,,,,,,"mutant_axi_reset_cluster with the two-stage request gate, test_mode held at 0, no hints: equivalent exit 0 in 13 s"
mutant_cluster,2026-12-25,0ffa479,function,,,,,,,"the same with test_mode free: equivalent exit 0 in 3 s (working tree of 85012cb)"
mutant_cluster_make,2026-12-25,85012cb,function,,,,,,,"make mutant-reset-cluster-proof in the development build: equivalent exit 0 in 4 s; make mutant-reset-cluster-proof-bad (gate open in both designs): not equivalent exit 1 in 3 s"
mutant_cluster_swapped,2026-12-25,85012cb,function,,,,,,,"make mutant-reset-cluster-proof with the open gate in place of the gate: FAIL (not equivalent exit 1); make mutant-reset-cluster-proof-bad with the gate in place of the open one: FAIL (equivalent exit 0)"
request_gate_invariant,2026-12-25,85012cb,function,,,,,,,"make mutant-invariants with the request gate's condition added: read-back, request and request gate conditions PROVED by ABC pdr from any start, 10 s; make mutant-invariants-bad: all three fail, the request gate with one-cycle resets asserted in frame 1041 by bmc3, 121 s"
release_1_6,2026-12-25,8f79f06,finish,0.486,0.000,0.056,,0,2238821,"make signoff in a fresh clone: 7432 s, exit 2; release 1.6 (layout and routed DEF equal to release 1.5's) SIGNOFF PASS 31, project checks 24 passed, none listed (mutant-reset-cluster-proof and its bad case among them); revision 2's sign-off ended by the out-of-memory killer after its crossings check, beside release_1_6_bars; its project checks 9 passed"
release_1_6_bars,2026-12-25,8f79f06,finish,0.486,0.000,0.056,,0,2238821,"signoff run signoff/outhaul_sync.toml --release -j 5 in the clean clone, beside revision 2's part of make signoff and then beside eco1_release_1_6: SIGNOFF PASS 31 in 4598 s"
eco1_release_1_6,2026-12-25,8f79f06,eco,0.485,0.000,0.056,,0,2238821,"signoff run signoff/outhaul_sync_eco1.toml --release -j 5 in the clean clone after its make signoff, beside release_1_6_bars until 18:27: SIGNOFF PASS 32 in 4564 s (frozen 0 changes, 81 nets rerouted)"
release_1_6_eco,2026-12-25,8f79f06,eco,0.485,0.000,0.056,,0,2238821,"make eco-signoff again in the clean clone of release_1_6, alone on the machine after both --release runs: base digest matched; revision 2 SIGNOFF PASS 32 (frozen 0 changes, 81 nets rerouted); project checks of eco1 9 passed, none listed; exit 0 in 3329 s"
