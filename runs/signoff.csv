name,figure,value
outhaul_sync,bench_lane_msps,111
outhaul_sync,bench_latency_cycles,14
outhaul_sync,bench_window_end_ns,297549
outhaul_sync,bench_window_start_ns,27279.3
outhaul_sync,cell_area_um2,2.2411e+06
outhaul_sync,core_area_um2,5.70726e+06
outhaul_sync,die_area_um2,5.78169e+06
outhaul_sync,excepted_endpoints,1
outhaul_sync,exceptions,4
outhaul_sync,hold_slack_ns,0.07309
outhaul_sync,max_delays_ns,18.009
outhaul_sync,period_ns,9.009
outhaul_sync,power_mw,152.998
outhaul_sync,setup_slack_ns,0.79438
outhaul_sync,synth_cells,128681
outhaul_sync,timed_endpoints,87586
outhaul_sync,wire_length_um,7.28199e+06
outhaul_sync_eco1,bench_lane_msps,111
outhaul_sync_eco1,bench_latency_cycles,14
outhaul_sync_eco1,bench_window_end_ns,297549
outhaul_sync_eco1,bench_window_start_ns,27279.3
outhaul_sync_eco1,cell_area_um2,2.23882e+06
outhaul_sync_eco1,core_area_um2,5.70726e+06
outhaul_sync_eco1,die_area_um2,5.78169e+06
outhaul_sync_eco1,excepted_endpoints,1
outhaul_sync_eco1,exceptions,4
outhaul_sync_eco1,hold_slack_ns,0.056294
outhaul_sync_eco1,max_delays_ns,18.009
outhaul_sync_eco1,period_ns,9.009
outhaul_sync_eco1,power_mw,153.06
outhaul_sync_eco1,setup_slack_ns,0.485164
outhaul_sync_eco1,synth_cells,128603
outhaul_sync_eco1,timed_endpoints,87550
outhaul_sync_eco1,wire_length_um,7.38279e+06
