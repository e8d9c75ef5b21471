name,figure,value
slider_decap,bench_cycles_per_packet,2
slider_decap,cell_area_um2,10099.1
slider_decap,core_area_um2,38220.6
slider_decap,die_area_um2,40030.8
slider_decap,excepted_endpoints,3188
slider_decap,exceptions,12
slider_decap,hold_slack_ns,0.008175
slider_decap,max_delays_ns,1.7
slider_decap,period_ns,0.7407
slider_decap,power_mw,180.588
slider_decap,setup_slack_ns,0.022005
slider_decap,synth_cells,49342
slider_decap,timed_endpoints,58082
slider_decap,wire_length_um,961392
slider_decap_a1,bench_cycles_per_packet,2
slider_decap_a1,cell_area_um2,10099.1
slider_decap_a1,core_area_um2,38220.6
slider_decap_a1,die_area_um2,40030.8
slider_decap_a1,excepted_endpoints,3190
slider_decap_a1,exceptions,12
slider_decap_a1,hold_slack_ns,0.005104
slider_decap_a1,max_delays_ns,1.7
slider_decap_a1,period_ns,0.7407
slider_decap_a1,power_mw,180.589
slider_decap_a1,setup_slack_ns,0.02199
slider_decap_a1,synth_cells,49340
slider_decap_a1,timed_endpoints,58086
slider_decap_a1,wire_length_um,962348
slider_decap_b0,bench_cycles_per_packet,2
slider_decap_b0,cell_area_um2,10099.2
slider_decap_b0,core_area_um2,38220.6
slider_decap_b0,die_area_um2,40030.8
slider_decap_b0,excepted_endpoints,3188
slider_decap_b0,exceptions,12
slider_decap_b0,hold_slack_ns,0.008193
slider_decap_b0,max_delays_ns,1.7
slider_decap_b0,period_ns,0.7092
slider_decap_b0,power_mw,186.812
slider_decap_b0,setup_slack_ns,0.008784
slider_decap_b0,synth_cells,49342
slider_decap_b0,timed_endpoints,58082
slider_decap_b0,wire_length_um,961417
slider_decap_b1,bench_cycles_per_packet,2
slider_decap_b1,cell_area_um2,10099.2
slider_decap_b1,core_area_um2,38220.6
slider_decap_b1,die_area_um2,40030.8
slider_decap_b1,excepted_endpoints,3190
slider_decap_b1,exceptions,12
slider_decap_b1,hold_slack_ns,0.005114
slider_decap_b1,max_delays_ns,1.7
slider_decap_b1,period_ns,0.7092
slider_decap_b1,power_mw,186.813
slider_decap_b1,setup_slack_ns,0.002726
slider_decap_b1,synth_cells,49340
slider_decap_b1,timed_endpoints,58086
slider_decap_b1,wire_length_um,962373
slider_decap_c0,bench_cycles_per_packet,2
slider_decap_c0,cell_area_um2,9601.6
slider_decap_c0,core_area_um2,38220.6
slider_decap_c0,die_area_um2,40030.8
slider_decap_c0,excepted_endpoints,3188
slider_decap_c0,exceptions,12
slider_decap_c0,hold_slack_ns,0.000134
slider_decap_c0,max_delays_ns,1.7
slider_decap_c0,period_ns,0.7092
slider_decap_c0,power_mw,94.0658
slider_decap_c0,setup_slack_ns,0.039708
slider_decap_c0,synth_cells,49277
slider_decap_c0,timed_endpoints,58286
slider_decap_c0,wire_length_um,805008
slider_decap_d0,bench_cycles_per_packet,2
slider_decap_d0,cell_area_um2,9836.13
slider_decap_d0,core_area_um2,38220.6
slider_decap_d0,die_area_um2,40030.8
slider_decap_d0,excepted_endpoints,3196
slider_decap_d0,exceptions,13
slider_decap_d0,hold_slack_ns,0.005184
slider_decap_d0,max_delays_ns,1.6
slider_decap_d0,period_ns,0.625
slider_decap_d0,power_mw,101.937
slider_decap_d0,setup_slack_ns,0.015396
slider_decap_d0,synth_cells,49745
slider_decap_d0,timed_endpoints,58770
slider_decap_d0,wire_length_um,980051
