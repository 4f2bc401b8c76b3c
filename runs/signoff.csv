name,figure,value
manakin_sqm,bench_alarm_latency_cycles,268
manakin_sqm,bench_snapshot_cycles,4657
manakin_sqm,cell_area_um2,798839
manakin_sqm,core_area_um2,3.01689e+06
manakin_sqm,die_area_um2,3.0912e+06
manakin_sqm,excepted_endpoints,40
manakin_sqm,exceptions,12
manakin_sqm,hold_slack_ns,0.040608
manakin_sqm,max_delays_ns,8.5
manakin_sqm,period_ns,8.5
manakin_sqm,power_mw,27.5947
manakin_sqm,setup_slack_ns,0.942091
manakin_sqm,synth_cells,32377
manakin_sqm,timed_endpoints,36136
manakin_sqm,wire_length_um,2.15334e+06
manakin_sqm_143,bench_alarm_latency_cycles,268
manakin_sqm_143,bench_snapshot_cycles,4657
manakin_sqm_143,cell_area_um2,805389
manakin_sqm_143,core_area_um2,3.01689e+06
manakin_sqm_143,die_area_um2,3.0912e+06
manakin_sqm_143,excepted_endpoints,40
manakin_sqm_143,exceptions,12
manakin_sqm_143,hold_slack_ns,0.038889
manakin_sqm_143,max_delays_ns,15.482
manakin_sqm_143,period_ns,6.982
manakin_sqm_143,power_mw,33.9597
manakin_sqm_143,setup_slack_ns,0.690459
manakin_sqm_143,synth_cells,32555
manakin_sqm_143,timed_endpoints,36136
manakin_sqm_143,wire_length_um,2.19312e+06
manakin_sqm_1p,bench_alarm_latency_cycles,268
manakin_sqm_1p,bench_snapshot_cycles,4657
manakin_sqm_1p,cell_area_um2,801163
manakin_sqm_1p,core_area_um2,2.73994e+06
manakin_sqm_1p,die_area_um2,2.8108e+06
manakin_sqm_1p,excepted_endpoints,40
manakin_sqm_1p,exceptions,12
manakin_sqm_1p,hold_slack_ns,0.01468
manakin_sqm_1p,max_delays_ns,8.5
manakin_sqm_1p,period_ns,8.5
manakin_sqm_1p,power_mw,27.6557
manakin_sqm_1p,setup_slack_ns,0.848821
manakin_sqm_1p,synth_cells,32738
manakin_sqm_1p,timed_endpoints,36367
manakin_sqm_1p,wire_length_um,2.21951e+06
manakin_sqm_1p_eco,bench_alarm_latency_cycles,268
manakin_sqm_1p_eco,bench_snapshot_cycles,4657
manakin_sqm_1p_eco,cell_area_um2,801163
manakin_sqm_1p_eco,core_area_um2,2.73994e+06
manakin_sqm_1p_eco,die_area_um2,2.8108e+06
manakin_sqm_1p_eco,excepted_endpoints,40
manakin_sqm_1p_eco,exceptions,12
manakin_sqm_1p_eco,hold_slack_ns,0.01468
manakin_sqm_1p_eco,max_delays_ns,8.5
manakin_sqm_1p_eco,period_ns,8.5
manakin_sqm_1p_eco,power_mw,27.6557
manakin_sqm_1p_eco,setup_slack_ns,0.848821
manakin_sqm_1p_eco,synth_cells,32738
manakin_sqm_1p_eco,timed_endpoints,36367
manakin_sqm_1p_eco,wire_length_um,2.21951e+06
manakin_sqm_compact,bench_alarm_latency_cycles,268
manakin_sqm_compact,bench_snapshot_cycles,4657
manakin_sqm_compact,cell_area_um2,796725
manakin_sqm_compact,core_area_um2,2.40504e+06
manakin_sqm_compact,die_area_um2,2.46971e+06
manakin_sqm_compact,excepted_endpoints,40
manakin_sqm_compact,exceptions,12
manakin_sqm_compact,hold_slack_ns,0.04192
manakin_sqm_compact,max_delays_ns,8.5
manakin_sqm_compact,period_ns,8.5
manakin_sqm_compact,power_mw,27.3697
manakin_sqm_compact,setup_slack_ns,0.955074
manakin_sqm_compact,synth_cells,32377
manakin_sqm_compact,timed_endpoints,36136
manakin_sqm_compact,wire_length_um,2.3205e+06
manakin_sqm_eco,bench_alarm_latency_cycles,268
manakin_sqm_eco,bench_snapshot_cycles,4657
manakin_sqm_eco,cell_area_um2,798839
manakin_sqm_eco,core_area_um2,3.01689e+06
manakin_sqm_eco,die_area_um2,3.0912e+06
manakin_sqm_eco,excepted_endpoints,40
manakin_sqm_eco,exceptions,12
manakin_sqm_eco,hold_slack_ns,0.040608
manakin_sqm_eco,max_delays_ns,8.5
manakin_sqm_eco,period_ns,8.5
manakin_sqm_eco,power_mw,27.5947
manakin_sqm_eco,setup_slack_ns,0.942091
manakin_sqm_eco,synth_cells,32377
manakin_sqm_eco,timed_endpoints,36136
manakin_sqm_eco,wire_length_um,2.15334e+06
