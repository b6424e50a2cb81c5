name,figure,value
gcdec,bench_outer_average_cycles,896
gcdec,bench_outer_iteration_cycles,600
gcdec,bench_stream_cycles_per_codeword,576
gcdec,cell_area_um2,9995.93
gcdec,core_area_um2,33870.5
gcdec,die_area_um2,35580.4
gcdec,excepted_endpoints,8
gcdec,exceptions,6
gcdec,hold_slack_ns,0.006953
gcdec,max_delays_ns,11.111
gcdec,period_ns,1.111
gcdec,power_mw,49.5038
gcdec,setup_slack_ns,0.05682
gcdec,synth_cells,52185
gcdec,timed_endpoints,56726
gcdec,wire_length_um,487108
gcdec_eco,bench_outer_average_cycles,896
gcdec_eco,bench_outer_iteration_cycles,600
gcdec_eco,bench_stream_cycles_per_codeword,576
gcdec_eco,cell_area_um2,10185
gcdec_eco,core_area_um2,33870.5
gcdec_eco,die_area_um2,35580.4
gcdec_eco,excepted_endpoints,8
gcdec_eco,exceptions,6
gcdec_eco,hold_slack_ns,0.010267
gcdec_eco,max_delays_ns,11.111
gcdec_eco,period_ns,1.111
gcdec_eco,power_mw,49.3974
gcdec_eco,setup_slack_ns,0.013581
gcdec_eco,synth_cells,52510
gcdec_eco,timed_endpoints,56842
gcdec_eco,wire_length_um,502385
