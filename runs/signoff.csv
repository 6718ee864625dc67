name,figure,value
tcal_part,aspect_ratio,2
tcal_part,bench_slices,1
tcal_part,bench_sweep_step_tsv_clocks,1149.3
tcal_part,cell_area_um2,8466.78
tcal_part,core_area_um2,10945.5
tcal_part,die_area_um2,11430.7
tcal_part,excepted_endpoints,1546
tcal_part,exceptions,20
tcal_part,hold_slack_ns,0.002666
tcal_part,max_delays_ns,11.6666
tcal_part,multicycles,-1
tcal_part,period_ns,0.6666
tcal_part,power_mw,32.9221
tcal_part,setup_slack_ns,0.009039
tcal_part,synth_cells,41747
tcal_part,timed_endpoints,47484
tcal_part,wire_length_um,264172
tcal_top,bench_slices,1
tcal_top,bench_sweep_step_tsv_clocks,1149.3
tcal_top,cell_area_um2,7926.05
tcal_top,core_area_um2,267630
tcal_top,die_area_um2,267630
tcal_top,excepted_endpoints,2384
tcal_top,exceptions,20
tcal_top,hold_slack_ns,-0.002296
tcal_top,max_delays_ns,2.1
tcal_top,multicycles,-1
tcal_top,period_ns,0.6666
tcal_top,power_mw,446.317
tcal_top,setup_slack_ns,-0.001614
tcal_top,sweep_step_slice_clocks,1149.3
tcal_top,synth_cells,25860
tcal_top,timed_endpoints,51884
tcal_top,wire_length_um,1.509e+06
