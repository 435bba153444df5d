name,figure,value
lva,bench_below_back_to_back,9
lva,bench_block_stall_cycles,0
lva,bench_cycles,10098
lva,bench_pixels_per_kcycle,1000
lva,bench_seam_back_to_back,3
lva,bench_stall_cycles,0
lva,bench_window_cycles,9216
lva,cell_area_um2,920699
lva,core_area_um2,2.64747e+06
lva,die_area_um2,2.78894e+06
lva,excepted_endpoints,16850
lva,exceptions,12
lva,hold_slack_ns,0.12888
lva,max_delays_ns,68.333
lva,period_ns,8.333
lva,power_mw,57.0767
lva,setup_slack_ns,0.852122
lva,synth_cells,40595
lva,timed_endpoints,50968
lva,wire_length_um,2.58175e+06
