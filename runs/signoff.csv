name,figure,value
pipewort,bench_acq_pass_cycles,16368
pipewort,bench_idle_from_ns,9.99941e+06
pipewort,bench_idle_to_ns,1.00334e+07
pipewort,bench_workload_from_ns,9.20965e+06
pipewort,bench_workload_to_ns,9.90507e+06
pipewort,cell_area_um2,1.49464e+06
pipewort,core_area_um2,5.00757e+06
pipewort,die_area_um2,8.78245e+06
pipewort,excepted_endpoints,520
pipewort,exceptions,37
pipewort,hold_slack_ns,-4.62338
pipewort,max_delays_ns,8.5
pipewort,period_ns,8.51
pipewort,power_mw,119.39
pipewort,setup_slack_ns,-7.19052
pipewort,synth_cells,59481
pipewort,timed_endpoints,78189
pipewort,wire_length_um,6.09248e+06
