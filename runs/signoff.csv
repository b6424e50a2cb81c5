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
