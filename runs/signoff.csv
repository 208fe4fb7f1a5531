name,figure,value
ammanford_bpc,bench_cycles,162160
ammanford_bpc,bench_throughput_msps,16.62
ammanford_bpc,cell_area_um2,863366
ammanford_bpc,core_area_um2,4.03086e+06
ammanford_bpc,die_area_um2,7.5802e+06
ammanford_bpc,excepted_endpoints,2980
ammanford_bpc,exceptions,30
ammanford_bpc,hold_slack_ns,0.123606
ammanford_bpc,max_delays_ns,68.503
ammanford_bpc,multicycles,7
ammanford_bpc,period_ns,8.503
ammanford_bpc,power_mw,51.0218
ammanford_bpc,setup_slack_ns,1.27174
ammanford_bpc,synth_cells,39588
ammanford_bpc,timed_endpoints,35706
ammanford_bpc,wire_length_um,2.98037e+06
ammanford_bpc_eco,bench_cycles,162160
ammanford_bpc_eco,bench_throughput_msps,16.62
ammanford_bpc_eco,cell_area_um2,866138
ammanford_bpc_eco,core_area_um2,4.03086e+06
ammanford_bpc_eco,die_area_um2,7.5802e+06
ammanford_bpc_eco,excepted_endpoints,5764
ammanford_bpc_eco,exceptions,33
ammanford_bpc_eco,hold_slack_ns,0.123606
ammanford_bpc_eco,max_delays_ns,68.503
ammanford_bpc_eco,multicycles,7
ammanford_bpc_eco,period_ns,8.503
ammanford_bpc_eco,power_mw,51.045
ammanford_bpc_eco,setup_slack_ns,1.27171
ammanford_bpc_eco,synth_cells,39588
ammanford_bpc_eco,timed_endpoints,61430
ammanford_bpc_eco,wire_length_um,2.98328e+06
