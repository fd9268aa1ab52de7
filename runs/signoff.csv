name,figure,value
det_tile,bench_latency_cycles,42
det_tile,bench_symbol_end_ns,14810.9
det_tile,bench_symbol_start_ns,3708.01
det_tile,bench_tone_rate_mtps,354.23
det_tile,cell_area_um2,13170.1
det_tile,core_area_um2,31387.8
det_tile,die_area_um2,32096.5
det_tile,excepted_endpoints,8
det_tile,exceptions,2
det_tile,hold_slack_ns,0.010067
det_tile,period_ns,0.941
det_tile,power_mw,61.3254
det_tile,setup_slack_ns,0.008825
det_tile,synth_cells,91937
det_tile,timed_endpoints,41293
det_tile,wire_length_um,561287
mimo_detector,bench_latency_cycles,42
mimo_detector,bench_symbol_end_ns,14810.9
mimo_detector,bench_symbol_start_ns,3708.01
mimo_detector,bench_tone_rate_mtps,354.23
mimo_detector,cell_area_um2,2742.95
mimo_detector,core_area_um2,281734
mimo_detector,die_area_um2,286435
mimo_detector,excepted_endpoints,64
mimo_detector,exceptions,7
mimo_detector,hold_slack_ns,0.01017
mimo_detector,max_delays_ns,10.941
mimo_detector,period_ns,0.941
mimo_detector,power_mw,253.598
mimo_detector,setup_slack_ns,0.061447
mimo_detector,synth_cells,9824
mimo_detector,timed_endpoints,23189
mimo_detector,wire_length_um,289990
