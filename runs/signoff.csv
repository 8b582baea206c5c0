name,figure,value
cwd_rx,bench_cycles_per_sample,2048
cwd_rx,cell_area_um2,698225
cwd_rx,core_area_um2,1.65256e+06
cwd_rx,die_area_um2,1.71494e+06
cwd_rx,excepted_endpoints,11394
cwd_rx,exceptions,19
cwd_rx,hold_slack_ns,0.065944
cwd_rx,max_delays_ns,22
cwd_rx,period_ns,7
cwd_rx,power_mw,42.4058
cwd_rx,setup_slack_ns,0.761463
cwd_rx,synth_cells,37193
cwd_rx,timed_endpoints,39699
cwd_rx,wire_length_um,1.60527e+06
cwd_rx-2,bench_cycles_per_sample,2048
cwd_rx-2,cell_area_um2,700411
cwd_rx-2,core_area_um2,1.65256e+06
cwd_rx-2,die_area_um2,1.71494e+06
cwd_rx-2,excepted_endpoints,10936
cwd_rx-2,exceptions,19
cwd_rx-2,hold_slack_ns,0.120608
cwd_rx-2,max_delays_ns,22
cwd_rx-2,period_ns,7
cwd_rx-2,power_mw,26.1503
cwd_rx-2,setup_slack_ns,0.612193
cwd_rx-2,synth_cells,37253
cwd_rx-2,timed_endpoints,37932
cwd_rx-2,wire_length_um,1.60113e+06
cwd_rx-eco1,bench_cycles_per_sample,2048
cwd_rx-eco1,cell_area_um2,708899
cwd_rx-eco1,core_area_um2,1.65256e+06
cwd_rx-eco1,die_area_um2,1.71494e+06
cwd_rx-eco1,excepted_endpoints,11426
cwd_rx-eco1,exceptions,19
cwd_rx-eco1,hold_slack_ns,0.065387
cwd_rx-eco1,max_delays_ns,22
cwd_rx-eco1,period_ns,7
cwd_rx-eco1,power_mw,42.5565
cwd_rx-eco1,setup_slack_ns,0.61214
cwd_rx-eco1,synth_cells,37389
cwd_rx-eco1,timed_endpoints,39811
cwd_rx-eco1,wire_length_um,1.64017e+06
cwd_rx-eco2,bench_cycles_per_sample,2048
cwd_rx-eco2,cell_area_um2,708899
cwd_rx-eco2,core_area_um2,1.65256e+06
cwd_rx-eco2,die_area_um2,1.71494e+06
cwd_rx-eco2,excepted_endpoints,11426
cwd_rx-eco2,exceptions,19
cwd_rx-eco2,hold_slack_ns,0.065377
cwd_rx-eco2,max_delays_ns,22
cwd_rx-eco2,period_ns,7
cwd_rx-eco2,power_mw,42.5583
cwd_rx-eco2,setup_slack_ns,0.345333
cwd_rx-eco2,synth_cells,37171
cwd_rx-eco2,timed_endpoints,39811
cwd_rx-eco2,wire_length_um,1.64161e+06
cwd_rx_160,bench_cycles_per_sample,2048
cwd_rx_160,cell_area_um2,736432
cwd_rx_160,core_area_um2,1.65256e+06
cwd_rx_160,die_area_um2,1.71494e+06
cwd_rx_160,excepted_endpoints,11560
cwd_rx_160,exceptions,19
cwd_rx_160,hold_slack_ns,0.116218
cwd_rx_160,max_delays_ns,28.25
cwd_rx_160,period_ns,6.25
cwd_rx_160,power_mw,28.8879
cwd_rx_160,setup_slack_ns,0.111732
cwd_rx_160,synth_cells,39878
cwd_rx_160,timed_endpoints,40167
cwd_rx_160,wire_length_um,1.76684e+06
cwd_rx_160_compact,bench_cycles_per_sample,2048
cwd_rx_160_compact,cell_area_um2,737958
cwd_rx_160_compact,core_area_um2,1.48276e+06
cwd_rx_160_compact,die_area_um2,1.54205e+06
cwd_rx_160_compact,excepted_endpoints,11560
cwd_rx_160_compact,exceptions,19
cwd_rx_160_compact,hold_slack_ns,0.126791
cwd_rx_160_compact,max_delays_ns,28.25
cwd_rx_160_compact,period_ns,6.25
cwd_rx_160_compact,power_mw,29.1417
cwd_rx_160_compact,setup_slack_ns,0.117795
cwd_rx_160_compact,synth_cells,39878
cwd_rx_160_compact,timed_endpoints,40167
cwd_rx_160_compact,wire_length_um,1.73493e+06
cwd_rx_160_compact-repair,bench_cycles_per_sample,2048
cwd_rx_160_compact-repair,cell_area_um2,737350
cwd_rx_160_compact-repair,core_area_um2,1.48276e+06
cwd_rx_160_compact-repair,die_area_um2,1.54205e+06
cwd_rx_160_compact-repair,excepted_endpoints,11336
cwd_rx_160_compact-repair,exceptions,19
cwd_rx_160_compact-repair,hold_slack_ns,0.125288
cwd_rx_160_compact-repair,max_delays_ns,28.25
cwd_rx_160_compact-repair,period_ns,6.25
cwd_rx_160_compact-repair,power_mw,28.7021
cwd_rx_160_compact-repair,setup_slack_ns,0.033906
cwd_rx_160_compact-repair,synth_cells,40098
cwd_rx_160_compact-repair,timed_endpoints,39943
cwd_rx_160_compact-repair,wire_length_um,1.71767e+06
