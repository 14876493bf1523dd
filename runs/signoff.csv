name,figure,value
gapfit,bench_crossings,2164
gapfit,bench_latency_cycles,35
gapfit,bench_vector_interval_cycles,2
gapfit,bench_vectors,2164
gapfit,cell_area_um2,411092
gapfit,core_area_um2,828192
gapfit,die_area_um2,847165
gapfit,excepted_endpoints,32
gapfit,exceptions,4
gapfit,hold_slack_ns,0.048862
gapfit,period_ns,12.475
gapfit,power_mw,36.6946
gapfit,setup_slack_ns,0.20148
gapfit,synth_cells,51902
gapfit,timed_endpoints,15688
gapfit,wire_length_um,1.78995e+06
mmtp,bench_crossings,2164
mmtp,bench_latency_cycles,35
mmtp,bench_vector_interval_cycles,2
mmtp,bench_vectors,2164
mmtp,cell_area_um2,417099
mmtp,core_area_um2,9.81727e+06
mmtp,die_area_um2,9.88684e+06
mmtp,excepted_endpoints,1538
mmtp,exceptions,28
mmtp,hold_slack_ns,0.034997
mmtp,max_delays_ns,52.475
mmtp,period_ns,12.475
mmtp,power_mw,284.212
mmtp,setup_slack_ns,0.04388
mmtp,synth_cells,30280
mmtp,timed_endpoints,19384
mmtp,vectors_per_crossing,1
mmtp,wire_length_um,4.6483e+06
