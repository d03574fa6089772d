name,figure,value
fft_engine-7_final,cell_area_um2,2157.01
fft_engine-7_final,core_area_um2,11509.6
fft_engine-7_final,die_area_um2,11987.7
fft_engine-7_final,excepted_endpoints,0
fft_engine-7_final,exceptions,1
fft_engine-7_final,hold_slack_ns,0.006138
fft_engine-7_final,period_ns,1
fft_engine-7_final,setup_slack_ns,0.049734
fft_engine-7_final,synth_cells,10955
fft_engine-7_final,timed_endpoints,10434
fft_engine-7_final,wire_length_um,105668
