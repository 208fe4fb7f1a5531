name,figure,value
ammanford_bpc,bench_cycles,162160
ammanford_bpc,bench_throughput_msps,16.62
ammanford_bpc,cell_area_um2,873859
ammanford_bpc,core_area_um2,4.03086e+06
ammanford_bpc,die_area_um2,7.5802e+06
ammanford_bpc,excepted_endpoints,6016
ammanford_bpc,exceptions,31
ammanford_bpc,hold_slack_ns,0.098828
ammanford_bpc,max_delays_ns,68.503
ammanford_bpc,multicycles,7
ammanford_bpc,period_ns,8.503
ammanford_bpc,power_mw,26.4143
ammanford_bpc,setup_slack_ns,1.46403
ammanford_bpc,synth_cells,37735
ammanford_bpc,timed_endpoints,62330
ammanford_bpc,wire_length_um,3.08251e+06
ammanford_bpc_140,bench_cycles,163770
ammanford_bpc_140,bench_throughput_msps,20.4
ammanford_bpc_140,cell_area_um2,873859
ammanford_bpc_140,core_area_um2,4.03086e+06
ammanford_bpc_140,die_area_um2,7.5802e+06
ammanford_bpc_140,excepted_endpoints,6016
ammanford_bpc_140,exceptions,31
ammanford_bpc_140,hold_slack_ns,0.098828
ammanford_bpc_140,max_delays_ns,67.143
ammanford_bpc_140,multicycles,7
ammanford_bpc_140,period_ns,7.143
ammanford_bpc_140,power_mw,31.1372
ammanford_bpc_140,setup_slack_ns,0.104029
ammanford_bpc_140,synth_cells,37735
ammanford_bpc_140,timed_endpoints,62330
ammanford_bpc_140,wire_length_um,3.08251e+06
ammanford_bpc_compact,bench_cycles,162160
ammanford_bpc_compact,bench_throughput_msps,16.62
ammanford_bpc_compact,cell_area_um2,882317
ammanford_bpc_compact,core_area_um2,3.71329e+06
ammanford_bpc_compact,die_area_um2,7.1284e+06
ammanford_bpc_compact,excepted_endpoints,6016
ammanford_bpc_compact,exceptions,31
ammanford_bpc_compact,hold_slack_ns,0.046154
ammanford_bpc_compact,max_delays_ns,68.503
ammanford_bpc_compact,multicycles,7
ammanford_bpc_compact,period_ns,8.503
ammanford_bpc_compact,power_mw,25.7909
ammanford_bpc_compact,setup_slack_ns,1.41796
ammanford_bpc_compact,synth_cells,38059
ammanford_bpc_compact,timed_endpoints,62639
ammanford_bpc_compact,wire_length_um,3.33613e+06
ammanford_bpc_compact_140,bench_cycles,163770
ammanford_bpc_compact_140,bench_throughput_msps,20.4
ammanford_bpc_compact_140,cell_area_um2,882317
ammanford_bpc_compact_140,core_area_um2,3.71329e+06
ammanford_bpc_compact_140,die_area_um2,7.1284e+06
ammanford_bpc_compact_140,excepted_endpoints,6016
ammanford_bpc_compact_140,exceptions,31
ammanford_bpc_compact_140,hold_slack_ns,0.046154
ammanford_bpc_compact_140,max_delays_ns,67.143
ammanford_bpc_compact_140,multicycles,7
ammanford_bpc_compact_140,period_ns,7.143
ammanford_bpc_compact_140,power_mw,30.4145
ammanford_bpc_compact_140,setup_slack_ns,0.05796
ammanford_bpc_compact_140,synth_cells,38059
ammanford_bpc_compact_140,timed_endpoints,62639
ammanford_bpc_compact_140,wire_length_um,3.33613e+06
