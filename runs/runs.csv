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
frozen,2026-12-23,3709ad8,finish,0.520,0.000,0.087,0,0,2162823,outline frozen; RTL 174d838; sign-off layout and timing groups all pass (setup 0.824 ns, hold 0.115 ns, IR 0.20%)
