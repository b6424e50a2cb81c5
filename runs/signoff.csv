name,figure,value
gcdec,bench_outer_iteration_cycles,1093
gcdec,bench_stream_cycles_per_codeword,576
gcdec,cell_area_um2,10692.3
gcdec,core_area_um2,33870.5
gcdec,die_area_um2,35580.4
gcdec,excepted_endpoints,8
gcdec,exceptions,6
gcdec,hold_slack_ns,0.010205
gcdec,max_delays_ns,11.111
gcdec,period_ns,1.111
gcdec,power_mw,50.1352
gcdec,setup_slack_ns,0.049792
gcdec,synth_cells,61587
gcdec,timed_endpoints,53346
gcdec,wire_length_um,542860
