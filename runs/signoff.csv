name,figure,value
vaa,bench_head_latency_cycles,13
vaa,bench_vector_cycles,95.86
vaa,cell_area_um2,824365
vaa,core_area_um2,3.55404e+06
vaa,die_area_um2,3.58706e+06
vaa,die_aspect,1.99204
vaa,excepted_endpoints,984
vaa,exceptions,10
vaa,hold_slack_ns,0.092576
vaa,max_delays_ns,8.5
vaa,period_ns,8.5106
vaa,power_mw,44.5052
vaa,setup_slack_ns,0.280921
vaa,synth_cells,39618
vaa,timed_endpoints,25240
vaa,wire_length_um,4.20428e+06
vaa_final,bench_head_latency_cycles,13
vaa_final,bench_vector_cycles,95.86
vaa_final,cell_area_um2,928534
vaa_final,core_area_um2,3.55404e+06
vaa_final,die_area_um2,3.58706e+06
vaa_final,die_aspect,1.99204
vaa_final,excepted_endpoints,986
vaa_final,exceptions,10
vaa_final,hold_slack_ns,0.069593
vaa_final,max_delays_ns,8.5
vaa_final,period_ns,8.5106
vaa_final,power_mw,48.6217
vaa_final,setup_slack_ns,0.206145
vaa_final,synth_cells,45639
vaa_final,timed_endpoints,29753
vaa_final,wire_length_um,4.58214e+06
