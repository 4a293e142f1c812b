name,figure,value
rxeq,bench_turnaround_cycles,14388
rxeq,cell_area_um2,11278.7
rxeq,core_area_um2,28638.6
rxeq,die_area_um2,30125.8
rxeq,excepted_endpoints,17188
rxeq,exceptions,22
rxeq,hold_slack_ns,0.004929
rxeq,max_delays_ns,12.5886
rxeq,period_ns,0.8889
rxeq,power_mw,158.095
rxeq,setup_slack_ns,0.005623
rxeq,synth_cells,57222
rxeq,timed_endpoints,51150
rxeq,wire_length_um,707722
rxeq_turn,bench_turnaround_cycles,14388
rxeq_turn,cell_area_um2,11343.6
rxeq_turn,core_area_um2,28638.6
rxeq_turn,die_area_um2,30125.8
rxeq_turn,excepted_endpoints,17089
rxeq_turn,exceptions,22
rxeq_turn,hold_slack_ns,0.004992
rxeq_turn,max_delays_ns,12.5886
rxeq_turn,period_ns,0.8889
rxeq_turn,power_mw,157.407
rxeq_turn,setup_slack_ns,0.011001
rxeq_turn,synth_cells,61034
rxeq_turn,timed_endpoints,50949
rxeq_turn,wire_length_um,684250
