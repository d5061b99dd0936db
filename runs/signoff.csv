name,figure,value
mtr,bench_latency_cycles,9
mtr,bench_updates_per_cycle,5
mtr,cell_area_um2,4846.01
mtr,core_area_um2,12517.2
mtr,die_area_um2,13100.7
mtr,excepted_endpoints,0
mtr,exceptions,2
mtr,hold_slack_ns,0.006798
mtr,period_ns,1.25
mtr,power_mw,25.9541
mtr,setup_slack_ns,0.087636
mtr,synth_cells,25003
mtr,timed_endpoints,28802
mtr,wire_length_um,172728
mtr_1g,bench_latency_cycles,9
mtr_1g,bench_updates_per_cycle,5
mtr_1g,cell_area_um2,4955.35
mtr_1g,core_area_um2,12517.2
mtr_1g,die_area_um2,13100.7
mtr_1g,excepted_endpoints,0
mtr_1g,exceptions,2
mtr_1g,hold_slack_ns,0.009094
mtr_1g,period_ns,1
mtr_1g,power_mw,32.6692
mtr_1g,setup_slack_ns,0.049173
mtr_1g,synth_cells,25276
mtr_1g,timed_endpoints,28800
mtr_1g,wire_length_um,178912
mtr_eco1,bench_latency_cycles,9
mtr_eco1,bench_updates_per_cycle,5
mtr_eco1,cell_area_um2,4846.89
mtr_eco1,core_area_um2,12517.2
mtr_eco1,die_area_um2,13100.7
mtr_eco1,excepted_endpoints,0
mtr_eco1,exceptions,2
mtr_eco1,hold_slack_ns,0.006798
mtr_eco1,period_ns,1.25
mtr_eco1,power_mw,25.9559
mtr_eco1,setup_slack_ns,0.087636
mtr_eco1,synth_cells,25047
mtr_eco1,timed_endpoints,28802
mtr_eco1,wire_length_um,172772
mtr_l4,bench_latency_cycles,9
mtr_l4,bench_updates_per_cycle,4
mtr_l4,cell_area_um2,4011.29
mtr_l4,core_area_um2,10037.1
mtr_l4,die_area_um2,10670.5
mtr_l4,excepted_endpoints,0
mtr_l4,exceptions,2
mtr_l4,hold_slack_ns,0.011083
mtr_l4,period_ns,1.25
mtr_l4,power_mw,21.2498
mtr_l4,setup_slack_ns,0.063184
mtr_l4,synth_cells,20038
mtr_l4,timed_endpoints,23302
mtr_l4,wire_length_um,138185
mtr_l4_eco2,bench_latency_cycles,9
mtr_l4_eco2,bench_updates_per_cycle,4
mtr_l4_eco2,cell_area_um2,4011.29
mtr_l4_eco2,core_area_um2,10037.1
mtr_l4_eco2,die_area_um2,10670.5
mtr_l4_eco2,excepted_endpoints,0
mtr_l4_eco2,exceptions,2
mtr_l4_eco2,hold_slack_ns,0.01104
mtr_l4_eco2,period_ns,1.25
mtr_l4_eco2,power_mw,21.2479
mtr_l4_eco2,setup_slack_ns,0.063164
mtr_l4_eco2,synth_cells,20098
mtr_l4_eco2,timed_endpoints,23302
mtr_l4_eco2,wire_length_um,138568
mtr_l4_lp,bench_latency_cycles,9
mtr_l4_lp,bench_updates_per_cycle,4
mtr_l4_lp,cell_area_um2,3841.03
mtr_l4_lp,core_area_um2,10037.1
mtr_l4_lp,die_area_um2,10670.5
mtr_l4_lp,excepted_endpoints,0
mtr_l4_lp,exceptions,2
mtr_l4_lp,hold_slack_ns,0.011967
mtr_l4_lp,period_ns,1.25
mtr_l4_lp,power_mw,19.9652
mtr_l4_lp,setup_slack_ns,0.119491
mtr_l4_lp,synth_cells,20039
mtr_l4_lp,timed_endpoints,23312
mtr_l4_lp,wire_length_um,137523
