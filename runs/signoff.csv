name,figure,value
fft_engine-7_final,bench_dimension_cycles,1609
fft_engine-7_final,bench_dimension_cycles_pencil,1536
fft_engine-7_final,bench_dimension_cycles_pencil_worst,1536
fft_engine-7_final,bench_dimension_cycles_worst,1685
fft_engine-7_final,bench_last_pass_cycles,1912
fft_engine-7_final,bench_transform_cycles,6836
fft_engine-7_final,cell_area_um2,2097.36
fft_engine-7_final,core_area_um2,11490.8
fft_engine-7_final,die_area_um2,11968.4
fft_engine-7_final,excepted_endpoints,0
fft_engine-7_final,exceptions,1
fft_engine-7_final,hold_slack_ns,0.005857
fft_engine-7_final,period_ns,1
fft_engine-7_final,power_mw,50.6358
fft_engine-7_final,setup_slack_ns,0.062184
fft_engine-7_final,synth_cells,11132
fft_engine-7_final,timed_endpoints,9908
fft_engine-7_final,wire_length_um,112807
fft_engine_1100-7_final,bench_dimension_cycles,1609
fft_engine_1100-7_final,bench_dimension_cycles_pencil,1536
fft_engine_1100-7_final,bench_dimension_cycles_pencil_worst,1536
fft_engine_1100-7_final,bench_dimension_cycles_worst,1685
fft_engine_1100-7_final,bench_last_pass_cycles,1911
fft_engine_1100-7_final,bench_transform_cycles,6835
fft_engine_1100-7_final,cell_area_um2,2141.29
fft_engine_1100-7_final,core_area_um2,11490.8
fft_engine_1100-7_final,die_area_um2,11968.4
fft_engine_1100-7_final,excepted_endpoints,0
fft_engine_1100-7_final,exceptions,1
fft_engine_1100-7_final,hold_slack_ns,0.006559
fft_engine_1100-7_final,period_ns,0.909
fft_engine_1100-7_final,power_mw,55.7018
fft_engine_1100-7_final,setup_slack_ns,0.043199
fft_engine_1100-7_final,synth_cells,11492
fft_engine_1100-7_final,timed_endpoints,9908
fft_engine_1100-7_final,wire_length_um,114443
fft_engine_spare-7_final,bench_dimension_cycles,1609
fft_engine_spare-7_final,bench_dimension_cycles_pencil,1536
fft_engine_spare-7_final,bench_dimension_cycles_pencil_worst,1536
fft_engine_spare-7_final,bench_dimension_cycles_worst,1685
fft_engine_spare-7_final,bench_last_pass_cycles,1912
fft_engine_spare-7_final,bench_transform_cycles,6836
fft_engine_spare-7_final,cell_area_um2,2126.51
fft_engine_spare-7_final,core_area_um2,11490.8
fft_engine_spare-7_final,die_area_um2,11968.4
fft_engine_spare-7_final,excepted_endpoints,0
fft_engine_spare-7_final,exceptions,1
fft_engine_spare-7_final,hold_slack_ns,0.005158
fft_engine_spare-7_final,period_ns,1
fft_engine_spare-7_final,power_mw,50.7396
fft_engine_spare-7_final,setup_slack_ns,0.057083
fft_engine_spare-7_final,synth_cells,11132
fft_engine_spare-7_final,timed_endpoints,9908
fft_engine_spare-7_final,wire_length_um,113246
masvingo_fft,bench_dimension_cycles,1609
masvingo_fft,bench_dimension_cycles_pencil,1536
masvingo_fft,bench_dimension_cycles_pencil_worst,1536
masvingo_fft,bench_dimension_cycles_worst,1685
masvingo_fft,bench_last_pass_cycles,1912
masvingo_fft,bench_transform_cycles,6836
masvingo_fft,cell_area_um2,10262.2
masvingo_fft,core_area_um2,73049.3
masvingo_fft,die_area_um2,74246
masvingo_fft,excepted_endpoints,1640
masvingo_fft,exceptions,7
masvingo_fft,hold_slack_ns,0.008442
masvingo_fft,max_delays_ns,1
masvingo_fft,period_ns,1
masvingo_fft,power_mw,257.529
masvingo_fft,setup_slack_ns,0.069773
masvingo_fft,synth_cells,49952
masvingo_fft,timed_endpoints,52066
masvingo_fft,wire_length_um,538431
masvingo_fft_1100,bench_dimension_cycles,1609
masvingo_fft_1100,bench_dimension_cycles_pencil,1536
masvingo_fft_1100,bench_dimension_cycles_pencil_worst,1536
masvingo_fft_1100,bench_dimension_cycles_worst,1685
masvingo_fft_1100,bench_last_pass_cycles,1911
masvingo_fft_1100,bench_transform_cycles,6835
masvingo_fft_1100,cell_area_um2,10109.6
masvingo_fft_1100,core_area_um2,73049.3
masvingo_fft_1100,die_area_um2,74246
masvingo_fft_1100,excepted_endpoints,1640
masvingo_fft_1100,exceptions,7
masvingo_fft_1100,hold_slack_ns,0.007037
masvingo_fft_1100,max_delays_ns,0.909
masvingo_fft_1100,period_ns,0.909
masvingo_fft_1100,power_mw,283.247
masvingo_fft_1100,setup_slack_ns,0.049293
masvingo_fft_1100,synth_cells,50954
masvingo_fft_1100,timed_endpoints,52074
masvingo_fft_1100,wire_length_um,512201
masvingo_fft_eco1,bench_dimension_cycles,1609
masvingo_fft_eco1,bench_dimension_cycles_pencil,1536
masvingo_fft_eco1,bench_dimension_cycles_pencil_worst,1536
masvingo_fft_eco1,bench_dimension_cycles_worst,1685
masvingo_fft_eco1,bench_last_pass_cycles,1912
masvingo_fft_eco1,bench_transform_cycles,6836
masvingo_fft_eco1,cell_area_um2,10269.8
masvingo_fft_eco1,core_area_um2,73049.3
masvingo_fft_eco1,die_area_um2,74246
masvingo_fft_eco1,excepted_endpoints,1640
masvingo_fft_eco1,exceptions,7
masvingo_fft_eco1,hold_slack_ns,0.008442
masvingo_fft_eco1,max_delays_ns,1
masvingo_fft_eco1,period_ns,1
masvingo_fft_eco1,power_mw,257.53
masvingo_fft_eco1,setup_slack_ns,0.069773
masvingo_fft_eco1,synth_cells,48992
masvingo_fft_eco1,timed_endpoints,52066
masvingo_fft_eco1,wire_length_um,539455
masvingo_fft_eco2,bench_dimension_cycles,1609
masvingo_fft_eco2,bench_dimension_cycles_pencil,1536
masvingo_fft_eco2,bench_dimension_cycles_pencil_worst,1536
masvingo_fft_eco2,bench_dimension_cycles_worst,1685
masvingo_fft_eco2,bench_last_pass_cycles,1912
masvingo_fft_eco2,bench_transform_cycles,6836
masvingo_fft_eco2,cell_area_um2,10486.4
masvingo_fft_eco2,core_area_um2,73049.3
masvingo_fft_eco2,die_area_um2,74246
masvingo_fft_eco2,excepted_endpoints,1640
masvingo_fft_eco2,exceptions,7
masvingo_fft_eco2,hold_slack_ns,0.006921
masvingo_fft_eco2,max_delays_ns,1
masvingo_fft_eco2,period_ns,1
masvingo_fft_eco2,power_mw,258.394
masvingo_fft_eco2,setup_slack_ns,0.072894
masvingo_fft_eco2,synth_cells,49005
masvingo_fft_eco2,timed_endpoints,52074
masvingo_fft_eco2,wire_length_um,559537
masvingo_fft_spare,bench_dimension_cycles,1609
masvingo_fft_spare,bench_dimension_cycles_pencil,1536
masvingo_fft_spare,bench_dimension_cycles_pencil_worst,1536
masvingo_fft_spare,bench_dimension_cycles_worst,1685
masvingo_fft_spare,bench_last_pass_cycles,1912
masvingo_fft_spare,bench_transform_cycles,6836
masvingo_fft_spare,cell_area_um2,10375.8
masvingo_fft_spare,core_area_um2,73049.3
masvingo_fft_spare,die_area_um2,74246
masvingo_fft_spare,excepted_endpoints,1640
masvingo_fft_spare,exceptions,7
masvingo_fft_spare,hold_slack_ns,0.007602
masvingo_fft_spare,max_delays_ns,1
masvingo_fft_spare,period_ns,1
masvingo_fft_spare,power_mw,258.268
masvingo_fft_spare,setup_slack_ns,0.047524
masvingo_fft_spare,synth_cells,48131
masvingo_fft_spare,timed_endpoints,52074
masvingo_fft_spare,wire_length_um,549312
