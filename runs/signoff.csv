name,figure,value
fec_lane,bench_coded_bits_per_cycle,16
fec_lane,bench_coded_mbps,2000
fec_lane,bench_cycles,25314
fec_lane,cell_area_um2,273084
fec_lane,core_area_um2,590908
fec_lane,die_area_um2,1.15479e+06
fec_lane,excepted_endpoints,8
fec_lane,exceptions,6
fec_lane,hold_slack_ns,0.127212
fec_lane,max_delays_ns,8
fec_lane,period_ns,8
fec_lane,power_mw,8.44335
fec_lane,setup_slack_ns,0.569716
fec_lane,synth_cells,7838
fec_lane,timed_endpoints,13098
fec_lane,wire_length_um,709061
stompbox_fec,bench_coded_bits_per_cycle,16
stompbox_fec,bench_coded_mbps,2000
stompbox_fec,bench_cycles,25674
stompbox_fec,cell_area_um2,454248
stompbox_fec,core_area_um2,5.53446e+06
stompbox_fec,die_area_um2,5.57131e+06
stompbox_fec,excepted_endpoints,388
stompbox_fec,exceptions,26
stompbox_fec,hold_slack_ns,0.07808
stompbox_fec,max_delays_ns,18
stompbox_fec,period_ns,8
stompbox_fec,power_mw,61.3324
stompbox_fec,setup_slack_ns,0.61342
stompbox_fec,synth_cells,22665
stompbox_fec,timed_endpoints,19621
stompbox_fec,wire_length_um,1.89314e+06
stompbox_fec_eco,bench_coded_bits_per_cycle,16
stompbox_fec_eco,bench_coded_mbps,2000
stompbox_fec_eco,bench_cycles,25337
stompbox_fec_eco,cell_area_um2,385743
stompbox_fec_eco,core_area_um2,5.53446e+06
stompbox_fec_eco,die_area_um2,5.57131e+06
stompbox_fec_eco,excepted_endpoints,386
stompbox_fec_eco,exceptions,26
stompbox_fec_eco,hold_slack_ns,0.050899
stompbox_fec_eco,max_delays_ns,18
stompbox_fec_eco,period_ns,8
stompbox_fec_eco,power_mw,57.568
stompbox_fec_eco,setup_slack_ns,0.750514
stompbox_fec_eco,synth_cells,18185
stompbox_fec_eco,timed_endpoints,17749
stompbox_fec_eco,wire_length_um,1.7263e+06
