name,figure,value
manakin_sqm,bench_alarm_latency_cycles,268
manakin_sqm,bench_snapshot_cycles,4657
manakin_sqm,cell_area_um2,800145
manakin_sqm,core_area_um2,3.01689e+06
manakin_sqm,die_area_um2,3.0912e+06
manakin_sqm,excepted_endpoints,46
manakin_sqm,exceptions,12
manakin_sqm,hold_slack_ns,0.011393
manakin_sqm,max_delays_ns,8.5
manakin_sqm,period_ns,8.5
manakin_sqm,power_mw,27.4757
manakin_sqm,setup_slack_ns,1.32983
manakin_sqm,synth_cells,32499
manakin_sqm,timed_endpoints,36137
manakin_sqm,wire_length_um,2.17933e+06
manakin_sqm_143,bench_alarm_latency_cycles,268
manakin_sqm_143,bench_snapshot_cycles,4657
manakin_sqm_143,cell_area_um2,801223
manakin_sqm_143,core_area_um2,3.01689e+06
manakin_sqm_143,die_area_um2,3.0912e+06
manakin_sqm_143,excepted_endpoints,46
manakin_sqm_143,exceptions,12
manakin_sqm_143,hold_slack_ns,0.056091
manakin_sqm_143,max_delays_ns,15.482
manakin_sqm_143,period_ns,6.982
manakin_sqm_143,power_mw,33.7685
manakin_sqm_143,setup_slack_ns,0.696931
manakin_sqm_143,synth_cells,32579
manakin_sqm_143,timed_endpoints,36137
manakin_sqm_143,wire_length_um,2.17556e+06
manakin_sqm_1p,bench_alarm_latency_cycles,268
manakin_sqm_1p,bench_snapshot_cycles,4657
manakin_sqm_1p,cell_area_um2,802852
manakin_sqm_1p,core_area_um2,2.73994e+06
manakin_sqm_1p,die_area_um2,2.8108e+06
manakin_sqm_1p,excepted_endpoints,46
manakin_sqm_1p,exceptions,12
manakin_sqm_1p,hold_slack_ns,0.034246
manakin_sqm_1p,max_delays_ns,8.5
manakin_sqm_1p,period_ns,8.5
manakin_sqm_1p,power_mw,27.6937
manakin_sqm_1p,setup_slack_ns,0.920981
manakin_sqm_1p,synth_cells,32784
manakin_sqm_1p,timed_endpoints,36368
manakin_sqm_1p,wire_length_um,2.17432e+06
manakin_sqm_1p_eco,bench_alarm_latency_cycles,268
manakin_sqm_1p_eco,bench_snapshot_cycles,4657
manakin_sqm_1p_eco,cell_area_um2,802852
manakin_sqm_1p_eco,core_area_um2,2.73994e+06
manakin_sqm_1p_eco,die_area_um2,2.8108e+06
manakin_sqm_1p_eco,excepted_endpoints,46
manakin_sqm_1p_eco,exceptions,12
manakin_sqm_1p_eco,hold_slack_ns,0.034246
manakin_sqm_1p_eco,max_delays_ns,8.5
manakin_sqm_1p_eco,period_ns,8.5
manakin_sqm_1p_eco,power_mw,27.6937
manakin_sqm_1p_eco,setup_slack_ns,0.920981
manakin_sqm_1p_eco,synth_cells,32784
manakin_sqm_1p_eco,timed_endpoints,36368
manakin_sqm_1p_eco,wire_length_um,2.17432e+06
manakin_sqm_compact,bench_alarm_latency_cycles,268
manakin_sqm_compact,bench_snapshot_cycles,4657
manakin_sqm_compact,cell_area_um2,796908
manakin_sqm_compact,core_area_um2,2.40504e+06
manakin_sqm_compact,die_area_um2,2.46971e+06
manakin_sqm_compact,excepted_endpoints,46
manakin_sqm_compact,exceptions,12
manakin_sqm_compact,hold_slack_ns,0.039258
manakin_sqm_compact,max_delays_ns,8.5
manakin_sqm_compact,period_ns,8.5
manakin_sqm_compact,power_mw,26.9968
manakin_sqm_compact,setup_slack_ns,1.54354
manakin_sqm_compact,synth_cells,32499
manakin_sqm_compact,timed_endpoints,36137
manakin_sqm_compact,wire_length_um,2.30881e+06
manakin_sqm_eco,bench_alarm_latency_cycles,268
manakin_sqm_eco,bench_snapshot_cycles,4657
manakin_sqm_eco,cell_area_um2,800145
manakin_sqm_eco,core_area_um2,3.01689e+06
manakin_sqm_eco,die_area_um2,3.0912e+06
manakin_sqm_eco,excepted_endpoints,46
manakin_sqm_eco,exceptions,12
manakin_sqm_eco,hold_slack_ns,0.011393
manakin_sqm_eco,max_delays_ns,8.5
manakin_sqm_eco,period_ns,8.5
manakin_sqm_eco,power_mw,27.4757
manakin_sqm_eco,setup_slack_ns,1.32983
manakin_sqm_eco,synth_cells,32499
manakin_sqm_eco,timed_endpoints,36137
manakin_sqm_eco,wire_length_um,2.17933e+06
