name,figure,value
nhe_part,bench_key_lanes,4
nhe_part,bench_keys_per_pc_cycle,4
nhe_part,cell_area_um2,7220.31
nhe_part,core_area_um2,12145.5
nhe_part,die_area_um2,15642.8
nhe_part,excepted_endpoints,550
nhe_part,exceptions,48
nhe_part,hold_slack_ns,0.006461
nhe_part,max_delays_ns,6.5
nhe_part,period_ns,0.666667
nhe_part,power_mw,105.577
nhe_part,setup_slack_ns,0.009548
nhe_part,synth_cells,38412
nhe_part,timed_endpoints,51818
nhe_part,wire_length_um,241395
nhe_part_r12,bench_key_lanes,4
nhe_part_r12,bench_keys_per_pc_cycle,4
nhe_part_r12,cell_area_um2,7101.47
nhe_part_r12,core_area_um2,12145.5
nhe_part_r12,die_area_um2,15642.8
nhe_part_r12,excepted_endpoints,550
nhe_part_r12,exceptions,48
nhe_part_r12,hold_slack_ns,0.006669
nhe_part_r12,max_delays_ns,6.5
nhe_part_r12,period_ns,0.666667
nhe_part_r12,power_mw,78.3204
nhe_part_r12,setup_slack_ns,0.005089
nhe_part_r12,synth_cells,38435
nhe_part_r12,timed_endpoints,51887
nhe_part_r12,wire_length_um,243320
nhe_part_r13,bench_key_lanes,4
nhe_part_r13,bench_keys_per_pc_cycle,4
nhe_part_r13,cell_area_um2,7137.14
nhe_part_r13,core_area_um2,12145.5
nhe_part_r13,die_area_um2,15642.8
nhe_part_r13,excepted_endpoints,550
nhe_part_r13,exceptions,48
nhe_part_r13,hold_slack_ns,0.01006
nhe_part_r13,max_delays_ns,6.5
nhe_part_r13,period_ns,0.666667
nhe_part_r13,power_mw,78.817
nhe_part_r13,setup_slack_ns,0.005642
nhe_part_r13,synth_cells,38435
nhe_part_r13,timed_endpoints,51887
nhe_part_r13,wire_length_um,244478
nhe_top,bench_key_lanes,4
nhe_top,bench_keys_per_pc_cycle,4
nhe_top,cell_area_um2,4603.42
nhe_top,core_area_um2,76381.6
nhe_top,die_area_um2,77710.8
nhe_top,excepted_endpoints,3402
nhe_top,exceptions,47
nhe_top,hold_slack_ns,0.00809
nhe_top,lane_rate,1
nhe_top,max_delays_ns,3.40667
nhe_top,period_ns,0.666667
nhe_top,power_mw,504.087
nhe_top,setup_slack_ns,0.001079
nhe_top,synth_cells,19859
nhe_top,timed_endpoints,46182
nhe_top,wire_length_um,376786
nhe_top_eco,bench_key_lanes,4
nhe_top_eco,bench_keys_per_pc_cycle,4
nhe_top_eco,cell_area_um2,4606.14
nhe_top_eco,core_area_um2,76381.6
nhe_top_eco,die_area_um2,77710.8
nhe_top_eco,excepted_endpoints,3402
nhe_top_eco,exceptions,47
nhe_top_eco,hold_slack_ns,0.008098
nhe_top_eco,lane_rate,1
nhe_top_eco,max_delays_ns,3.40667
nhe_top_eco,period_ns,0.666667
nhe_top_eco,power_mw,504.089
nhe_top_eco,setup_slack_ns,0.001079
nhe_top_eco,synth_cells,19903
nhe_top_eco,timed_endpoints,46188
nhe_top_eco,wire_length_um,377102
nhe_top_r12,bench_key_lanes,4
nhe_top_r12,bench_keys_per_pc_cycle,4
nhe_top_r12,cell_area_um2,4440.48
nhe_top_r12,core_area_um2,76381.6
nhe_top_r12,die_area_um2,77710.8
nhe_top_r12,excepted_endpoints,2772
nhe_top_r12,exceptions,47
nhe_top_r12,hold_slack_ns,0.01126
nhe_top_r12,lane_rate,1
nhe_top_r12,max_delays_ns,3.40667
nhe_top_r12,period_ns,0.666667
nhe_top_r12,power_mw,339.558
nhe_top_r12,setup_slack_ns,0.009319
nhe_top_r12,synth_cells,19444
nhe_top_r12,timed_endpoints,46278
nhe_top_r12,wire_length_um,375052
nhe_top_r13,bench_key_lanes,4
nhe_top_r13,bench_keys_per_pc_cycle,4
nhe_top_r13,cell_area_um2,4451.52
nhe_top_r13,core_area_um2,76381.6
nhe_top_r13,die_area_um2,77710.8
nhe_top_r13,excepted_endpoints,2768
nhe_top_r13,exceptions,47
nhe_top_r13,hold_slack_ns,0.009379
nhe_top_r13,lane_rate,1
nhe_top_r13,max_delays_ns,3.40667
nhe_top_r13,period_ns,0.666667
nhe_top_r13,power_mw,341.387
nhe_top_r13,setup_slack_ns,0.004403
nhe_top_r13,synth_cells,19808
nhe_top_r13,timed_endpoints,46374
nhe_top_r13,wire_length_um,385023
