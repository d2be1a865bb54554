name,figure,value
rxbf_tile,bench_cycles,15232
rxbf_tile,cell_area_um2,3647.35
rxbf_tile,core_area_um2,6130.89
rxbf_tile,die_area_um2,6473.81
rxbf_tile,excepted_endpoints,4328
rxbf_tile,exceptions,8
rxbf_tile,hold_slack_ns,0.009132
rxbf_tile,max_delays_ns,5.8928
rxbf_tile,period_ns,0.8928
rxbf_tile,power_mw,3.09746
rxbf_tile,setup_slack_ns,0.056775
rxbf_tile,synth_cells,15574
rxbf_tile,timed_endpoints,25870
rxbf_tile,wire_length_um,91534.3
rxbf_tile_area,bench_cycles,15232
rxbf_tile_area,cell_area_um2,3391.69
rxbf_tile_area,core_area_um2,5797.3
rxbf_tile_area,die_area_um2,6130.89
rxbf_tile_area,excepted_endpoints,4328
rxbf_tile_area,exceptions,8
rxbf_tile_area,hold_slack_ns,0.014984
rxbf_tile_area,max_delays_ns,5.8928
rxbf_tile_area,period_ns,0.8928
rxbf_tile_area,power_mw,2.15791
rxbf_tile_area,setup_slack_ns,0.047402
rxbf_tile_area,synth_cells,15461
rxbf_tile_area,timed_endpoints,25914
rxbf_tile_area,wire_length_um,90316.1
rxbf_tile_d16,bench_cycles,14976
rxbf_tile_d16,cell_area_um2,2779.88
rxbf_tile_d16,core_area_um2,4777.57
rxbf_tile_d16,die_area_um2,5080.84
rxbf_tile_d16,excepted_endpoints,4328
rxbf_tile_d16,exceptions,8
rxbf_tile_d16,hold_slack_ns,0.013469
rxbf_tile_d16,max_delays_ns,5.8928
rxbf_tile_d16,period_ns,0.8928
rxbf_tile_d16,power_mw,2.01634
rxbf_tile_d16,setup_slack_ns,0.045422
rxbf_tile_d16,synth_cells,13153
rxbf_tile_d16,timed_endpoints,20698
rxbf_tile_d16,wire_length_um,71541.2
rxbf_tile_eco,bench_cycles,15232
rxbf_tile_eco,cell_area_um2,3649.84
rxbf_tile_eco,core_area_um2,6130.89
rxbf_tile_eco,die_area_um2,6473.81
rxbf_tile_eco,excepted_endpoints,4328
rxbf_tile_eco,exceptions,8
rxbf_tile_eco,hold_slack_ns,0.009216
rxbf_tile_eco,max_delays_ns,5.8928
rxbf_tile_eco,period_ns,0.8928
rxbf_tile_eco,power_mw,3.10258
rxbf_tile_eco,setup_slack_ns,0.05758
rxbf_tile_eco,synth_cells,15640
rxbf_tile_eco,timed_endpoints,25882
rxbf_tile_eco,wire_length_um,91695
rxbf_tile_g40,bench_cycles,15680
rxbf_tile_g40,cell_area_um2,3668.44
rxbf_tile_g40,core_area_um2,6130.89
rxbf_tile_g40,die_area_um2,6473.81
rxbf_tile_g40,excepted_endpoints,4328
rxbf_tile_g40,exceptions,8
rxbf_tile_g40,hold_slack_ns,0.008671
rxbf_tile_g40,max_delays_ns,5.78125
rxbf_tile_g40,period_ns,0.78125
rxbf_tile_g40,power_mw,3.46794
rxbf_tile_g40,setup_slack_ns,0.028085
rxbf_tile_g40,synth_cells,15784
rxbf_tile_g40,timed_endpoints,25882
rxbf_tile_g40,wire_length_um,94203.2
rxbf_tile_lp,bench_cycles,15232
rxbf_tile_lp,cell_area_um2,3576.42
rxbf_tile_lp,core_area_um2,6130.89
rxbf_tile_lp,die_area_um2,6473.81
rxbf_tile_lp,excepted_endpoints,4328
rxbf_tile_lp,exceptions,8
rxbf_tile_lp,hold_slack_ns,0.009618
rxbf_tile_lp,max_delays_ns,5.8928
rxbf_tile_lp,period_ns,0.8928
rxbf_tile_lp,power_mw,2.32587
rxbf_tile_lp,setup_slack_ns,0.044021
rxbf_tile_lp,synth_cells,14966
rxbf_tile_lp,timed_endpoints,25914
rxbf_tile_lp,wire_length_um,90665.2
rxbf_tile_metal,bench_cycles,15232
rxbf_tile_metal,cell_area_um2,3618.84
rxbf_tile_metal,core_area_um2,6130.89
rxbf_tile_metal,die_area_um2,6473.81
rxbf_tile_metal,excepted_endpoints,4328
rxbf_tile_metal,exceptions,8
rxbf_tile_metal,hold_slack_ns,0.009071
rxbf_tile_metal,max_delays_ns,5.8928
rxbf_tile_metal,period_ns,0.8928
rxbf_tile_metal,power_mw,2.34749
rxbf_tile_metal,setup_slack_ns,0.042408
rxbf_tile_metal,synth_cells,14964
rxbf_tile_metal,timed_endpoints,25914
rxbf_tile_metal,wire_length_um,90893.9
rxbf_tile_spare,bench_cycles,15232
rxbf_tile_spare,cell_area_um2,3618.84
rxbf_tile_spare,core_area_um2,6130.89
rxbf_tile_spare,die_area_um2,6473.81
rxbf_tile_spare,excepted_endpoints,4328
rxbf_tile_spare,exceptions,8
rxbf_tile_spare,hold_slack_ns,0.009071
rxbf_tile_spare,max_delays_ns,5.8928
rxbf_tile_spare,period_ns,0.8928
rxbf_tile_spare,power_mw,2.34078
rxbf_tile_spare,setup_slack_ns,0.042408
rxbf_tile_spare,synth_cells,14966
rxbf_tile_spare,timed_endpoints,25914
rxbf_tile_spare,wire_length_um,90641.6
rxbf_top,bench_beam_sums_per_kcycle,1000
rxbf_top,bench_cycles,115264
rxbf_top,bench_idle_end_ns,66275
rxbf_top,bench_idle_start_ns,62589
rxbf_top,bench_load_end_ns,59502
rxbf_top,bench_load_start_ns,30927
rxbf_top,cell_area_um2,1865.34
rxbf_top,core_area_um2,138871
rxbf_top,die_area_um2,139678
rxbf_top,excepted_endpoints,328
rxbf_top,exceptions,10
rxbf_top,hold_slack_ns,0.008611
rxbf_top,max_delays_ns,0.8928
rxbf_top,period_ns,0.8928
rxbf_top,power_mw,57.8668
rxbf_top,setup_slack_ns,0.044765
rxbf_top,synth_cells,5303
rxbf_top,timed_endpoints,8912
rxbf_top,wire_length_um,241249
rxbf_top_area,bench_beam_sums_per_kcycle,1000
rxbf_top_area,bench_cycles,115264
rxbf_top_area,bench_idle_end_ns,66275
rxbf_top_area,bench_idle_start_ns,62589
rxbf_top_area,bench_load_end_ns,59502
rxbf_top_area,bench_load_start_ns,30927
rxbf_top_area,cell_area_um2,1429.15
rxbf_top_area,core_area_um2,129655
rxbf_top_area,die_area_um2,130434
rxbf_top_area,excepted_endpoints,328
rxbf_top_area,exceptions,10
rxbf_top_area,hold_slack_ns,0.011246
rxbf_top_area,max_delays_ns,0.8928
rxbf_top_area,period_ns,0.8928
rxbf_top_area,power_mw,40.5345
rxbf_top_area,setup_slack_ns,0.05586
rxbf_top_area,synth_cells,5154
rxbf_top_area,timed_endpoints,9116
rxbf_top_area,wire_length_um,243115
rxbf_top_d16,bench_beam_sums_per_kcycle,1000
rxbf_top_d16,bench_cycles,114752
rxbf_top_d16,bench_idle_end_ns,66047
rxbf_top_d16,bench_idle_start_ns,62360
rxbf_top_d16,bench_load_end_ns,59273
rxbf_top_d16,bench_load_start_ns,30698
rxbf_top_d16,cell_area_um2,1447.25
rxbf_top_d16,core_area_um2,110216
rxbf_top_d16,die_area_um2,110934
rxbf_top_d16,excepted_endpoints,328
rxbf_top_d16,exceptions,10
rxbf_top_d16,hold_slack_ns,0.010483
rxbf_top_d16,max_delays_ns,0.8928
rxbf_top_d16,period_ns,0.8928
rxbf_top_d16,power_mw,38.2153
rxbf_top_d16,setup_slack_ns,0.060014
rxbf_top_d16,synth_cells,5146
rxbf_top_d16,timed_endpoints,9116
rxbf_top_d16,wire_length_um,230634
rxbf_top_eco,bench_beam_sums_per_kcycle,1000
rxbf_top_eco,bench_cycles,115264
rxbf_top_eco,bench_idle_end_ns,66275
rxbf_top_eco,bench_idle_start_ns,62589
rxbf_top_eco,bench_load_end_ns,59502
rxbf_top_eco,bench_load_start_ns,30927
rxbf_top_eco,cell_area_um2,1865.34
rxbf_top_eco,core_area_um2,138871
rxbf_top_eco,die_area_um2,139678
rxbf_top_eco,excepted_endpoints,328
rxbf_top_eco,exceptions,10
rxbf_top_eco,hold_slack_ns,0.008611
rxbf_top_eco,max_delays_ns,0.8928
rxbf_top_eco,period_ns,0.8928
rxbf_top_eco,power_mw,57.9487
rxbf_top_eco,setup_slack_ns,0.044835
rxbf_top_eco,synth_cells,5303
rxbf_top_eco,timed_endpoints,8912
rxbf_top_eco,wire_length_um,241249
rxbf_top_g40,bench_beam_sums_per_kcycle,1000
rxbf_top_g40,bench_cycles,119680
rxbf_top_g40,bench_idle_end_ns,61324
rxbf_top_g40,bench_idle_start_ns,58100
rxbf_top_g40,bench_load_end_ns,55400
rxbf_top_g40,bench_load_start_ns,30409
rxbf_top_g40,cell_area_um2,2014.64
rxbf_top_g40,core_area_um2,138871
rxbf_top_g40,die_area_um2,139678
rxbf_top_g40,excepted_endpoints,328
rxbf_top_g40,exceptions,10
rxbf_top_g40,hold_slack_ns,0.016607
rxbf_top_g40,max_delays_ns,0.78125
rxbf_top_g40,period_ns,0.78125
rxbf_top_g40,power_mw,65.293
rxbf_top_g40,setup_slack_ns,0.007367
rxbf_top_g40,synth_cells,5302
rxbf_top_g40,timed_endpoints,8912
rxbf_top_g40,wire_length_um,250222
rxbf_top_lp,bench_beam_sums_per_kcycle,1000
rxbf_top_lp,bench_cycles,115264
rxbf_top_lp,bench_idle_end_ns,66275
rxbf_top_lp,bench_idle_start_ns,62589
rxbf_top_lp,bench_load_end_ns,59502
rxbf_top_lp,bench_load_start_ns,30927
rxbf_top_lp,cell_area_um2,1934.65
rxbf_top_lp,core_area_um2,138871
rxbf_top_lp,die_area_um2,139678
rxbf_top_lp,excepted_endpoints,328
rxbf_top_lp,exceptions,10
rxbf_top_lp,hold_slack_ns,0.009397
rxbf_top_lp,max_delays_ns,0.8928
rxbf_top_lp,period_ns,0.8928
rxbf_top_lp,power_mw,44.2941
rxbf_top_lp,setup_slack_ns,0.040836
rxbf_top_lp,synth_cells,5303
rxbf_top_lp,timed_endpoints,8912
rxbf_top_lp,wire_length_um,257328
rxbf_top_metal,bench_beam_sums_per_kcycle,1000
rxbf_top_metal,bench_cycles,115264
rxbf_top_metal,bench_idle_end_ns,66275
rxbf_top_metal,bench_idle_start_ns,62589
rxbf_top_metal,bench_load_end_ns,59502
rxbf_top_metal,bench_load_start_ns,30927
rxbf_top_metal,cell_area_um2,1852.14
rxbf_top_metal,core_area_um2,138871
rxbf_top_metal,die_area_um2,139678
rxbf_top_metal,excepted_endpoints,328
rxbf_top_metal,exceptions,10
rxbf_top_metal,hold_slack_ns,0.010916
rxbf_top_metal,max_delays_ns,0.8928
rxbf_top_metal,period_ns,0.8928
rxbf_top_metal,power_mw,44.4114
rxbf_top_metal,setup_slack_ns,0.041468
rxbf_top_metal,synth_cells,5303
rxbf_top_metal,timed_endpoints,8912
rxbf_top_metal,wire_length_um,242232
rxbf_top_spare,bench_beam_sums_per_kcycle,1000
rxbf_top_spare,bench_cycles,115264
rxbf_top_spare,bench_idle_end_ns,66275
rxbf_top_spare,bench_idle_start_ns,62589
rxbf_top_spare,bench_load_end_ns,59502
rxbf_top_spare,bench_load_start_ns,30927
rxbf_top_spare,cell_area_um2,1852.14
rxbf_top_spare,core_area_um2,138871
rxbf_top_spare,die_area_um2,139678
rxbf_top_spare,excepted_endpoints,328
rxbf_top_spare,exceptions,10
rxbf_top_spare,hold_slack_ns,0.010916
rxbf_top_spare,max_delays_ns,0.8928
rxbf_top_spare,period_ns,0.8928
rxbf_top_spare,power_mw,44.3042
rxbf_top_spare,setup_slack_ns,0.059043
rxbf_top_spare,synth_cells,5303
rxbf_top_spare,timed_endpoints,8912
rxbf_top_spare,wire_length_um,242232
