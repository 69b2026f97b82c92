name,figure,value
jet_finder-reva,bench_cycles_per_crossing,25
jet_finder-reva,bench_dropped_shares,0
jet_finder-reva,bench_latency_cycles,74
jet_finder-reva,bench_overflow_crossings,0
jet_finder-reva,bench_overflows_within_rate,0
jet_finder-reva,bench_steady_from_ns,1027
jet_finder-reva,bench_steady_to_ns,11057
jet_finder-reva,cell_area_um2,11519
jet_finder-reva,core_area_um2,27716
jet_finder-reva,die_area_um2,28483.5
jet_finder-reva,excepted_endpoints,832
jet_finder-reva,exceptions,12
jet_finder-reva,hold_slack_ns,0.00627
jet_finder-reva,max_delays_ns,10.998
jet_finder-reva,period_ns,0.998
jet_finder-reva,power_mw,92.2978
jet_finder-reva,setup_slack_ns,0.05165
jet_finder-reva,synth_cells,58220
jet_finder-reva,timed_endpoints,104793
jet_finder-reva,wire_length_um,497309
jet_finder-revb,bench_cycles_per_crossing,25
jet_finder-revb,bench_dropped_shares,0
jet_finder-revb,bench_latency_cycles,74
jet_finder-revb,bench_overflow_crossings,0
jet_finder-revb,bench_overflows_within_rate,0
jet_finder-revb,bench_steady_from_ns,1027
jet_finder-revb,bench_steady_to_ns,11057
jet_finder-revb,cell_area_um2,11513.3
jet_finder-revb,core_area_um2,25109.7
jet_finder-revb,die_area_um2,25853.3
jet_finder-revb,excepted_endpoints,832
jet_finder-revb,exceptions,12
jet_finder-revb,hold_slack_ns,0.006779
jet_finder-revb,max_delays_ns,10.998
jet_finder-revb,period_ns,0.998
jet_finder-revb,power_mw,92.7108
jet_finder-revb,setup_slack_ns,0.052251
jet_finder-revb,synth_cells,58220
jet_finder-revb,timed_endpoints,104793
jet_finder-revb,wire_length_um,571669
jet_finder_eco-reva,bench_cycles_per_crossing,25
jet_finder_eco-reva,bench_dropped_shares,0
jet_finder_eco-reva,bench_latency_cycles,74
jet_finder_eco-reva,bench_overflow_crossings,0
jet_finder_eco-reva,bench_overflows_within_rate,0
jet_finder_eco-reva,bench_steady_from_ns,1027
jet_finder_eco-reva,bench_steady_to_ns,11057
jet_finder_eco-reva,cell_area_um2,11571.2
jet_finder_eco-reva,core_area_um2,29787.5
jet_finder_eco-reva,die_area_um2,30583
jet_finder_eco-reva,excepted_endpoints,1234
jet_finder_eco-reva,exceptions,12
jet_finder_eco-reva,hold_slack_ns,0.008274
jet_finder_eco-reva,max_delays_ns,10.998
jet_finder_eco-reva,period_ns,0.998
jet_finder_eco-reva,power_mw,133.094
jet_finder_eco-reva,setup_slack_ns,0.053805
jet_finder_eco-reva,synth_cells,57608
jet_finder_eco-reva,timed_endpoints,104631
jet_finder_eco-reva,wire_length_um,504777
jet_finder_eco-revb,bench_cycles_per_crossing,25
jet_finder_eco-revb,bench_dropped_shares,0
jet_finder_eco-revb,bench_latency_cycles,74
jet_finder_eco-revb,bench_overflow_crossings,0
jet_finder_eco-revb,bench_overflows_within_rate,0
jet_finder_eco-revb,bench_steady_from_ns,1027
jet_finder_eco-revb,bench_steady_to_ns,11057
jet_finder_eco-revb,cell_area_um2,11518.3
jet_finder_eco-revb,core_area_um2,26887.9
jet_finder_eco-revb,die_area_um2,27657.7
jet_finder_eco-revb,excepted_endpoints,1234
jet_finder_eco-revb,exceptions,12
jet_finder_eco-revb,hold_slack_ns,0.009262
jet_finder_eco-revb,max_delays_ns,10.998
jet_finder_eco-revb,period_ns,0.998
jet_finder_eco-revb,power_mw,133.616
jet_finder_eco-revb,setup_slack_ns,0.049139
jet_finder_eco-revb,synth_cells,57608
jet_finder_eco-revb,timed_endpoints,104631
jet_finder_eco-revb,wire_length_um,583910
jet_finder_metal-reva,bench_cycles_per_crossing,25
jet_finder_metal-reva,bench_dropped_shares,0
jet_finder_metal-reva,bench_latency_cycles,74
jet_finder_metal-reva,bench_overflow_crossings,0
jet_finder_metal-reva,bench_overflows_within_rate,0
jet_finder_metal-reva,bench_steady_from_ns,1027
jet_finder_metal-reva,bench_steady_to_ns,11057
jet_finder_metal-reva,cell_area_um2,11571.2
jet_finder_metal-reva,core_area_um2,29787.5
jet_finder_metal-reva,die_area_um2,30583
jet_finder_metal-reva,excepted_endpoints,1234
jet_finder_metal-reva,exceptions,12
jet_finder_metal-reva,hold_slack_ns,0.008274
jet_finder_metal-reva,max_delays_ns,10.998
jet_finder_metal-reva,period_ns,0.998
jet_finder_metal-reva,power_mw,133.094
jet_finder_metal-reva,setup_slack_ns,0.053805
jet_finder_metal-reva,synth_cells,57168
jet_finder_metal-reva,timed_endpoints,104631
jet_finder_metal-reva,wire_length_um,505045
jet_finder_metal-revb,bench_cycles_per_crossing,25
jet_finder_metal-revb,bench_dropped_shares,0
jet_finder_metal-revb,bench_latency_cycles,74
jet_finder_metal-revb,bench_overflow_crossings,0
jet_finder_metal-revb,bench_overflows_within_rate,0
jet_finder_metal-revb,bench_steady_from_ns,1027
jet_finder_metal-revb,bench_steady_to_ns,11057
jet_finder_metal-revb,cell_area_um2,11518.3
jet_finder_metal-revb,core_area_um2,26887.9
jet_finder_metal-revb,die_area_um2,27657.7
jet_finder_metal-revb,excepted_endpoints,1234
jet_finder_metal-revb,exceptions,12
jet_finder_metal-revb,hold_slack_ns,0.009262
jet_finder_metal-revb,max_delays_ns,10.998
jet_finder_metal-revb,period_ns,0.998
jet_finder_metal-revb,power_mw,133.617
jet_finder_metal-revb,setup_slack_ns,0.049139
jet_finder_metal-revb,synth_cells,57168
jet_finder_metal-revb,timed_endpoints,104631
jet_finder_metal-revb,wire_length_um,584199
