name,figure,value
satipo,bench_bist_end_ns,1.94881e+07
satipo,bench_bist_start_ns,1.94451e+07
satipo,bench_macs_per_frame,2048
satipo,bench_program_cycles,2059
satipo,bench_program_end_ns,1.939e+07
satipo,bench_program_start_ns,1.93067e+07
satipo,cell_area_um2,568907
satipo,core_area_um2,3.5009e+06
satipo,die_area_um2,6.74353e+06
satipo,excepted_endpoints,15194
satipo,exceptions,44
satipo,hold_slack_ns,0.05307
satipo,max_delays_ns,8.68
satipo,period_ns,8.68
satipo,power_mw,78.1298
satipo,setup_slack_ns,0.51576
satipo,synth_cells,30035
satipo,timed_endpoints,60990
satipo,wire_length_um,2.25558e+06
satipo_revb,bench_bist_end_ns,1.94918e+07
satipo_revb,bench_bist_start_ns,1.94488e+07
satipo_revb,bench_macs_per_frame,2048
satipo_revb,bench_program_cycles,2059
satipo_revb,bench_program_end_ns,1.939e+07
satipo_revb,bench_program_start_ns,1.93067e+07
satipo_revb,cell_area_um2,572919
satipo_revb,core_area_um2,3.5009e+06
satipo_revb,die_area_um2,6.74353e+06
satipo_revb,excepted_endpoints,15298
satipo_revb,exceptions,44
satipo_revb,hold_slack_ns,0.086789
satipo_revb,max_delays_ns,8.68
satipo_revb,period_ns,8.68
satipo_revb,power_mw,78.4092
satipo_revb,setup_slack_ns,0.504578
satipo_revb,synth_cells,30235
satipo_revb,timed_endpoints,61440
satipo_revb,wire_length_um,2.28124e+06
