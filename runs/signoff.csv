name,figure,value
rxeq,bench_turnaround_cycles,14388
rxeq,cell_area_um2,11314.4
rxeq,core_area_um2,28638.6
rxeq,die_area_um2,30125.8
rxeq,excepted_endpoints,17053
rxeq,exceptions,22
rxeq,hold_slack_ns,0.004992
rxeq,max_delays_ns,12.5886
rxeq,period_ns,0.8889
rxeq,power_mw,157.337
rxeq,setup_slack_ns,0.015223
rxeq,synth_cells,61034
rxeq,timed_endpoints,50841
rxeq,wire_length_um,681565
