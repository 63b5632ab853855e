name,figure,value
ldq_bank,bench_fetch_group_rate,1
ldq_bank,bench_mem_ops_per_cycle,6
ldq_bank,cell_area_um2,7220.54
ldq_bank,core_area_um2,13227
ldq_bank,die_area_um2,13772.9
ldq_bank,excepted_endpoints,0
ldq_bank,exceptions,1
ldq_bank,hold_slack_ns,0.010436
ldq_bank,period_ns,0.9009
ldq_bank,power_mw,22.1347
ldq_bank,setup_slack_ns,0.055257
ldq_bank,synth_cells,34599
ldq_bank,timed_endpoints,26386
ldq_bank,wire_length_um,406508
ldq_bank_eco,bench_fetch_group_rate,1
ldq_bank_eco,bench_mem_ops_per_cycle,6
ldq_bank_eco,cell_area_um2,7272.36
ldq_bank_eco,core_area_um2,13227
ldq_bank_eco,die_area_um2,13772.9
ldq_bank_eco,excepted_endpoints,0
ldq_bank_eco,exceptions,1
ldq_bank_eco,hold_slack_ns,0.009418
ldq_bank_eco,period_ns,0.9009
ldq_bank_eco,power_mw,22.1618
ldq_bank_eco,setup_slack_ns,0.055179
ldq_bank_eco,synth_cells,34599
ldq_bank_eco,timed_endpoints,26386
ldq_bank_eco,wire_length_um,407129
ldq_pred,bench_fetch_group_rate,1
ldq_pred,bench_mem_ops_per_cycle,6
ldq_pred,cell_area_um2,9120.46
ldq_pred,core_area_um2,17692.1
ldq_pred,die_area_um2,18297.7
ldq_pred,excepted_endpoints,0
ldq_pred,exceptions,1
ldq_pred,hold_slack_ns,0.008381
ldq_pred,period_ns,0.9009
ldq_pred,power_mw,49.4027
ldq_pred,setup_slack_ns,0.011766
ldq_pred,synth_cells,43358
ldq_pred,timed_endpoints,21364
ldq_pred,wire_length_um,604399
ldq_pred_eco,bench_fetch_group_rate,1
ldq_pred_eco,bench_mem_ops_per_cycle,6
ldq_pred_eco,cell_area_um2,9143.34
ldq_pred_eco,core_area_um2,17692.1
ldq_pred_eco,die_area_um2,18297.7
ldq_pred_eco,excepted_endpoints,0
ldq_pred_eco,exceptions,1
ldq_pred_eco,hold_slack_ns,0.004403
ldq_pred_eco,period_ns,0.9009
ldq_pred_eco,power_mw,49.4318
ldq_pred_eco,setup_slack_ns,0.010108
ldq_pred_eco,synth_cells,43358
ldq_pred_eco,timed_endpoints,21364
ldq_pred_eco,wire_length_um,605220
ldq_top,bench_fetch_group_rate,1
ldq_top,bench_mem_ops_per_cycle,6
ldq_top,cell_area_um2,4173.85
ldq_top,core_area_um2,96164.4
ldq_top,die_area_um2,97653.9
ldq_top,excepted_endpoints,958
ldq_top,exceptions,15
ldq_top,hold_slack_ns,0.006161
ldq_top,max_delays_ns,0.9009
ldq_top,period_ns,0.9009
ldq_top,power_mw,170.191
ldq_top,setup_slack_ns,0.026777
ldq_top,synth_cells,11082
ldq_top,timed_endpoints,23822
ldq_top,wire_length_um,597973
ldq_top_eco,bench_fetch_group_rate,1
ldq_top_eco,bench_mem_ops_per_cycle,6
ldq_top_eco,cell_area_um2,4196.9
ldq_top_eco,core_area_um2,96164.4
ldq_top_eco,die_area_um2,97653.9
ldq_top_eco,excepted_endpoints,958
ldq_top_eco,exceptions,15
ldq_top_eco,hold_slack_ns,0.001206
ldq_top_eco,max_delays_ns,0.9009
ldq_top_eco,period_ns,0.9009
ldq_top_eco,power_mw,170.397
ldq_top_eco,setup_slack_ns,0.03152
ldq_top_eco,synth_cells,11082
ldq_top_eco,timed_endpoints,23822
ldq_top_eco,wire_length_um,598153
