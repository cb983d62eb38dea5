name,figure,value
pipewort,bench_acq_pass_cycles,16368
pipewort,bench_idle_from_ns,9.99942e+06
pipewort,bench_idle_to_ns,1.00335e+07
pipewort,bench_workload_from_ns,9.20965e+06
pipewort,bench_workload_to_ns,9.90507e+06
pipewort,cell_area_um2,1.64436e+06
pipewort,core_area_um2,5.28191e+06
pipewort,die_area_um2,9.14458e+06
pipewort,excepted_endpoints,508
pipewort,exceptions,41
pipewort,hold_slack_ns,0.007106
pipewort,max_delays_ns,8.5
pipewort,period_ns,8.51
pipewort,power_mw,115.136
pipewort,setup_slack_ns,0.181346
pipewort,synth_cells,60429
pipewort,timed_endpoints,80481
pipewort,wire_length_um,6.25059e+06
