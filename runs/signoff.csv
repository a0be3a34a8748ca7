name,figure,value
soapberry_tc,bench_multipliers,16
soapberry_tc,bench_pass_cycles,33041
soapberry_tc,bench_step_latency_cycles,15
soapberry_tc,cell_area_um2,6641.39
soapberry_tc,core_area_um2,51683.5
soapberry_tc,die_area_um2,52670.2
soapberry_tc,excepted_endpoints,14645
soapberry_tc,exceptions,10
soapberry_tc,hold_slack_ns,0.011407
soapberry_tc,max_delays_ns,6.25
soapberry_tc,pass_overhead_cycles,273
soapberry_tc,period_ns,1.25
soapberry_tc,power_mw,150.113
soapberry_tc,setup_slack_ns,0.055746
soapberry_tc,synth_cells,34700
soapberry_tc,timed_endpoints,36725
soapberry_tc,wire_length_um,513456
soapberry_tc_eco1,bench_multipliers,16
soapberry_tc_eco1,bench_pass_cycles,33041
soapberry_tc_eco1,bench_step_latency_cycles,15
soapberry_tc_eco1,cell_area_um2,6642.31
soapberry_tc_eco1,core_area_um2,51683.5
soapberry_tc_eco1,die_area_um2,52670.2
soapberry_tc_eco1,excepted_endpoints,14647
soapberry_tc_eco1,exceptions,10
soapberry_tc_eco1,hold_slack_ns,0.011407
soapberry_tc_eco1,max_delays_ns,6.25
soapberry_tc_eco1,pass_overhead_cycles,273
soapberry_tc_eco1,period_ns,1.25
soapberry_tc_eco1,power_mw,150.113
soapberry_tc_eco1,setup_slack_ns,0.055746
soapberry_tc_eco1,synth_cells,34680
soapberry_tc_eco1,timed_endpoints,36726
soapberry_tc_eco1,wire_length_um,513636
soapberry_tc_f900,bench_multipliers,16
soapberry_tc_f900,bench_pass_cycles,33041
soapberry_tc_f900,bench_step_latency_cycles,15
soapberry_tc_f900,cell_area_um2,6986.78
soapberry_tc_f900,core_area_um2,51683.5
soapberry_tc_f900,die_area_um2,52670.2
soapberry_tc_f900,excepted_endpoints,14668
soapberry_tc_f900,exceptions,13
soapberry_tc_f900,hold_slack_ns,0.010683
soapberry_tc_f900,max_delays_ns,7.361
soapberry_tc_f900,pass_overhead_cycles,273
soapberry_tc_f900,pass_time_ns,36708.6
soapberry_tc_f900,period_ns,1.111
soapberry_tc_f900,power_mw,169.232
soapberry_tc_f900,setup_slack_ns,0.020227
soapberry_tc_f900,synth_cells,35576
soapberry_tc_f900,timed_endpoints,36727
soapberry_tc_f900,wire_length_um,542032
soapberry_tc_f900b,bench_multipliers,16
soapberry_tc_f900b,bench_pass_cycles,33041
soapberry_tc_f900b,bench_step_latency_cycles,15
soapberry_tc_f900b,cell_area_um2,7093.3
soapberry_tc_f900b,core_area_um2,51683.5
soapberry_tc_f900b,die_area_um2,52670.2
soapberry_tc_f900b,excepted_endpoints,14814
soapberry_tc_f900b,exceptions,13
soapberry_tc_f900b,hold_slack_ns,0.011273
soapberry_tc_f900b,max_delays_ns,7.361
soapberry_tc_f900b,pass_overhead_cycles,273
soapberry_tc_f900b,pass_time_ns,36708.6
soapberry_tc_f900b,period_ns,1.111
soapberry_tc_f900b,power_mw,169.315
soapberry_tc_f900b,setup_slack_ns,0.023941
soapberry_tc_f900b,synth_cells,35576
soapberry_tc_f900b,timed_endpoints,36946
soapberry_tc_f900b,wire_length_um,540794
soapberry_tc_f900b_eco2,bench_multipliers,16
soapberry_tc_f900b_eco2,bench_pass_cycles,33041
soapberry_tc_f900b_eco2,bench_revision,2
soapberry_tc_f900b_eco2,bench_step_latency_cycles,15
soapberry_tc_f900b_eco2,cell_area_um2,7093.3
soapberry_tc_f900b_eco2,core_area_um2,51683.5
soapberry_tc_f900b_eco2,die_area_um2,52670.2
soapberry_tc_f900b_eco2,excepted_endpoints,14814
soapberry_tc_f900b_eco2,exceptions,13
soapberry_tc_f900b_eco2,hold_slack_ns,0.011273
soapberry_tc_f900b_eco2,max_delays_ns,7.361
soapberry_tc_f900b_eco2,pass_overhead_cycles,273
soapberry_tc_f900b_eco2,pass_time_ns,36708.6
soapberry_tc_f900b_eco2,period_ns,1.111
soapberry_tc_f900b_eco2,power_mw,169.315
soapberry_tc_f900b_eco2,setup_slack_ns,0.023293
soapberry_tc_f900b_eco2,synth_cells,35618
soapberry_tc_f900b_eco2,timed_endpoints,36946
soapberry_tc_f900b_eco2,wire_length_um,540926
soapberry_tc_m32,bench_multipliers,32
soapberry_tc_m32,bench_pass_cycles,16657
soapberry_tc_m32,bench_step_latency_cycles,13
soapberry_tc_m32,cell_area_um2,9518.96
soapberry_tc_m32,core_area_um2,58264.3
soapberry_tc_m32,die_area_um2,59311.7
soapberry_tc_m32,excepted_endpoints,17865
soapberry_tc_m32,exceptions,10
soapberry_tc_m32,hold_slack_ns,0.011035
soapberry_tc_m32,max_delays_ns,6.25
soapberry_tc_m32,pass_overhead_cycles,273
soapberry_tc_m32,period_ns,1.25
soapberry_tc_m32,power_mw,161.621
soapberry_tc_m32,setup_slack_ns,0.039224
soapberry_tc_m32,synth_cells,51842
soapberry_tc_m32,timed_endpoints,44675
soapberry_tc_m32,wire_length_um,636568
soapberry_tc_m32_eco1,bench_multipliers,32
soapberry_tc_m32_eco1,bench_pass_cycles,16657
soapberry_tc_m32_eco1,bench_step_latency_cycles,13
soapberry_tc_m32_eco1,cell_area_um2,9520.04
soapberry_tc_m32_eco1,core_area_um2,58264.3
soapberry_tc_m32_eco1,die_area_um2,59311.7
soapberry_tc_m32_eco1,excepted_endpoints,17865
soapberry_tc_m32_eco1,exceptions,10
soapberry_tc_m32_eco1,hold_slack_ns,0.011035
soapberry_tc_m32_eco1,max_delays_ns,6.25
soapberry_tc_m32_eco1,pass_overhead_cycles,273
soapberry_tc_m32_eco1,period_ns,1.25
soapberry_tc_m32_eco1,power_mw,161.621
soapberry_tc_m32_eco1,setup_slack_ns,0.039224
soapberry_tc_m32_eco1,synth_cells,51782
soapberry_tc_m32_eco1,timed_endpoints,44675
soapberry_tc_m32_eco1,wire_length_um,636628
