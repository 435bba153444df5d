name,figure,value
lva,bench_below_back_to_back,9
lva,bench_block_stall_cycles,0
lva,bench_cycles,10104
lva,bench_pixels_per_kcycle,1000
lva,bench_seam_back_to_back,3
lva,bench_stall_cycles,0
lva,bench_window_cycles,9216
lva,cell_area_um2,828992
lva,core_area_um2,2.46239e+06
lva,die_area_um2,2.59888e+06
lva,excepted_endpoints,15498
lva,exceptions,12
lva,hold_slack_ns,0.130761
lva,max_delays_ns,68.333
lva,period_ns,8.333
lva,power_mw,45.1268
lva,setup_slack_ns,0.920698
lva,synth_cells,31165
lva,timed_endpoints,47164
lva,wire_length_um,2.25912e+06
lva-144,bench_below_back_to_back,9
lva-144,bench_block_stall_cycles,0
lva-144,bench_cycles,10104
lva-144,bench_pixels_per_kcycle,1000
lva-144,bench_seam_back_to_back,3
lva-144,bench_stall_cycles,0
lva-144,bench_window_cycles,9216
lva-144,cell_area_um2,828992
lva-144,core_area_um2,2.46239e+06
lva-144,die_area_um2,2.59888e+06
lva-144,excepted_endpoints,15498
lva-144,exceptions,12
lva-144,hold_slack_ns,0.130761
lva-144,max_delays_ns,66.944
lva-144,period_ns,6.944
lva-144,power_mw,54.0837
lva-144,setup_slack_ns,0.43455
lva-144,synth_cells,31165
lva-144,timed_endpoints,47164
lva-144,wire_length_um,2.25912e+06
lva-144-eco,bench_below_back_to_back,9
lva-144-eco,bench_block_stall_cycles,0
lva-144-eco,bench_cycles,10097
lva-144-eco,bench_pixels_per_kcycle,1000
lva-144-eco,bench_seam_back_to_back,3
lva-144-eco,bench_stall_cycles,0
lva-144-eco,bench_window_cycles,9216
lva-144-eco,cell_area_um2,829558
lva-144-eco,core_area_um2,2.46239e+06
lva-144-eco,die_area_um2,2.59888e+06
lva-144-eco,excepted_endpoints,15492
lva-144-eco,exceptions,12
lva-144-eco,hold_slack_ns,0.126524
lva-144-eco,max_delays_ns,66.944
lva-144-eco,period_ns,6.944
lva-144-eco,power_mw,53.938
lva-144-eco,setup_slack_ns,0.425142
lva-144-eco,synth_cells,31277
lva-144-eco,timed_endpoints,47146
lva-144-eco,wire_length_um,2.25951e+06
lva-eco,bench_below_back_to_back,9
lva-eco,bench_block_stall_cycles,0
lva-eco,bench_cycles,10097
lva-eco,bench_pixels_per_kcycle,1000
lva-eco,bench_seam_back_to_back,3
lva-eco,bench_stall_cycles,0
lva-eco,bench_window_cycles,9216
lva-eco,cell_area_um2,819274
lva-eco,core_area_um2,2.46239e+06
lva-eco,die_area_um2,2.59888e+06
lva-eco,excepted_endpoints,15492
lva-eco,exceptions,12
lva-eco,hold_slack_ns,0.126863
lva-eco,max_delays_ns,68.333
lva-eco,period_ns,8.333
lva-eco,power_mw,44.9924
lva-eco,setup_slack_ns,0.705242
lva-eco,synth_cells,31338
lva-eco,timed_endpoints,47146
lva-eco,wire_length_um,2.18583e+06
