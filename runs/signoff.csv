name,figure,value
dpd_slice,bench_cycles,19452
dpd_slice,bench_latency_cycles,34
dpd_slice,bench_samples_per_cycle,2
dpd_slice,cell_area_um2,4395.62
dpd_slice,core_area_um2,11203
dpd_slice,die_area_um2,11742.4
dpd_slice,excepted_endpoints,0
dpd_slice,exceptions,2
dpd_slice,hold_slack_ns,0.012439
dpd_slice,period_ns,0.8889
dpd_slice,power_mw,26.0546
dpd_slice,setup_slack_ns,0.022083
dpd_slice,synth_cells,27800
dpd_slice,timed_endpoints,15992
dpd_slice,wire_length_um,156914
dpd_slice_121,bench_cycles,19452
dpd_slice_121,bench_latency_cycles,34
dpd_slice_121,bench_samples_per_cycle,2
dpd_slice_121,cell_area_um2,4382.49
dpd_slice_121,core_area_um2,11203
dpd_slice_121,die_area_um2,11742.4
dpd_slice_121,excepted_endpoints,0
dpd_slice_121,exceptions,2
dpd_slice_121,hold_slack_ns,0.013171
dpd_slice_121,period_ns,0.8889
dpd_slice_121,power_mw,26.2124
dpd_slice_121,setup_slack_ns,0.020878
dpd_slice_121,synth_cells,27560
dpd_slice_121,timed_endpoints,15992
dpd_slice_121,wire_length_um,155855
dpd_slice_131,bench_cycles,19452
dpd_slice_131,bench_latency_cycles,34
dpd_slice_131,bench_samples_per_cycle,2
dpd_slice_131,cell_area_um2,4481.38
dpd_slice_131,core_area_um2,11203
dpd_slice_131,die_area_um2,11742.4
dpd_slice_131,excepted_endpoints,0
dpd_slice_131,exceptions,2
dpd_slice_131,hold_slack_ns,0.012994
dpd_slice_131,period_ns,0.8333
dpd_slice_131,power_mw,28.2744
dpd_slice_131,setup_slack_ns,0.022363
dpd_slice_131,synth_cells,28541
dpd_slice_131,timed_endpoints,15992
dpd_slice_131,wire_length_um,163477
dpd_slice_141,bench_cycles,19452
dpd_slice_141,bench_latency_cycles,34
dpd_slice_141,bench_samples_per_cycle,2
dpd_slice_141,cell_area_um2,4451.42
dpd_slice_141,core_area_um2,11203
dpd_slice_141,die_area_um2,11742.4
dpd_slice_141,excepted_endpoints,0
dpd_slice_141,exceptions,2
dpd_slice_141,hold_slack_ns,0.013323
dpd_slice_141,period_ns,0.8889
dpd_slice_141,power_mw,26.3658
dpd_slice_141,setup_slack_ns,0.026619
dpd_slice_141,synth_cells,27560
dpd_slice_141,timed_endpoints,16084
dpd_slice_141,wire_length_um,157225
dpd_slice_151,bench_cycles,19452
dpd_slice_151,bench_latency_cycles,34
dpd_slice_151,bench_samples_per_cycle,2
dpd_slice_151,cell_area_um2,4247.91
dpd_slice_151,cell_power_mw,12.3461
dpd_slice_151,core_area_um2,11203
dpd_slice_151,die_area_um2,11742.4
dpd_slice_151,excepted_endpoints,0
dpd_slice_151,exceptions,2
dpd_slice_151,hold_slack_ns,0.011177
dpd_slice_151,period_ns,0.8889
dpd_slice_151,power_mw,19.1071
dpd_slice_151,setup_slack_ns,0.022245
dpd_slice_151,synth_cells,25426
dpd_slice_151,timed_endpoints,16310
dpd_slice_151,wire_length_um,156794
dpd_slice_1g2,bench_cycles,19452
dpd_slice_1g2,bench_latency_cycles,34
dpd_slice_1g2,bench_samples_per_cycle,2
dpd_slice_1g2,cell_area_um2,4515
dpd_slice_1g2,core_area_um2,11203
dpd_slice_1g2,die_area_um2,11742.4
dpd_slice_1g2,excepted_endpoints,0
dpd_slice_1g2,exceptions,2
dpd_slice_1g2,hold_slack_ns,0.014161
dpd_slice_1g2,period_ns,0.8333
dpd_slice_1g2,power_mw,28.2926
dpd_slice_1g2,setup_slack_ns,0.019027
dpd_slice_1g2,synth_cells,29135
dpd_slice_1g2,timed_endpoints,15992
dpd_slice_1g2,wire_length_um,163820
dpd_slice_b0,bench_cycles,19452
dpd_slice_b0,bench_latency_cycles,34
dpd_slice_b0,bench_samples_per_cycle,2
dpd_slice_b0,cell_area_um2,4444.58
dpd_slice_b0,core_area_um2,11203
dpd_slice_b0,die_area_um2,11742.4
dpd_slice_b0,excepted_endpoints,0
dpd_slice_b0,exceptions,2
dpd_slice_b0,hold_slack_ns,0.012651
dpd_slice_b0,period_ns,0.8889
dpd_slice_b0,power_mw,26.1764
dpd_slice_b0,setup_slack_ns,0.019104
dpd_slice_b0,synth_cells,27800
dpd_slice_b0,timed_endpoints,16084
dpd_slice_b0,wire_length_um,157374
dpd_slice_c0,bench_cycles,19452
dpd_slice_c0,bench_latency_cycles,34
dpd_slice_c0,bench_samples_per_cycle,2
dpd_slice_c0,cell_area_um2,4253.03
dpd_slice_c0,cell_power_mw,12.3857
dpd_slice_c0,core_area_um2,11203
dpd_slice_c0,die_area_um2,11742.4
dpd_slice_c0,excepted_endpoints,0
dpd_slice_c0,exceptions,2
dpd_slice_c0,hold_slack_ns,0.012937
dpd_slice_c0,period_ns,0.8889
dpd_slice_c0,power_mw,19.1467
dpd_slice_c0,setup_slack_ns,0.022737
dpd_slice_c0,synth_cells,25354
dpd_slice_c0,timed_endpoints,16314
dpd_slice_c0,wire_length_um,154418
dpd_slice_d0,bench_cycles,19452
dpd_slice_d0,bench_latency_cycles,34
dpd_slice_d0,bench_samples_per_cycle,2
dpd_slice_d0,cell_area_um2,4100.58
dpd_slice_d0,cell_power_mw,11.8939
dpd_slice_d0,core_area_um2,10469.6
dpd_slice_d0,die_area_um2,10994
dpd_slice_d0,excepted_endpoints,0
dpd_slice_d0,exceptions,2
dpd_slice_d0,hold_slack_ns,0.01254
dpd_slice_d0,period_ns,0.8889
dpd_slice_d0,power_mw,18.6549
dpd_slice_d0,setup_slack_ns,0.023768
dpd_slice_d0,synth_cells,23917
dpd_slice_d0,timed_endpoints,15402
dpd_slice_d0,wire_length_um,154698
dpd_tile,bench_cycles,19452
dpd_tile,bench_latency_cycles,34
dpd_tile,bench_samples_per_cycle,2
dpd_tile,cell_area_um2,2690.75
dpd_tile,core_area_um2,63269
dpd_tile,die_area_um2,65522.3
dpd_tile,excepted_endpoints,8852
dpd_tile,exceptions,20
dpd_tile,hold_slack_ns,0.010861
dpd_tile,max_delays_ns,5.8889
dpd_tile,period_ns,0.8889
dpd_tile,power_mw,156.412
dpd_tile,setup_slack_ns,0.090068
dpd_tile,synth_cells,11589
dpd_tile,timed_endpoints,19404
dpd_tile,wire_length_um,295385
dpd_tile_121,bench_cycles,19452
dpd_tile_121,bench_latency_cycles,34
dpd_tile_121,bench_samples_per_cycle,2
dpd_tile_121,cell_area_um2,2708.19
dpd_tile_121,core_area_um2,63269
dpd_tile_121,die_area_um2,65522.3
dpd_tile_121,excepted_endpoints,8858
dpd_tile_121,exceptions,20
dpd_tile_121,hold_slack_ns,0.012354
dpd_tile_121,max_delays_ns,5.8889
dpd_tile_121,period_ns,0.8889
dpd_tile_121,power_mw,157.076
dpd_tile_121,setup_slack_ns,0.059017
dpd_tile_121,synth_cells,11599
dpd_tile_121,timed_endpoints,19428
dpd_tile_121,wire_length_um,297633
dpd_tile_131,bench_cycles,19452
dpd_tile_131,bench_latency_cycles,34
dpd_tile_131,bench_samples_per_cycle,2
dpd_tile_131,cell_area_um2,2736.18
dpd_tile_131,core_area_um2,63269
dpd_tile_131,die_area_um2,65522.3
dpd_tile_131,excepted_endpoints,8850
dpd_tile_131,exceptions,20
dpd_tile_131,hold_slack_ns,0.01204
dpd_tile_131,max_delays_ns,5.8333
dpd_tile_131,period_ns,0.8333
dpd_tile_131,power_mw,169.06
dpd_tile_131,setup_slack_ns,0.043349
dpd_tile_131,synth_cells,11770
dpd_tile_131,timed_endpoints,19420
dpd_tile_131,wire_length_um,298207
dpd_tile_141,bench_cycles,19452
dpd_tile_141,bench_latency_cycles,34
dpd_tile_141,bench_samples_per_cycle,2
dpd_tile_141,cell_area_um2,2785.65
dpd_tile_141,core_area_um2,63269
dpd_tile_141,die_area_um2,65522.3
dpd_tile_141,excepted_endpoints,8878
dpd_tile_141,exceptions,20
dpd_tile_141,hold_slack_ns,0.013192
dpd_tile_141,max_delays_ns,5.8889
dpd_tile_141,period_ns,0.8889
dpd_tile_141,power_mw,158.092
dpd_tile_141,setup_slack_ns,0.073114
dpd_tile_141,synth_cells,11639
dpd_tile_141,timed_endpoints,19560
dpd_tile_141,wire_length_um,299398
dpd_tile_151,bench_cycles,19452
dpd_tile_151,bench_latency_cycles,34
dpd_tile_151,bench_samples_per_cycle,2
dpd_tile_151,cell_area_um2,2437.67
dpd_tile_151,cell_power_mw,10.0262
dpd_tile_151,core_area_um2,63269
dpd_tile_151,die_area_um2,65522.3
dpd_tile_151,excepted_endpoints,2784
dpd_tile_151,exceptions,20
dpd_tile_151,hold_slack_ns,0.004403
dpd_tile_151,max_delays_ns,5.8889
dpd_tile_151,period_ns,0.8889
dpd_tile_151,power_mw,102.24
dpd_tile_151,setup_slack_ns,0.111746
dpd_tile_151,synth_cells,8704
dpd_tile_151,timed_endpoints,19886
dpd_tile_151,wire_length_um,320881
dpd_tile_1g2,bench_cycles,19452
dpd_tile_1g2,bench_latency_cycles,34
dpd_tile_1g2,bench_samples_per_cycle,2
dpd_tile_1g2,cell_area_um2,2705.64
dpd_tile_1g2,core_area_um2,63269
dpd_tile_1g2,die_area_um2,65522.3
dpd_tile_1g2,excepted_endpoints,8858
dpd_tile_1g2,exceptions,20
dpd_tile_1g2,hold_slack_ns,0.014168
dpd_tile_1g2,max_delays_ns,5.8333
dpd_tile_1g2,period_ns,0.8333
dpd_tile_1g2,power_mw,169.157
dpd_tile_1g2,setup_slack_ns,0.085994
dpd_tile_1g2,synth_cells,11694
dpd_tile_1g2,timed_endpoints,19428
dpd_tile_1g2,wire_length_um,293902
dpd_tile_b0,bench_cycles,19452
dpd_tile_b0,bench_latency_cycles,34
dpd_tile_b0,bench_samples_per_cycle,2
dpd_tile_b0,cell_area_um2,2792.41
dpd_tile_b0,core_area_um2,63269
dpd_tile_b0,die_area_um2,65522.3
dpd_tile_b0,excepted_endpoints,8862
dpd_tile_b0,exceptions,20
dpd_tile_b0,hold_slack_ns,0.012386
dpd_tile_b0,max_delays_ns,5.8889
dpd_tile_b0,period_ns,0.8889
dpd_tile_b0,power_mw,157.323
dpd_tile_b0,setup_slack_ns,0.078779
dpd_tile_b0,synth_cells,11594
dpd_tile_b0,timed_endpoints,19496
dpd_tile_b0,wire_length_um,299365
dpd_tile_b1,bench_cycles,19452
dpd_tile_b1,bench_latency_cycles,34
dpd_tile_b1,bench_samples_per_cycle,2
dpd_tile_b1,cell_area_um2,2792.41
dpd_tile_b1,core_area_um2,63269
dpd_tile_b1,die_area_um2,65522.3
dpd_tile_b1,excepted_endpoints,8878
dpd_tile_b1,exceptions,20
dpd_tile_b1,hold_slack_ns,0.012181
dpd_tile_b1,max_delays_ns,5.8889
dpd_tile_b1,period_ns,0.8889
dpd_tile_b1,power_mw,157.332
dpd_tile_b1,setup_slack_ns,0.059311
dpd_tile_b1,synth_cells,11788
dpd_tile_b1,timed_endpoints,19528
dpd_tile_b1,wire_length_um,302529
dpd_tile_c0,bench_cycles,19452
dpd_tile_c0,bench_latency_cycles,34
dpd_tile_c0,bench_samples_per_cycle,2
dpd_tile_c0,cell_area_um2,2412.67
dpd_tile_c0,cell_power_mw,10.0832
dpd_tile_c0,core_area_um2,63269
dpd_tile_c0,die_area_um2,65522.3
dpd_tile_c0,excepted_endpoints,2784
dpd_tile_c0,exceptions,20
dpd_tile_c0,hold_slack_ns,0.007308
dpd_tile_c0,max_delays_ns,5.8889
dpd_tile_c0,period_ns,0.8889
dpd_tile_c0,power_mw,102.457
dpd_tile_c0,setup_slack_ns,0.108939
dpd_tile_c0,synth_cells,8725
dpd_tile_c0,timed_endpoints,19878
dpd_tile_c0,wire_length_um,320895
dpd_tile_d0,bench_cycles,19452
dpd_tile_d0,bench_latency_cycles,34
dpd_tile_d0,bench_samples_per_cycle,2
dpd_tile_d0,cell_area_um2,2386.63
dpd_tile_d0,cell_power_mw,9.79464
dpd_tile_d0,core_area_um2,59212.3
dpd_tile_d0,die_area_um2,61393.5
dpd_tile_d0,excepted_endpoints,2792
dpd_tile_d0,exceptions,20
dpd_tile_d0,hold_slack_ns,0.007096
dpd_tile_d0,max_delays_ns,5.8889
dpd_tile_d0,period_ns,0.8889
dpd_tile_d0,power_mw,100.128
dpd_tile_d0,setup_slack_ns,0.068327
dpd_tile_d0,synth_cells,8637
dpd_tile_d0,timed_endpoints,19904
dpd_tile_d0,wire_length_um,312079
dpd_tile_eco1,bench_cycles,19452
dpd_tile_eco1,bench_latency_cycles,34
dpd_tile_eco1,bench_samples_per_cycle,2
dpd_tile_eco1,cell_area_um2,2694.43
dpd_tile_eco1,core_area_um2,63269
dpd_tile_eco1,die_area_um2,65522.3
dpd_tile_eco1,excepted_endpoints,8854
dpd_tile_eco1,exceptions,20
dpd_tile_eco1,hold_slack_ns,0.010905
dpd_tile_eco1,max_delays_ns,5.8889
dpd_tile_eco1,period_ns,0.8889
dpd_tile_eco1,power_mw,156.426
dpd_tile_eco1,setup_slack_ns,0.082387
dpd_tile_eco1,synth_cells,11594
dpd_tile_eco1,timed_endpoints,19424
dpd_tile_eco1,wire_length_um,296664
