name,figure,value
lane_pair,bench_beats_per_cycle,1
lane_pair,bench_cycles,23092
lane_pair,bench_fma_per_cycle,16
lane_pair,bench_handover_cycles,1
lane_pair,bench_op_to_result_cycles,15
lane_pair,bench_workload_from_ns,1703.2
lane_pair,bench_workload_to_ns,20905.7
lane_pair,cell_area_um2,3647.99
lane_pair,core_area_um2,8734
lane_pair,die_area_um2,8734
lane_pair,excepted_endpoints,0
lane_pair,exceptions,2
lane_pair,hold_slack_ns,0.009672
lane_pair,period_ns,1.111
lane_pair,power_mw,31.811
lane_pair,setup_slack_ns,0.06425
lane_pair,synth_cells,19708
lane_pair,timed_endpoints,18274
lane_pair,wire_length_um,157485
lane_pair_1ghz,bench_beats_per_cycle,1
lane_pair_1ghz,bench_cycles,23506
lane_pair_1ghz,bench_fma_per_cycle,16
lane_pair_1ghz,bench_handover_cycles,1
lane_pair_1ghz,bench_op_to_result_cycles,15
lane_pair_1ghz,bench_workload_from_ns,1687
lane_pair_1ghz,bench_workload_to_ns,18971
lane_pair_1ghz,cell_area_um2,3652.39
lane_pair_1ghz,core_area_um2,8734
lane_pair_1ghz,die_area_um2,8734
lane_pair_1ghz,excepted_endpoints,0
lane_pair_1ghz,exceptions,2
lane_pair_1ghz,hold_slack_ns,0.008442
lane_pair_1ghz,period_ns,1
lane_pair_1ghz,power_mw,35.0958
lane_pair_1ghz,setup_slack_ns,0.041016
lane_pair_1ghz,synth_cells,19831
lane_pair_1ghz,timed_endpoints,18274
lane_pair_1ghz,wire_length_um,157867
simd_array,bench_beats_per_cycle,1
simd_array,bench_cycles,23466
simd_array,bench_fma_per_cycle,16
simd_array,bench_handover_cycles,1
simd_array,bench_op_to_result_cycles,15
simd_array,bench_workload_from_ns,1838.7
simd_array,bench_workload_to_ns,21041.2
simd_array,cell_area_um2,4290.33
simd_array,core_area_um2,128113
simd_array,die_area_um2,128113
simd_array,excepted_endpoints,576
simd_array,exceptions,8
simd_array,hold_slack_ns,0.006458
simd_array,max_delays_ns,1.111
simd_array,period_ns,1.111
simd_array,power_mw,259.051
simd_array,setup_slack_ns,0.057408
simd_array,synth_cells,16426
simd_array,timed_endpoints,28348
simd_array,wire_length_um,625289
simd_array-eco,bench_beats_per_cycle,1
simd_array-eco,bench_cycles,23466
simd_array-eco,bench_fma_per_cycle,16
simd_array-eco,bench_handover_cycles,1
simd_array-eco,bench_op_to_result_cycles,15
simd_array-eco,bench_workload_from_ns,1838.7
simd_array-eco,bench_workload_to_ns,21041.2
simd_array-eco,cell_area_um2,4275.57
simd_array-eco,core_area_um2,128113
simd_array-eco,die_area_um2,128113
simd_array-eco,excepted_endpoints,576
simd_array-eco,exceptions,8
simd_array-eco,hold_slack_ns,0.0091
simd_array-eco,max_delays_ns,1.111
simd_array-eco,period_ns,1.111
simd_array-eco,power_mw,258.985
simd_array-eco,setup_slack_ns,0.053596
simd_array-eco,synth_cells,16187
simd_array-eco,timed_endpoints,28326
simd_array-eco,wire_length_um,627623
simd_array-metal,bench_beats_per_cycle,1
simd_array-metal,bench_cycles,23466
simd_array-metal,bench_fma_per_cycle,16
simd_array-metal,bench_handover_cycles,1
simd_array-metal,bench_op_to_result_cycles,15
simd_array-metal,bench_workload_from_ns,1838.7
simd_array-metal,bench_workload_to_ns,21041.2
simd_array-metal,cell_area_um2,4275.57
simd_array-metal,core_area_um2,128113
simd_array-metal,die_area_um2,128113
simd_array-metal,excepted_endpoints,576
simd_array-metal,exceptions,8
simd_array-metal,hold_slack_ns,0.008425
simd_array-metal,max_delays_ns,1.111
simd_array-metal,period_ns,1.111
simd_array-metal,power_mw,258.985
simd_array-metal,setup_slack_ns,0.054795
simd_array-metal,synth_cells,16187
simd_array-metal,timed_endpoints,28326
simd_array-metal,wire_length_um,627638
simd_array_1ghz,bench_beats_per_cycle,1
simd_array_1ghz,bench_cycles,23506
simd_array_1ghz,bench_fma_per_cycle,16
simd_array_1ghz,bench_handover_cycles,1
simd_array_1ghz,bench_op_to_result_cycles,15
simd_array_1ghz,bench_workload_from_ns,1687
simd_array_1ghz,bench_workload_to_ns,18971
simd_array_1ghz,cell_area_um2,4299.35
simd_array_1ghz,core_area_um2,128113
simd_array_1ghz,die_area_um2,128113
simd_array_1ghz,excepted_endpoints,576
simd_array_1ghz,exceptions,8
simd_array_1ghz,hold_slack_ns,0.008209
simd_array_1ghz,max_delays_ns,1
simd_array_1ghz,period_ns,1
simd_array_1ghz,power_mw,285.825
simd_array_1ghz,setup_slack_ns,0.037904
simd_array_1ghz,synth_cells,16362
simd_array_1ghz,timed_endpoints,28348
simd_array_1ghz,wire_length_um,615192
simd_array_1ghz_metal,bench_beats_per_cycle,1
simd_array_1ghz_metal,bench_cycles,23506
simd_array_1ghz_metal,bench_fma_per_cycle,16
simd_array_1ghz_metal,bench_handover_cycles,1
simd_array_1ghz_metal,bench_op_to_result_cycles,15
simd_array_1ghz_metal,bench_workload_from_ns,1687
simd_array_1ghz_metal,bench_workload_to_ns,18971
simd_array_1ghz_metal,cell_area_um2,4366.75
simd_array_1ghz_metal,core_area_um2,128113
simd_array_1ghz_metal,die_area_um2,128113
simd_array_1ghz_metal,excepted_endpoints,576
simd_array_1ghz_metal,exceptions,8
simd_array_1ghz_metal,hold_slack_ns,0.010046
simd_array_1ghz_metal,max_delays_ns,1
simd_array_1ghz_metal,period_ns,1
simd_array_1ghz_metal,power_mw,285.954
simd_array_1ghz_metal,setup_slack_ns,0.005428
simd_array_1ghz_metal,synth_cells,16094
simd_array_1ghz_metal,timed_endpoints,28326
simd_array_1ghz_metal,wire_length_um,636196
