name,figure,value
cangw,bench_cycles,77821
cangw,bench_data_phase_mbps,128
cangw,bench_steady_end_ns,578463
cangw,bench_steady_start_ns,74463
cangw,cell_area_um2,1.60726e+06
cangw,core_area_um2,4.56361e+06
cangw,die_area_um2,4.66423e+06
cangw,excepted_endpoints,21298
cangw,exceptions,19
cangw,hold_slack_ns,0.111458
cangw,max_delays_ns,27.5
cangw,period_ns,7.5
cangw,power_mw,33.7735
cangw,setup_slack_ns,0.404077
cangw,synth_cells,82267
cangw,timed_endpoints,110906
cangw,wire_length_um,7.45456e+06
cangw_eco1,bench_cycles,77821
cangw_eco1,bench_data_phase_mbps,128
cangw_eco1,bench_steady_end_ns,578463
cangw_eco1,bench_steady_start_ns,74463
cangw_eco1,cell_area_um2,1.61178e+06
cangw_eco1,core_area_um2,4.56361e+06
cangw_eco1,die_area_um2,4.66423e+06
cangw_eco1,excepted_endpoints,21260
cangw_eco1,exceptions,19
cangw_eco1,hold_slack_ns,0.070077
cangw_eco1,max_delays_ns,27.5
cangw_eco1,period_ns,7.5
cangw_eco1,power_mw,33.9276
cangw_eco1,setup_slack_ns,0.380671
cangw_eco1,synth_cells,81226
cangw_eco1,timed_endpoints,110741
cangw_eco1,wire_length_um,7.57322e+06
cangw_r12,bench_cycles,77821
cangw_r12,bench_data_phase_mbps,128
cangw_r12,bench_steady_end_ns,578463
cangw_r12,bench_steady_start_ns,74463
cangw_r12,cell_area_um2,1.65741e+06
cangw_r12,core_area_um2,4.56361e+06
cangw_r12,die_area_um2,4.66423e+06
cangw_r12,excepted_endpoints,21250
cangw_r12,exceptions,19
cangw_r12,hold_slack_ns,0.107445
cangw_r12,max_delays_ns,27.5
cangw_r12,period_ns,7.5
cangw_r12,power_mw,37.4047
cangw_r12,setup_slack_ns,0.364459
cangw_r12,synth_cells,81226
cangw_r12,timed_endpoints,112041
cangw_r12,wire_length_um,7.54836e+06
cangw_r13,bench_cycles,77821
cangw_r13,bench_data_phase_mbps,128
cangw_r13,bench_steady_end_ns,578463
cangw_r13,bench_steady_start_ns,74463
cangw_r13,cell_area_um2,1.73436e+06
cangw_r13,core_area_um2,4.56361e+06
cangw_r13,die_area_um2,4.66423e+06
cangw_r13,excepted_endpoints,21890
cangw_r13,exceptions,19
cangw_r13,hold_slack_ns,0.086865
cangw_r13,max_delays_ns,27.5
cangw_r13,period_ns,7.5
cangw_r13,power_mw,29.2189
cangw_r13,setup_slack_ns,0.0084
cangw_r13,synth_cells,82560
cangw_r13,timed_endpoints,114077
cangw_r13,wire_length_um,9.80698e+06
cangw_r14,bench_cycles,77821
cangw_r14,bench_data_phase_mbps,128
cangw_r14,bench_steady_end_ns,578463
cangw_r14,bench_steady_start_ns,74463
cangw_r14,cell_area_um2,1.74245e+06
cangw_r14,core_area_um2,4.56361e+06
cangw_r14,die_area_um2,4.66423e+06
cangw_r14,excepted_endpoints,21860
cangw_r14,exceptions,19
cangw_r14,hold_slack_ns,0.095577
cangw_r14,max_delays_ns,27.5
cangw_r14,period_ns,7.5
cangw_r14,power_mw,29.543
cangw_r14,setup_slack_ns,0.294667
cangw_r14,synth_cells,83179
cangw_r14,timed_endpoints,114077
cangw_r14,wire_length_um,9.55659e+06
