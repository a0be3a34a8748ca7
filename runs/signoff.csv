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
