name,figure,value
ldq_bank,bench_fetch_group_rate,1
ldq_bank,bench_mem_ops_per_cycle,6
ldq_bank,cell_area_um2,7229.65
ldq_bank,core_area_um2,13227
ldq_bank,die_area_um2,13772.9
ldq_bank,excepted_endpoints,0
ldq_bank,exceptions,1
ldq_bank,hold_slack_ns,0.010669
ldq_bank,period_ns,0.9009
ldq_bank,power_mw,22.3745
ldq_bank,setup_slack_ns,0.058818
ldq_bank,synth_cells,34599
ldq_bank,timed_endpoints,26410
ldq_bank,wire_length_um,403876
ldq_bank_eco,bench_fetch_group_rate,1
ldq_bank_eco,bench_mem_ops_per_cycle,6
ldq_bank_eco,cell_area_um2,7280.54
ldq_bank_eco,core_area_um2,13227
ldq_bank_eco,die_area_um2,13772.9
ldq_bank_eco,excepted_endpoints,0
ldq_bank_eco,exceptions,1
ldq_bank_eco,hold_slack_ns,0.009708
ldq_bank_eco,period_ns,0.9009
ldq_bank_eco,power_mw,22.4103
ldq_bank_eco,setup_slack_ns,0.055232
ldq_bank_eco,synth_cells,34599
ldq_bank_eco,timed_endpoints,26410
ldq_bank_eco,wire_length_um,404544
ldq_pred,bench_fetch_group_rate,1
ldq_pred,bench_mem_ops_per_cycle,6
ldq_pred,cell_area_um2,8753.79
ldq_pred,core_area_um2,17692.1
ldq_pred,die_area_um2,18297.7
ldq_pred,excepted_endpoints,0
ldq_pred,exceptions,1
ldq_pred,hold_slack_ns,0.006381
ldq_pred,period_ns,0.9009
ldq_pred,power_mw,48.9405
ldq_pred,setup_slack_ns,0.046441
ldq_pred,synth_cells,43358
ldq_pred,timed_endpoints,21388
ldq_pred,wire_length_um,604098
ldq_pred_eco,bench_fetch_group_rate,1
ldq_pred_eco,bench_mem_ops_per_cycle,6
ldq_pred_eco,cell_area_um2,8776.45
ldq_pred_eco,core_area_um2,17692.1
ldq_pred_eco,die_area_um2,18297.7
ldq_pred_eco,excepted_endpoints,0
ldq_pred_eco,exceptions,1
ldq_pred_eco,hold_slack_ns,0.00082
ldq_pred_eco,period_ns,0.9009
ldq_pred_eco,power_mw,49.0128
ldq_pred_eco,setup_slack_ns,0.018028
ldq_pred_eco,synth_cells,43358
ldq_pred_eco,timed_endpoints,21388
ldq_pred_eco,wire_length_um,606208
ldq_pred_metal,bench_fetch_group_rate,1
ldq_pred_metal,bench_mem_ops_per_cycle,6
ldq_pred_metal,cell_area_um2,8753.79
ldq_pred_metal,core_area_um2,17692.1
ldq_pred_metal,die_area_um2,18297.7
ldq_pred_metal,excepted_endpoints,0
ldq_pred_metal,exceptions,1
ldq_pred_metal,hold_slack_ns,0.006322
ldq_pred_metal,period_ns,0.9009
ldq_pred_metal,power_mw,48.9411
ldq_pred_metal,setup_slack_ns,0.046404
ldq_pred_metal,synth_cells,42638
ldq_pred_metal,timed_endpoints,21390
ldq_pred_metal,wire_length_um,604178
ldq_top,bench_fetch_group_rate,1
ldq_top,bench_mem_ops_per_cycle,6
ldq_top,cell_area_um2,4298.29
ldq_top,core_area_um2,96164.4
ldq_top,die_area_um2,97653.9
ldq_top,excepted_endpoints,958
ldq_top,exceptions,15
ldq_top,hold_slack_ns,0.008531
ldq_top,max_delays_ns,0.9009
ldq_top,period_ns,0.9009
ldq_top,power_mw,171.503
ldq_top,setup_slack_ns,0.03568
ldq_top,synth_cells,11048
ldq_top,timed_endpoints,23872
ldq_top,wire_length_um,624218
ldq_top_eco,bench_fetch_group_rate,1
ldq_top_eco,bench_mem_ops_per_cycle,6
ldq_top_eco,cell_area_um2,4326.83
ldq_top_eco,core_area_um2,96164.4
ldq_top_eco,die_area_um2,97653.9
ldq_top_eco,excepted_endpoints,958
ldq_top_eco,exceptions,15
ldq_top_eco,hold_slack_ns,0.003654
ldq_top_eco,max_delays_ns,0.9009
ldq_top_eco,period_ns,0.9009
ldq_top_eco,power_mw,171.811
ldq_top_eco,setup_slack_ns,0.013186
ldq_top_eco,synth_cells,11048
ldq_top_eco,timed_endpoints,23872
ldq_top_eco,wire_length_um,624293
ldq_top_metal,bench_fetch_group_rate,1
ldq_top_metal,bench_mem_ops_per_cycle,6
ldq_top_metal,cell_area_um2,4298.29
ldq_top_metal,core_area_um2,96164.4
ldq_top_metal,die_area_um2,97653.9
ldq_top_metal,excepted_endpoints,958
ldq_top_metal,exceptions,15
ldq_top_metal,hold_slack_ns,0.008531
ldq_top_metal,max_delays_ns,0.9009
ldq_top_metal,period_ns,0.9009
ldq_top_metal,power_mw,171.504
ldq_top_metal,setup_slack_ns,0.035671
ldq_top_metal,synth_cells,11048
ldq_top_metal,timed_endpoints,23872
ldq_top_metal,wire_length_um,624218
