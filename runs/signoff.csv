name,figure,value
effingham_eq,bench_burst_cycles,312
effingham_eq,bench_latency_cycles,774
effingham_eq,cell_area_um2,790735
effingham_eq,core_area_um2,1.95962e+06
effingham_eq,die_area_um2,2.02639e+06
effingham_eq,excepted_endpoints,12
effingham_eq,exceptions,9
effingham_eq,hold_slack_ns,-0.015709
effingham_eq,max_delays_ns,30.638
effingham_eq,period_ns,7.5
effingham_eq,power_mw,94.0005
effingham_eq,setup_slack_ns,-0.510392
effingham_eq,synth_cells,51729
effingham_eq,timed_endpoints,14681
effingham_eq,wire_length_um,3.62572e+06
effingham_eq_revb,bench_burst_cycles,312
effingham_eq_revb,bench_latency_cycles,774
effingham_eq_revb,cell_area_um2,790735
effingham_eq_revb,core_area_um2,1.95962e+06
effingham_eq_revb,die_area_um2,2.02639e+06
effingham_eq_revb,excepted_endpoints,12
effingham_eq_revb,exceptions,9
effingham_eq_revb,hold_slack_ns,-0.015709
effingham_eq_revb,max_delays_ns,30.638
effingham_eq_revb,period_ns,7.5
effingham_eq_revb,power_mw,93.9929
effingham_eq_revb,setup_slack_ns,-0.510392
effingham_eq_revb,synth_cells,51112
effingham_eq_revb,timed_endpoints,14683
effingham_eq_revb,wire_length_um,3.62632e+06
