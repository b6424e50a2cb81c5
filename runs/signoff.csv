name,figure,value
gcdec,bench_outer_average_cycles,896
gcdec,bench_outer_iteration_cycles,600
gcdec,bench_stream_cycles_per_codeword,576
gcdec,cell_area_um2,10980.6
gcdec,core_area_um2,33870.5
gcdec,die_area_um2,35580.4
gcdec,excepted_endpoints,8
gcdec,exceptions,6
gcdec,hold_slack_ns,0.015244
gcdec,max_delays_ns,11.111
gcdec,period_ns,1.111
gcdec,power_mw,54.247
gcdec,setup_slack_ns,0.058132
gcdec,synth_cells,63303
gcdec,timed_endpoints,55486
gcdec,wire_length_um,553277
gcdec_eco,bench_outer_average_cycles,896
gcdec_eco,bench_outer_iteration_cycles,600
gcdec_eco,bench_stream_cycles_per_codeword,576
gcdec_eco,cell_area_um2,11063.4
gcdec_eco,core_area_um2,33870.5
gcdec_eco,die_area_um2,35580.4
gcdec_eco,excepted_endpoints,8
gcdec_eco,exceptions,6
gcdec_eco,hold_slack_ns,0.014824
gcdec_eco,max_delays_ns,11.111
gcdec_eco,period_ns,1.111
gcdec_eco,power_mw,54.249
gcdec_eco,setup_slack_ns,0.06912
gcdec_eco,synth_cells,63192
gcdec_eco,timed_endpoints,55610
gcdec_eco,wire_length_um,595942
