name,figure,value
qce_engine,bench_events_per_kcycle,1998
qce_engine,bench_latency_cycles,12
qce_engine,cell_area_um2,9320.47
qce_engine,core_area_um2,24251.1
qce_engine,die_area_um2,25117.3
qce_engine,excepted_endpoints,0
qce_engine,exceptions,2
qce_engine,hold_slack_ns,0.004742
qce_engine,period_ns,1.111
qce_engine,power_mw,56.7251
qce_engine,setup_slack_ns,-0.003994
qce_engine,synth_cells,55273
qce_engine,timed_endpoints,41010
qce_engine,wire_length_um,531846
