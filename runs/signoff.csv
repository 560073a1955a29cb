name,figure,value
vaa,bench_head_latency_cycles,13
vaa,bench_vector_cycles,95.86
vaa,cell_area_um2,830736
vaa,core_area_um2,3.55404e+06
vaa,die_area_um2,3.58706e+06
vaa,die_aspect,1.99204
vaa,excepted_endpoints,982
vaa,exceptions,10
vaa,hold_slack_ns,0.0745
vaa,max_delays_ns,8.5
vaa,period_ns,8.5106
vaa,power_mw,44.585
vaa,setup_slack_ns,0.316778
vaa,synth_cells,39638
vaa,timed_endpoints,25241
vaa,wire_length_um,4.16928e+06
vaa_final,bench_head_latency_cycles,13
vaa_final,bench_vector_cycles,95.86
vaa_final,cell_area_um2,914666
vaa_final,core_area_um2,3.55404e+06
vaa_final,die_area_um2,3.58706e+06
vaa_final,die_aspect,1.99204
vaa_final,excepted_endpoints,984
vaa_final,exceptions,10
vaa_final,hold_slack_ns,0.083192
vaa_final,max_delays_ns,8.5
vaa_final,period_ns,8.5106
vaa_final,power_mw,47.8215
vaa_final,setup_slack_ns,0.251882
vaa_final,synth_cells,45523
vaa_final,timed_endpoints,29756
vaa_final,wire_length_um,4.60614e+06
