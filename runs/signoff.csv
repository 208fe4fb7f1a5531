name,figure,value
ammanford_bpc,bench_cycles,162160
ammanford_bpc,bench_throughput_msps,16.62
ammanford_bpc,cell_area_um2,869012
ammanford_bpc,core_area_um2,4.03086e+06
ammanford_bpc,die_area_um2,7.5802e+06
ammanford_bpc,excepted_endpoints,6020
ammanford_bpc,exceptions,31
ammanford_bpc,hold_slack_ns,0.076204
ammanford_bpc,max_delays_ns,68.503
ammanford_bpc,multicycles,7
ammanford_bpc,period_ns,8.503
ammanford_bpc,power_mw,26.1336
ammanford_bpc,setup_slack_ns,0.883416
ammanford_bpc,synth_cells,37539
ammanford_bpc,timed_endpoints,62332
ammanford_bpc,wire_length_um,3.10985e+06
