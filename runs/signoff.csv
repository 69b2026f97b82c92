name,figure,value
jet_finder-reva,bench_cycles_per_crossing,25
jet_finder-reva,bench_dropped_shares,0
jet_finder-reva,bench_latency_cycles,74
jet_finder-reva,bench_overflow_crossings,0
jet_finder-reva,bench_overflows_within_rate,0
jet_finder-reva,bench_steady_from_ns,1027
jet_finder-reva,bench_steady_to_ns,11057
jet_finder-reva,cell_area_um2,12546.4
jet_finder-reva,core_area_um2,29787.5
jet_finder-reva,die_area_um2,30583
jet_finder-reva,excepted_endpoints,1246
jet_finder-reva,exceptions,12
jet_finder-reva,hold_slack_ns,0.004032
jet_finder-reva,max_delays_ns,10.998
jet_finder-reva,period_ns,0.998
jet_finder-reva,power_mw,132.642
jet_finder-reva,setup_slack_ns,0.044955
jet_finder-reva,synth_cells,61440
jet_finder-reva,timed_endpoints,121269
jet_finder-reva,wire_length_um,485348
jet_finder-revb,bench_cycles_per_crossing,25
jet_finder-revb,bench_dropped_shares,0
jet_finder-revb,bench_latency_cycles,74
jet_finder-revb,bench_overflow_crossings,0
jet_finder-revb,bench_overflows_within_rate,0
jet_finder-revb,bench_steady_from_ns,1027
jet_finder-revb,bench_steady_to_ns,11057
jet_finder-revb,cell_area_um2,12554.6
jet_finder-revb,core_area_um2,26887.9
jet_finder-revb,die_area_um2,27657.7
jet_finder-revb,excepted_endpoints,1246
jet_finder-revb,exceptions,12
jet_finder-revb,hold_slack_ns,0.008496
jet_finder-revb,max_delays_ns,10.998
jet_finder-revb,period_ns,0.998
jet_finder-revb,power_mw,133.271
jet_finder-revb,setup_slack_ns,0.053949
jet_finder-revb,synth_cells,61440
jet_finder-revb,timed_endpoints,121269
jet_finder-revb,wire_length_um,628984
