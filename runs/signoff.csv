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
