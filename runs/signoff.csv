name,figure,value
pbu,bench_cpl_decision_cycles,4
pbu,bench_cpl_headers_per_cycle,1
pbu,bench_req_decision_cycles,4
pbu,bench_req_headers_per_cycle,1
pbu,cell_area_um2,11494.6
pbu,core_area_um2,25410.7
pbu,die_area_um2,26806.7
pbu,excepted_endpoints,27939
pbu,exceptions,20
pbu,hold_slack_ns,0.010402
pbu,max_delays_ns,10.941
pbu,period_ns,0.941
pbu,power_mw,67.3299
pbu,setup_slack_ns,0.0586
pbu,synth_cells,66721
pbu,timed_endpoints,70753
pbu,wire_length_um,605670
