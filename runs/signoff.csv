name,figure,value
qce_engine,bench_events_per_kcycle,1998
qce_engine,bench_latency_cycles,12
qce_engine,cell_area_um2,9201.44
qce_engine,core_area_um2,24251.1
qce_engine,die_area_um2,25117.3
qce_engine,excepted_endpoints,0
qce_engine,exceptions,2
qce_engine,hold_slack_ns,-0.022569
qce_engine,period_ns,1.111
qce_engine,power_mw,56.6181
qce_engine,setup_slack_ns,0.003332
qce_engine,synth_cells,54292
qce_engine,timed_endpoints,39680
qce_engine,wire_length_um,536431
