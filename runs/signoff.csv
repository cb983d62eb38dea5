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
pipewort_eco,bench_acq_pass_cycles,16368
pipewort_eco,bench_idle_from_ns,9.99942e+06
pipewort_eco,bench_idle_to_ns,1.00335e+07
pipewort_eco,bench_workload_from_ns,9.20965e+06
pipewort_eco,bench_workload_to_ns,9.90507e+06
pipewort_eco,cell_area_um2,1.64436e+06
pipewort_eco,core_area_um2,5.28191e+06
pipewort_eco,die_area_um2,9.14458e+06
pipewort_eco,excepted_endpoints,508
pipewort_eco,exceptions,41
pipewort_eco,hold_slack_ns,0.007137
pipewort_eco,max_delays_ns,8.5
pipewort_eco,period_ns,8.51
pipewort_eco,power_mw,115.138
pipewort_eco,setup_slack_ns,-0.445656
pipewort_eco,synth_cells,60699
pipewort_eco,timed_endpoints,80481
pipewort_eco,wire_length_um,6.26163e+06
pipewort_release12,bench_acq_pass_cycles,16368
pipewort_release12,bench_idle_from_ns,9.99942e+06
pipewort_release12,bench_idle_to_ns,1.00335e+07
pipewort_release12,bench_workload_from_ns,9.20965e+06
pipewort_release12,bench_workload_to_ns,9.90507e+06
pipewort_release12,cell_area_um2,1.64436e+06
pipewort_release12,core_area_um2,5.28191e+06
pipewort_release12,die_area_um2,9.14458e+06
pipewort_release12,excepted_endpoints,508
pipewort_release12,exceptions,41
pipewort_release12,hold_slack_ns,0.007673
pipewort_release12,max_delays_ns,8.5
pipewort_release12,period_ns,8.51
pipewort_release12,power_mw,115.165
pipewort_release12,setup_slack_ns,-0.430727
pipewort_release12,synth_cells,60846
pipewort_release12,timed_endpoints,80491
pipewort_release12,wire_length_um,6.27161e+06
