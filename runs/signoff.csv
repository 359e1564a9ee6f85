name,figure,value
koheru_ptu,bench_drain_cycles,8192
koheru_ptu,bench_sample_beats_per_kcycle,800
koheru_ptu,bench_tone_lanes,1
koheru_ptu,bench_tone_latency_cycles,33
koheru_ptu,cell_area_um2,14685.3
koheru_ptu,core_area_um2,77715.6
koheru_ptu,die_area_um2,79197.6
koheru_ptu,drain_excess_cycles,0
koheru_ptu,excepted_endpoints,0
koheru_ptu,exceptions,2
koheru_ptu,hold_slack_ns,0.006531
koheru_ptu,period_ns,0.83333
koheru_ptu,power_mw,91.1594
koheru_ptu,setup_slack_ns,0.009351
koheru_ptu,synth_cells,88945
koheru_ptu,timed_endpoints,64560
koheru_ptu,wire_length_um,626816
koheru_ptu_1v1,bench_drain_cycles,8192
koheru_ptu_1v1,bench_sample_beats_per_kcycle,800
koheru_ptu_1v1,bench_tone_lanes,1
koheru_ptu_1v1,bench_tone_latency_cycles,33
koheru_ptu_1v1,cell_area_um2,14856.1
koheru_ptu_1v1,core_area_um2,77715.6
koheru_ptu_1v1,die_area_um2,79197.6
koheru_ptu_1v1,drain_excess_cycles,0
koheru_ptu_1v1,excepted_endpoints,0
koheru_ptu_1v1,exceptions,2
koheru_ptu_1v1,hold_slack_ns,0.006531
koheru_ptu_1v1,period_ns,0.83333
koheru_ptu_1v1,power_mw,91.5444
koheru_ptu_1v1,setup_slack_ns,0.017163
koheru_ptu_1v1,synth_cells,89935
koheru_ptu_1v1,timed_endpoints,65424
koheru_ptu_1v1,wire_length_um,633731
koheru_ptu_1v2,bench_drain_cycles,8192
koheru_ptu_1v2,bench_sample_beats_per_kcycle,800
koheru_ptu_1v2,bench_tone_lanes,1
koheru_ptu_1v2,bench_tone_latency_cycles,33
koheru_ptu_1v2,cell_area_um2,14862
koheru_ptu_1v2,core_area_um2,77715.6
koheru_ptu_1v2,die_area_um2,79197.6
koheru_ptu_1v2,drain_excess_cycles,0
koheru_ptu_1v2,excepted_endpoints,0
koheru_ptu_1v2,exceptions,2
koheru_ptu_1v2,hold_slack_ns,0.006531
koheru_ptu_1v2,period_ns,0.83333
koheru_ptu_1v2,power_mw,91.5484
koheru_ptu_1v2,setup_slack_ns,0.017165
koheru_ptu_1v2,synth_cells,89085
koheru_ptu_1v2,timed_endpoints,65428
koheru_ptu_1v2,wire_length_um,634936
koheru_ptu_1v3,bench_drain_cycles,8192
koheru_ptu_1v3,bench_sample_beats_per_kcycle,800
koheru_ptu_1v3,bench_tone_lanes,1
koheru_ptu_1v3,bench_tone_latency_cycles,33
koheru_ptu_1v3,cell_area_um2,14637.8
koheru_ptu_1v3,core_area_um2,77715.6
koheru_ptu_1v3,die_area_um2,79197.6
koheru_ptu_1v3,drain_excess_cycles,0
koheru_ptu_1v3,excepted_endpoints,0
koheru_ptu_1v3,exceptions,2
koheru_ptu_1v3,hold_slack_ns,0.010564
koheru_ptu_1v3,period_ns,0.83333
koheru_ptu_1v3,power_mw,51.39
koheru_ptu_1v3,setup_slack_ns,0.027813
koheru_ptu_1v3,synth_cells,78536
koheru_ptu_1v3,timed_endpoints,67210
koheru_ptu_1v3,wire_length_um,560458
koheru_ptu_1v4,bench_drain_cycles,8192
koheru_ptu_1v4,bench_sample_beats_per_kcycle,800
koheru_ptu_1v4,bench_tone_lanes,1
koheru_ptu_1v4,bench_tone_latency_cycles,33
koheru_ptu_1v4,cell_area_um2,14632.5
koheru_ptu_1v4,core_area_um2,77715.6
koheru_ptu_1v4,die_area_um2,79197.6
koheru_ptu_1v4,drain_excess_cycles,0
koheru_ptu_1v4,excepted_endpoints,0
koheru_ptu_1v4,exceptions,2
koheru_ptu_1v4,hold_slack_ns,0.011503
koheru_ptu_1v4,period_ns,0.83333
koheru_ptu_1v4,power_mw,51.2547
koheru_ptu_1v4,setup_slack_ns,0.017441
koheru_ptu_1v4,synth_cells,79034
koheru_ptu_1v4,timed_endpoints,67216
koheru_ptu_1v4,wire_length_um,567696
koheru_ptu_1v5,bench_drain_cycles,8192
koheru_ptu_1v5,bench_sample_beats_per_kcycle,800
koheru_ptu_1v5,bench_tone_lanes,1
koheru_ptu_1v5,bench_tone_latency_cycles,33
koheru_ptu_1v5,cell_area_um2,14742.6
koheru_ptu_1v5,core_area_um2,77715.6
koheru_ptu_1v5,die_area_um2,79197.6
koheru_ptu_1v5,drain_excess_cycles,0
koheru_ptu_1v5,excepted_endpoints,0
koheru_ptu_1v5,exceptions,2
koheru_ptu_1v5,hold_slack_ns,0.003339
koheru_ptu_1v5,period_ns,0.83333
koheru_ptu_1v5,power_mw,51.6588
koheru_ptu_1v5,setup_slack_ns,0.010619
koheru_ptu_1v5,synth_cells,79492
koheru_ptu_1v5,timed_endpoints,67272
koheru_ptu_1v5,wire_length_um,570682
