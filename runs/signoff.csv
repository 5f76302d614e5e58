name,figure,value
beryl_btb,bench_cycles,12051
beryl_btb,bench_fill_lines_per_kcycle,1000
beryl_btb,bench_lookups_1t_per_kcycle,1000
beryl_btb,bench_lookups_per_kcycle,1000
beryl_btb,bench_sustained_end_ns,4248
beryl_btb,bench_sustained_start_ns,3072
beryl_btb,bench_taken_bubbles_x100,200
beryl_btb,cell_area_um2,9306.47
beryl_btb,core_area_um2,27564
beryl_btb,die_area_um2,29046.7
beryl_btb,excepted_endpoints,3026
beryl_btb,exceptions,15
beryl_btb,hold_slack_ns,3.7e-05
beryl_btb,max_delays_ns,1.176
beryl_btb,period_ns,1.176
beryl_btb,power_mw,93.0323
beryl_btb,setup_slack_ns,0.005001
beryl_btb,synth_cells,49772
beryl_btb,timed_endpoints,100103
beryl_btb,wire_length_um,590949
beryl_btb_eco1,bench_cycles,12051
beryl_btb_eco1,bench_fill_lines_per_kcycle,1000
beryl_btb_eco1,bench_lookups_1t_per_kcycle,1000
beryl_btb_eco1,bench_lookups_per_kcycle,1000
beryl_btb_eco1,bench_sustained_end_ns,4248
beryl_btb_eco1,bench_sustained_start_ns,3072
beryl_btb_eco1,bench_taken_bubbles_x100,200
beryl_btb_eco1,cell_area_um2,9292.37
beryl_btb_eco1,core_area_um2,27564
beryl_btb_eco1,die_area_um2,29046.7
beryl_btb_eco1,excepted_endpoints,3026
beryl_btb_eco1,exceptions,15
beryl_btb_eco1,hold_slack_ff_ns,0.003448
beryl_btb_eco1,hold_slack_ns,0.003448
beryl_btb_eco1,hold_slack_ss_ns,0.013677
beryl_btb_eco1,hold_slack_tt_ns,0.009355
beryl_btb_eco1,max_delays_ns,1.176
beryl_btb_eco1,period_ns,1.176
beryl_btb_eco1,power_mw,93.0217
beryl_btb_eco1,setup_slack_ns,0.009952
beryl_btb_eco1,synth_cells,49803
beryl_btb_eco1,timed_endpoints,100095
beryl_btb_eco1,wire_length_um,590720
