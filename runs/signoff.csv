name,figure,value
gcdec,bench_outer_average_cycles,896
gcdec,bench_outer_iteration_cycles,600
gcdec,bench_stream_cycles_per_codeword,576
gcdec,cell_area_um2,9976.76
gcdec,core_area_um2,33870.5
gcdec,die_area_um2,35580.4
gcdec,excepted_endpoints,8
gcdec,exceptions,6
gcdec,hold_slack_ns,0.008851
gcdec,max_delays_ns,11.111
gcdec,period_ns,1.111
gcdec,power_mw,49.5222
gcdec,setup_slack_ns,0.053676
gcdec,synth_cells,52185
gcdec,timed_endpoints,56726
gcdec,wire_length_um,487910
gcdec_1ghz,bench_outer_average_cycles,896
gcdec_1ghz,bench_outer_iteration_cycles,600
gcdec_1ghz,bench_stream_cycles_per_codeword,576
gcdec_1ghz,cell_area_um2,9939.19
gcdec_1ghz,core_area_um2,33870.5
gcdec_1ghz,die_area_um2,35580.4
gcdec_1ghz,excepted_endpoints,8
gcdec_1ghz,exceptions,6
gcdec_1ghz,hold_slack_ns,0.014349
gcdec_1ghz,max_delays_ns,11
gcdec_1ghz,period_ns,1
gcdec_1ghz,power_mw,53.8075
gcdec_1ghz,setup_slack_ns,0.022831
gcdec_1ghz,synth_cells,52531
gcdec_1ghz,timed_endpoints,56742
gcdec_1ghz,wire_length_um,489478
gcdec_eco,bench_outer_average_cycles,896
gcdec_eco,bench_outer_iteration_cycles,600
gcdec_eco,bench_stream_cycles_per_codeword,576
gcdec_eco,cell_area_um2,10185.1
gcdec_eco,core_area_um2,33870.5
gcdec_eco,die_area_um2,35580.4
gcdec_eco,excepted_endpoints,8
gcdec_eco,exceptions,6
gcdec_eco,hold_slack_ns,0.011871
gcdec_eco,max_delays_ns,11.111
gcdec_eco,period_ns,1.111
gcdec_eco,power_mw,49.4229
gcdec_eco,setup_slack_ns,0.030825
gcdec_eco,synth_cells,52510
gcdec_eco,timed_endpoints,56842
gcdec_eco,wire_length_um,505457
