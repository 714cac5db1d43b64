name,figure,value
kura_fcrx,bench_cycles,15145
kura_fcrx,bench_msps,750
kura_fcrx,cell_area_um2,9524.17
kura_fcrx,core_area_um2,31103.8
kura_fcrx,die_area_um2,31886.5
kura_fcrx,excepted_endpoints,4711
kura_fcrx,exceptions,7
kura_fcrx,hold_slack_ns,0.007069
kura_fcrx,max_delays_ns,4.5
kura_fcrx,period_ns,1
kura_fcrx,power_mw,99.8108
kura_fcrx,setup_slack_ns,0.038271
kura_fcrx,synth_cells,52383
kura_fcrx,timed_endpoints,53362
kura_fcrx,wire_length_um,454688
kura_fcrx_900ps,bench_cycles,15153
kura_fcrx_900ps,bench_msps,750
kura_fcrx_900ps,cell_area_um2,10421.1
kura_fcrx_900ps,core_area_um2,32998
kura_fcrx_900ps,die_area_um2,33804
kura_fcrx_900ps,excepted_endpoints,4741
kura_fcrx_900ps,exceptions,7
kura_fcrx_900ps,grade_msps,833.333
kura_fcrx_900ps,hold_slack_ns,0.006854
kura_fcrx_900ps,max_delays_ns,4.5
kura_fcrx_900ps,period_ns,0.9
kura_fcrx_900ps,power_mw,87.8435
kura_fcrx_900ps,setup_slack_ns,0.039045
kura_fcrx_900ps,synth_cells,57454
kura_fcrx_900ps,timed_endpoints,58658
kura_fcrx_900ps,wire_length_um,436731
kura_fcrx_900ps_compact,bench_active_contexts,16
kura_fcrx_900ps_compact,bench_cycles,15153
kura_fcrx_900ps_compact,bench_msps,750
kura_fcrx_900ps_compact,cell_area_um2,10335.6
kura_fcrx_900ps_compact,core_area_um2,29492.3
kura_fcrx_900ps_compact,die_area_um2,30254.5
kura_fcrx_900ps_compact,excepted_endpoints,5003
kura_fcrx_900ps_compact,exceptions,7
kura_fcrx_900ps_compact,grade_msps,833.333
kura_fcrx_900ps_compact,hold_slack_ns,0.009033
kura_fcrx_900ps_compact,max_delays_ns,4.5
kura_fcrx_900ps_compact,period_ns,0.9
kura_fcrx_900ps_compact,power_mw,88.6847
kura_fcrx_900ps_compact,setup_slack_ns,0.051436
kura_fcrx_900ps_compact,synth_cells,57000
kura_fcrx_900ps_compact,timed_endpoints,58670
kura_fcrx_900ps_compact,wire_length_um,433018
kura_fcrx_900ps_eco2,bench_cycles,15153
kura_fcrx_900ps_eco2,bench_msps,750
kura_fcrx_900ps_eco2,cell_area_um2,10423
kura_fcrx_900ps_eco2,core_area_um2,32998
kura_fcrx_900ps_eco2,die_area_um2,33804
kura_fcrx_900ps_eco2,excepted_endpoints,5003
kura_fcrx_900ps_eco2,exceptions,7
kura_fcrx_900ps_eco2,grade_msps,833.333
kura_fcrx_900ps_eco2,hold_slack_ns,0.006854
kura_fcrx_900ps_eco2,max_delays_ns,4.5
kura_fcrx_900ps_eco2,period_ns,0.9
kura_fcrx_900ps_eco2,power_mw,87.849
kura_fcrx_900ps_eco2,setup_slack_ns,0.039045
kura_fcrx_900ps_eco2,synth_cells,57000
kura_fcrx_900ps_eco2,timed_endpoints,58670
kura_fcrx_900ps_eco2,wire_length_um,436804
kura_fcrx_c32,bench_active_contexts,32
kura_fcrx_c32,bench_cycles,15541
kura_fcrx_c32,bench_msps,750
kura_fcrx_c32,cell_area_um2,11493.4
kura_fcrx_c32,core_area_um2,29492.3
kura_fcrx_c32,die_area_um2,30254.5
kura_fcrx_c32,excepted_endpoints,8205
kura_fcrx_c32,exceptions,7
kura_fcrx_c32,grade_msps,833.333
kura_fcrx_c32,hold_slack_ns,0.008136
kura_fcrx_c32,max_delays_ns,4.5
kura_fcrx_c32,period_ns,0.9
kura_fcrx_c32,power_mw,87.9743
kura_fcrx_c32,setup_slack_ns,0.038053
kura_fcrx_c32,synth_cells,62925
kura_fcrx_c32,timed_endpoints,65074
kura_fcrx_c32,wire_length_um,491583
kura_fcrx_eco1,bench_cycles,15145
kura_fcrx_eco1,bench_msps,750
kura_fcrx_eco1,cell_area_um2,9524.17
kura_fcrx_eco1,core_area_um2,31103.8
kura_fcrx_eco1,die_area_um2,31886.5
kura_fcrx_eco1,excepted_endpoints,4729
kura_fcrx_eco1,exceptions,7
kura_fcrx_eco1,hold_slack_ns,0.007103
kura_fcrx_eco1,max_delays_ns,4.5
kura_fcrx_eco1,period_ns,1
kura_fcrx_eco1,power_mw,99.8108
kura_fcrx_eco1,setup_slack_ns,0.038271
kura_fcrx_eco1,synth_cells,52261
kura_fcrx_eco1,timed_endpoints,53363
kura_fcrx_eco1,wire_length_um,454677
