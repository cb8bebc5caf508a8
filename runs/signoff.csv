name,figure,value
pbu,bench_cpl_decision_cycles,4
pbu,bench_cpl_headers_per_cycle,1
pbu,bench_req_decision_cycles,4
pbu,bench_req_headers_per_cycle,1
pbu,cell_area_um2,11558
pbu,core_area_um2,25410.7
pbu,die_area_um2,26806.7
pbu,excepted_endpoints,27971
pbu,exceptions,20
pbu,hold_slack_ns,0.010465
pbu,max_delays_ns,10.941
pbu,period_ns,0.941
pbu,power_mw,67.3539
pbu,setup_slack_ns,0.059351
pbu,synth_cells,67191
pbu,timed_endpoints,70833
pbu,wire_length_um,628647
pbu_f1250,bench_cpl_decision_cycles,4
pbu_f1250,bench_cpl_headers_per_cycle,1
pbu_f1250,bench_req_decision_cycles,4
pbu_f1250,bench_req_headers_per_cycle,1
pbu_f1250,cell_area_um2,11651.9
pbu_f1250,core_area_um2,25410.7
pbu_f1250,die_area_um2,26806.7
pbu_f1250,excepted_endpoints,27971
pbu_f1250,exceptions,20
pbu_f1250,hold_slack_ns,0.009906
pbu_f1250,max_delays_ns,10.8
pbu_f1250,period_ns,0.8
pbu_f1250,power_mw,79.4803
pbu_f1250,setup_slack_ns,0.034223
pbu_f1250,synth_cells,67497
pbu_f1250,timed_endpoints,70833
pbu_f1250,wire_length_um,631260
pbu_revision_2,bench_cpl_decision_cycles,4
pbu_revision_2,bench_cpl_headers_per_cycle,1
pbu_revision_2,bench_req_decision_cycles,4
pbu_revision_2,bench_req_headers_per_cycle,1
pbu_revision_2,cell_area_um2,11494.6
pbu_revision_2,core_area_um2,25410.7
pbu_revision_2,die_area_um2,26806.7
pbu_revision_2,excepted_endpoints,27939
pbu_revision_2,exceptions,20
pbu_revision_2,hold_slack_ns,0.009417
pbu_revision_2,max_delays_ns,10.941
pbu_revision_2,period_ns,0.941
pbu_revision_2,power_mw,67.3231
pbu_revision_2,setup_slack_ns,0.056171
pbu_revision_2,synth_cells,67226
pbu_revision_2,timed_endpoints,70773
pbu_revision_2,wire_length_um,608846
pbu_w16,bench_cpl_decision_cycles,4
pbu_w16,bench_cpl_headers_per_cycle,1
pbu_w16,bench_req_decision_cycles,4
pbu_w16,bench_req_headers_per_cycle,1
pbu_w16,cell_area_um2,12156.6
pbu_w16,core_area_um2,26454
pbu_w16,die_area_um2,27877.9
pbu_w16,excepted_endpoints,29205
pbu_w16,exceptions,20
pbu_w16,hold_slack_ns,0.009492
pbu_w16,max_delays_ns,10.941
pbu_w16,period_ns,0.941
pbu_w16,power_mw,67.5607
pbu_w16,setup_slack_ns,0.046314
pbu_w16,synth_cells,71836
pbu_w16,timed_endpoints,73918
pbu_w16,wire_length_um,649962
