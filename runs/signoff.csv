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
