name,figure,value
mme,bench_machine_cycles,54
mme,bench_machines_per_step,8
mme,bench_traffic_end_ns,57261
mme,bench_traffic_start_ns,50089
mme,bench_turnaround_cycles,148
mme,cell_area_um2,21480.8
mme,core_area_um2,54439.1
mme,die_area_um2,56360.8
mme,excepted_endpoints,340
mme,exceptions,14
mme,hold_slack_ns,0.011678
mme,max_delays_ns,1.111
mme,period_ns,1.111
mme,power_mw,69.7406
mme,setup_slack_ns,0.019699
mme,step_cycles,432
mme,synth_cells,141672
mme,timed_endpoints,81996
mme,wire_length_um,954298
mme_b0,bench_machine_cycles,54
mme_b0,bench_machines_per_step,8
mme_b0,bench_traffic_end_ns,57261
mme_b0,bench_traffic_start_ns,50089
mme_b0,bench_turnaround_cycles,148
mme_b0,cell_area_um2,21513.4
mme_b0,core_area_um2,51677.5
mme_b0,die_area_um2,53535.9
mme_b0,excepted_endpoints,340
mme_b0,exceptions,14
mme_b0,hold_slack_ns,0.005573
mme_b0,max_delays_ns,1.111
mme_b0,period_ns,1.111
mme_b0,power_mw,69.807
mme_b0,setup_slack_ns,0.019353
mme_b0,step_cycles,432
mme_b0,synth_cells,141672
mme_b0,timed_endpoints,81996
mme_b0,wire_length_um,948104
