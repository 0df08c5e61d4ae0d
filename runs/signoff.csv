name,figure,value
qce_engine,bench_events_per_kcycle,1994
qce_engine,bench_latency_cycles,12
qce_engine,cell_area_um2,8004.23
qce_engine,core_area_um2,24251.1
qce_engine,die_area_um2,25117.3
qce_engine,excepted_endpoints,0
qce_engine,exceptions,2
qce_engine,hold_slack_ns,0.003101
qce_engine,period_ns,1.111
qce_engine,power_mw,53.6692
qce_engine,setup_slack_ns,0.007827
qce_engine,synth_cells,46981
qce_engine,timed_endpoints,35542
qce_engine,wire_length_um,457452
