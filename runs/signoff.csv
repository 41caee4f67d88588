name,figure,value
wrench_duc,bench_latency_cycles,15
wrench_duc,bench_output_msps,550.2
wrench_duc,cell_area_um2,612209
wrench_duc,core_area_um2,2.13872e+06
wrench_duc,die_area_um2,2.20689e+06
wrench_duc,excepted_endpoints,8638
wrench_duc,exceptions,32
wrench_duc,hold_slack_ns,0.068647
wrench_duc,latency_spread_cycles,0
wrench_duc,max_delays_ns,46.87
wrench_duc,period_ns,7.27
wrench_duc,power_mw,126.136
wrench_duc,setup_slack_ns,0.107558
wrench_duc,synth_cells,33151
wrench_duc,timed_endpoints,24668
wrench_duc,wire_length_um,1.71141e+06
wrench_duc-r12,bench_latency_cycles,15
wrench_duc-r12,bench_output_msps,550.2
wrench_duc-r12,cell_area_um2,622461
wrench_duc-r12,core_area_um2,2.13872e+06
wrench_duc-r12,die_area_um2,2.20689e+06
wrench_duc-r12,excepted_endpoints,8662
wrench_duc-r12,exceptions,32
wrench_duc-r12,hold_slack_ns,0.077073
wrench_duc-r12,latency_spread_cycles,0
wrench_duc-r12,max_delays_ns,46.87
wrench_duc-r12,period_ns,7.27
wrench_duc-r12,power_mw,126.474
wrench_duc-r12,setup_slack_ns,0.103157
wrench_duc-r12,synth_cells,33064
wrench_duc-r12,timed_endpoints,24716
wrench_duc-r12,wire_length_um,1.75286e+06
wrench_duc-r13,bench_latency_cycles,15
wrench_duc-r13,bench_output_msps,550.2
wrench_duc-r13,cell_area_um2,624059
wrench_duc-r13,core_area_um2,2.13872e+06
wrench_duc-r13,die_area_um2,2.20689e+06
wrench_duc-r13,excepted_endpoints,8474
wrench_duc-r13,exceptions,32
wrench_duc-r13,hold_slack_ns,0.078716
wrench_duc-r13,latency_spread_cycles,0
wrench_duc-r13,max_delays_ns,46.87
wrench_duc-r13,period_ns,7.27
wrench_duc-r13,power_mw,126.613
wrench_duc-r13,setup_slack_ns,0.102624
wrench_duc-r13,synth_cells,33155
wrench_duc-r13,timed_endpoints,24532
wrench_duc-r13,wire_length_um,1.77172e+06
