name,figure,value
cangw,bench_cycles,147240
cangw,bench_data_phase_mbps,128
cangw,bench_steady_end_ns,1.0991e+06
cangw,bench_steady_start_ns,588103
cangw,cell_area_um2,1.56573e+06
cangw,core_area_um2,4.56361e+06
cangw,die_area_um2,4.66423e+06
cangw,excepted_endpoints,20488
cangw,exceptions,19
cangw,hold_slack_ns,0.121975
cangw,max_delays_ns,27.5
cangw,period_ns,7.5
cangw,power_mw,78.3179
cangw,setup_slack_ns,0.359162
cangw,synth_cells,81324
cangw,timed_endpoints,109861
cangw,wire_length_um,7.23206e+06
