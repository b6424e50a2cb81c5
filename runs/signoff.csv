name,figure,value
gcdec,bench_outer_average_cycles,896
gcdec,bench_outer_iteration_cycles,600
gcdec,bench_stream_cycles_per_codeword,576
gcdec,cell_area_um2,10237.9
gcdec,core_area_um2,33870.5
gcdec,die_area_um2,35580.4
gcdec,excepted_endpoints,8
gcdec,exceptions,6
gcdec,hold_slack_ns,0.010355
gcdec,max_delays_ns,11.111
gcdec,period_ns,1.111
gcdec,power_mw,50.765
gcdec,setup_slack_ns,0.019296
gcdec,synth_cells,52272
gcdec,timed_endpoints,57284
gcdec,wire_length_um,502669
gcdec_1ghz,bench_outer_average_cycles,896
gcdec_1ghz,bench_outer_iteration_cycles,600
gcdec_1ghz,bench_stream_cycles_per_codeword,576
gcdec_1ghz,cell_area_um2,10281.9
gcdec_1ghz,core_area_um2,33870.5
gcdec_1ghz,die_area_um2,35580.4
gcdec_1ghz,excepted_endpoints,8
gcdec_1ghz,exceptions,6
gcdec_1ghz,hold_slack_ns,0.012909
gcdec_1ghz,max_delays_ns,11
gcdec_1ghz,period_ns,1
gcdec_1ghz,power_mw,55.32
gcdec_1ghz,setup_slack_ns,0.032923
gcdec_1ghz,synth_cells,52783
gcdec_1ghz,timed_endpoints,57244
gcdec_1ghz,wire_length_um,511457
gcdec_a1,bench_outer_average_cycles,896
gcdec_a1,bench_outer_iteration_cycles,600
gcdec_a1,bench_stream_cycles_per_codeword,576
gcdec_a1,cell_area_um2,10237.9
gcdec_a1,core_area_um2,33870.5
gcdec_a1,die_area_um2,35580.4
gcdec_a1,excepted_endpoints,8
gcdec_a1,exceptions,6
gcdec_a1,hold_slack_ns,0.008538
gcdec_a1,max_delays_ns,11.111
gcdec_a1,period_ns,1.111
gcdec_a1,power_mw,50.7667
gcdec_a1,setup_slack_ns,0.019296
gcdec_a1,synth_cells,52286
gcdec_a1,timed_endpoints,57290
gcdec_a1,wire_length_um,503936
gcdec_eco,bench_outer_average_cycles,896
gcdec_eco,bench_outer_iteration_cycles,600
gcdec_eco,bench_stream_cycles_per_codeword,576
gcdec_eco,cell_area_um2,10420.8
gcdec_eco,core_area_um2,33870.5
gcdec_eco,die_area_um2,35580.4
gcdec_eco,excepted_endpoints,8
gcdec_eco,exceptions,6
gcdec_eco,hold_slack_ns,0.018523
gcdec_eco,max_delays_ns,11.111
gcdec_eco,period_ns,1.111
gcdec_eco,power_mw,50.6478
gcdec_eco,setup_slack_ns,0.028104
gcdec_eco,synth_cells,52629
gcdec_eco,timed_endpoints,57464
gcdec_eco,wire_length_um,512344
gcdec_sq,bench_outer_average_cycles,896
gcdec_sq,bench_outer_iteration_cycles,600
gcdec_sq,bench_stream_cycles_per_codeword,576
gcdec_sq,cell_area_um2,10284.3
gcdec_sq,core_area_um2,32044.6
gcdec_sq,die_area_um2,33609.9
gcdec_sq,excepted_endpoints,8
gcdec_sq,exceptions,6
gcdec_sq,hold_slack_ns,0.016203
gcdec_sq,max_delays_ns,11.111
gcdec_sq,period_ns,1.111
gcdec_sq,power_mw,50.5674
gcdec_sq,setup_slack_ns,0.049389
gcdec_sq,synth_cells,52272
gcdec_sq,timed_endpoints,57336
gcdec_sq,wire_length_um,483514
