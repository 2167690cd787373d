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
