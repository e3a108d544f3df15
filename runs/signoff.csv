name,figure,value
ocala_fpr,bench_cycles,42049
ocala_fpr,bench_latency_cycles,22
ocala_fpr,bench_power_from_ns,10675
ocala_fpr,bench_power_to_ns,348703
ocala_fpr,bench_shot_cycles,1024
ocala_fpr,bench_stress_shot_cycles,1024
ocala_fpr,cell_area_um2,632415
ocala_fpr,core_area_um2,4.51909e+06
ocala_fpr,die_area_um2,8.09645e+06
ocala_fpr,excepted_endpoints,4860
ocala_fpr,exceptions,18
ocala_fpr,hold_slack_ns,0.042595
ocala_fpr,max_delays_ns,28.333
ocala_fpr,period_ns,8.333
ocala_fpr,power_mw,102.469
ocala_fpr,setup_slack_ns,0.953573
ocala_fpr,synth_cells,22952
ocala_fpr,timed_endpoints,58240
ocala_fpr,wire_length_um,2.90666e+06
ocala_fpr-v1_1,bench_cycles,42049
ocala_fpr-v1_1,bench_latency_cycles,22
ocala_fpr-v1_1,bench_power_from_ns,10675
ocala_fpr-v1_1,bench_power_to_ns,348703
ocala_fpr-v1_1,bench_shot_cycles,1024
ocala_fpr-v1_1,bench_stress_shot_cycles,1024
ocala_fpr-v1_1,cell_area_um2,632932
ocala_fpr-v1_1,core_area_um2,4.51909e+06
ocala_fpr-v1_1,die_area_um2,8.09645e+06
ocala_fpr-v1_1,excepted_endpoints,4864
ocala_fpr-v1_1,exceptions,18
ocala_fpr-v1_1,hold_slack_ns,0.040762
ocala_fpr-v1_1,max_delays_ns,28.333
ocala_fpr-v1_1,period_ns,8.333
ocala_fpr-v1_1,power_mw,102.508
ocala_fpr-v1_1,setup_slack_ns,0.626853
ocala_fpr-v1_1,synth_cells,22980
ocala_fpr-v1_1,timed_endpoints,58252
ocala_fpr-v1_1,wire_length_um,2.91051e+06
ocala_fpr-v2_0,bench_cycles,42049
ocala_fpr-v2_0,bench_latency_cycles,22
ocala_fpr-v2_0,bench_power_from_ns,10675
ocala_fpr-v2_0,bench_power_to_ns,348703
ocala_fpr-v2_0,bench_shot_cycles,1024
ocala_fpr-v2_0,bench_stress_shot_cycles,1024
ocala_fpr-v2_0,cell_area_um2,667247
ocala_fpr-v2_0,core_area_um2,4.51909e+06
ocala_fpr-v2_0,die_area_um2,8.09645e+06
ocala_fpr-v2_0,excepted_endpoints,4828
ocala_fpr-v2_0,exceptions,18
ocala_fpr-v2_0,hold_slack_ns,0.117546
ocala_fpr-v2_0,max_delays_ns,28.333
ocala_fpr-v2_0,period_ns,8.333
ocala_fpr-v2_0,power_mw,102.102
ocala_fpr-v2_0,setup_slack_ns,1.19506
ocala_fpr-v2_0,synth_cells,23005
ocala_fpr-v2_0,timed_endpoints,58254
ocala_fpr-v2_0,wire_length_um,2.53569e+06
ocala_fpr-v3_0,bench_cycles,42049
ocala_fpr-v3_0,bench_latency_cycles,22
ocala_fpr-v3_0,bench_power_from_ns,10675
ocala_fpr-v3_0,bench_power_to_ns,348703
ocala_fpr-v3_0,bench_shot_cycles,1024
ocala_fpr-v3_0,bench_stress_shot_cycles,1024
ocala_fpr-v3_0,cell_area_um2,665219
ocala_fpr-v3_0,core_area_um2,4.51909e+06
ocala_fpr-v3_0,die_area_um2,8.09645e+06
ocala_fpr-v3_0,excepted_endpoints,4832
ocala_fpr-v3_0,exceptions,18
ocala_fpr-v3_0,hold_slack_ns,0.113905
ocala_fpr-v3_0,max_delays_ns,28.333
ocala_fpr-v3_0,period_ns,8.333
ocala_fpr-v3_0,power_mw,86.8189
ocala_fpr-v3_0,setup_slack_ns,0.916579
ocala_fpr-v3_0,synth_cells,20280
ocala_fpr-v3_0,timed_endpoints,58634
ocala_fpr-v3_0,wire_length_um,2.66331e+06
ocala_fpr-v3_1,bench_cycles,42049
ocala_fpr-v3_1,bench_latency_cycles,22
ocala_fpr-v3_1,bench_power_from_ns,10675
ocala_fpr-v3_1,bench_power_to_ns,348703
ocala_fpr-v3_1,bench_shot_cycles,1024
ocala_fpr-v3_1,bench_stress_shot_cycles,1024
ocala_fpr-v3_1,cell_area_um2,663789
ocala_fpr-v3_1,core_area_um2,4.51909e+06
ocala_fpr-v3_1,die_area_um2,8.09645e+06
ocala_fpr-v3_1,excepted_endpoints,4832
ocala_fpr-v3_1,exceptions,18
ocala_fpr-v3_1,hold_slack_ns,0.118569
ocala_fpr-v3_1,max_delays_ns,28.333
ocala_fpr-v3_1,period_ns,8.333
ocala_fpr-v3_1,power_mw,86.8148
ocala_fpr-v3_1,setup_slack_ns,0.810229
ocala_fpr-v3_1,synth_cells,20306
ocala_fpr-v3_1,timed_endpoints,58634
ocala_fpr-v3_1,wire_length_um,2.66335e+06
ocala_fpr-v4_0,bench_cycles,42049
ocala_fpr-v4_0,bench_latency_cycles,22
ocala_fpr-v4_0,bench_power_from_ns,10675
ocala_fpr-v4_0,bench_power_to_ns,348703
ocala_fpr-v4_0,bench_shot_cycles,1024
ocala_fpr-v4_0,bench_stress_shot_cycles,1024
ocala_fpr-v4_0,cell_area_um2,756572
ocala_fpr-v4_0,core_area_um2,4.51909e+06
ocala_fpr-v4_0,die_area_um2,8.09645e+06
ocala_fpr-v4_0,excepted_endpoints,4836
ocala_fpr-v4_0,exceptions,18
ocala_fpr-v4_0,hold_slack_ns,0.109438
ocala_fpr-v4_0,max_delays_ns,28.333
ocala_fpr-v4_0,period_ns,8.333
ocala_fpr-v4_0,power_mw,86.7757
ocala_fpr-v4_0,setup_slack_ns,1.297
ocala_fpr-v4_0,synth_cells,22494
ocala_fpr-v4_0,timed_endpoints,66966
ocala_fpr-v4_0,wire_length_um,2.66918e+06
