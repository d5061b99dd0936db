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
