name,figure,value
yumberry_ks,bench_idle_end_ns,4966.3
yumberry_ks,bench_idle_start_ns,251.4
yumberry_ks,bench_pass_cycles,33809
yumberry_ks,bench_switch_cycles,32783
yumberry_ks,bench_workload_end_ns,64147.1
yumberry_ks,bench_workload_start_ns,266.4
yumberry_ks,cell_area_um2,6877.55
yumberry_ks,core_area_um2,22045
yumberry_ks,die_area_um2,22704.6
yumberry_ks,excepted_endpoints,102
yumberry_ks,exceptions,8
yumberry_ks,hold_slack_ns,0.002214
yumberry_ks,max_delays_ns,0.943
yumberry_ks,period_ns,0.943
yumberry_ks,power_mw,82.8451
yumberry_ks,setup_slack_ns,0.0028
yumberry_ks,synth_cells,37166
yumberry_ks,timed_endpoints,33539
yumberry_ks,wire_length_um,257278
yumberry_ks_eco1,bench_idle_end_ns,4966.3
yumberry_ks_eco1,bench_idle_start_ns,251.4
yumberry_ks_eco1,bench_pass_cycles,33809
yumberry_ks_eco1,bench_switch_cycles,32783
yumberry_ks_eco1,bench_workload_end_ns,64162.2
yumberry_ks_eco1,bench_workload_start_ns,266.4
yumberry_ks_eco1,cell_area_um2,6915.64
yumberry_ks_eco1,core_area_um2,22045
yumberry_ks_eco1,die_area_um2,22704.6
yumberry_ks_eco1,excepted_endpoints,159
yumberry_ks_eco1,exceptions,8
yumberry_ks_eco1,hold_slack_ns,0.003021
yumberry_ks_eco1,max_delays_ns,0.943
yumberry_ks_eco1,period_ns,0.943
yumberry_ks_eco1,power_mw,82.9118
yumberry_ks_eco1,setup_slack_ns,0.007318
yumberry_ks_eco1,synth_cells,37523
yumberry_ks_eco1,timed_endpoints,33828
yumberry_ks_eco1,wire_length_um,261815
yumberry_ks_v2,bench_idle_end_ns,4966.3
yumberry_ks_v2,bench_idle_start_ns,251.4
yumberry_ks_v2,bench_pass_cycles,33809
yumberry_ks_v2,bench_switch_cycles,32783
yumberry_ks_v2,bench_workload_end_ns,64162.2
yumberry_ks_v2,bench_workload_start_ns,266.4
yumberry_ks_v2,cell_area_um2,6877.43
yumberry_ks_v2,core_area_um2,22045
yumberry_ks_v2,die_area_um2,22704.6
yumberry_ks_v2,excepted_endpoints,144
yumberry_ks_v2,exceptions,8
yumberry_ks_v2,hold_slack_ns,0.000491
yumberry_ks_v2,max_delays_ns,0.943
yumberry_ks_v2,period_ns,0.943
yumberry_ks_v2,power_mw,82.6215
yumberry_ks_v2,setup_slack_ns,0.00696
yumberry_ks_v2,synth_cells,37523
yumberry_ks_v2,timed_endpoints,33822
yumberry_ks_v2,wire_length_um,257316
