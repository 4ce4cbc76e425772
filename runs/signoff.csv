name,figure,value
satipo,bench_bist_end_ns,1.94881e+07
satipo,bench_bist_start_ns,1.94451e+07
satipo,bench_macs_per_frame,2048
satipo,bench_program_cycles,2059
satipo,bench_program_end_ns,1.939e+07
satipo,bench_program_start_ns,1.93067e+07
satipo,cell_area_um2,568972
satipo,core_area_um2,3.5009e+06
satipo,die_area_um2,6.74353e+06
satipo,excepted_endpoints,15194
satipo,exceptions,44
satipo,hold_slack_ns,0.059116
satipo,max_delays_ns,8.68
satipo,period_ns,8.68
satipo,power_mw,78.1426
satipo,setup_slack_ns,0.508352
satipo,synth_cells,30035
satipo,timed_endpoints,60990
satipo,wire_length_um,2.25594e+06
satipo_revb,bench_bist_end_ns,1.94918e+07
satipo_revb,bench_bist_start_ns,1.94488e+07
satipo_revb,bench_macs_per_frame,2048
satipo_revb,bench_program_cycles,2059
satipo_revb,bench_program_end_ns,1.939e+07
satipo_revb,bench_program_start_ns,1.93067e+07
satipo_revb,cell_area_um2,572997
satipo_revb,core_area_um2,3.5009e+06
satipo_revb,die_area_um2,6.74353e+06
satipo_revb,excepted_endpoints,15298
satipo_revb,exceptions,44
satipo_revb,hold_slack_ns,0.080192
satipo_revb,max_delays_ns,8.68
satipo_revb,period_ns,8.68
satipo_revb,power_mw,78.4197
satipo_revb,setup_slack_ns,0.49161
satipo_revb,synth_cells,30235
satipo_revb,timed_endpoints,61440
satipo_revb,wire_length_um,2.28185e+06
satipo_revb0,bench_bist_end_ns,1.94918e+07
satipo_revb0,bench_bist_start_ns,1.94488e+07
satipo_revb0,bench_macs_per_frame,2048
satipo_revb0,bench_program_cycles,2059
satipo_revb0,bench_program_end_ns,1.939e+07
satipo_revb0,bench_program_start_ns,1.93067e+07
satipo_revb0,cell_area_um2,594363
satipo_revb0,core_area_um2,3.5009e+06
satipo_revb0,die_area_um2,6.74353e+06
satipo_revb0,excepted_endpoints,15298
satipo_revb0,exceptions,44
satipo_revb0,hold_slack_ns,0.077982
satipo_revb0,max_delays_ns,8.68
satipo_revb0,period_ns,8.68
satipo_revb0,power_mw,78.4291
satipo_revb0,setup_slack_ns,0.474522
satipo_revb0,synth_cells,30235
satipo_revb0,timed_endpoints,61440
satipo_revb0,wire_length_um,2.29387e+06
satipo_revb1,bench_bist_end_ns,1.94918e+07
satipo_revb1,bench_bist_start_ns,1.94488e+07
satipo_revb1,bench_macs_per_frame,2048
satipo_revb1,bench_program_cycles,2059
satipo_revb1,bench_program_end_ns,1.939e+07
satipo_revb1,bench_program_start_ns,1.93067e+07
satipo_revb1,cell_area_um2,594363
satipo_revb1,core_area_um2,3.5009e+06
satipo_revb1,die_area_um2,6.74353e+06
satipo_revb1,excepted_endpoints,15306
satipo_revb1,exceptions,44
satipo_revb1,hold_slack_ns,0.078836
satipo_revb1,max_delays_ns,8.68
satipo_revb1,period_ns,8.68
satipo_revb1,power_mw,78.4585
satipo_revb1,setup_slack_ns,0.477177
satipo_revb1,synth_cells,30239
satipo_revb1,timed_endpoints,61470
satipo_revb1,wire_length_um,2.31175e+06
satipo_revb2,bench_bist_end_ns,1.94918e+07
satipo_revb2,bench_bist_start_ns,1.94488e+07
satipo_revb2,bench_macs_per_frame,2048
satipo_revb2,bench_program_cycles,2059
satipo_revb2,bench_program_end_ns,1.939e+07
satipo_revb2,bench_program_start_ns,1.93067e+07
satipo_revb2,cell_area_um2,594363
satipo_revb2,core_area_um2,3.5009e+06
satipo_revb2,die_area_um2,6.74353e+06
satipo_revb2,excepted_endpoints,15396
satipo_revb2,exceptions,44
satipo_revb2,hold_slack_ns,0.079497
satipo_revb2,max_delays_ns,8.68
satipo_revb2,period_ns,8.68
satipo_revb2,power_mw,78.4949
satipo_revb2,setup_slack_ns,0.637272
satipo_revb2,synth_cells,30497
satipo_revb2,timed_endpoints,61491
satipo_revb2,wire_length_um,2.32978e+06
