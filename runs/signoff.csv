name,figure,value
context_slice,bench_cycles,10985
context_slice,bench_descriptor_interval,1.55
context_slice,bench_grant_latency,11
context_slice,bench_single_slice_descriptor_interval,3.1
context_slice,bench_single_slice_victim_interval,14.66
context_slice,bench_victim_interval,3.7
context_slice,bench_workload_end_ns,11798
context_slice,bench_workload_start_ns,348
context_slice,cell_area_um2,2902.83
context_slice,core_area_um2,5687.34
context_slice,die_area_um2,6367.81
context_slice,excepted_endpoints,0
context_slice,exceptions,2
context_slice,hold_slack_ns,0.014881
context_slice,period_ns,1.12
context_slice,power_mw,25.3921
context_slice,setup_slack_ns,0.05108
context_slice,synth_cells,13309
context_slice,timed_endpoints,17530
context_slice,wire_length_um,109617
context_slice_1ghz,bench_cycles,10985
context_slice_1ghz,bench_descriptor_interval,1.55
context_slice_1ghz,bench_grant_latency,11
context_slice_1ghz,bench_single_slice_descriptor_interval,3.1
context_slice_1ghz,bench_single_slice_victim_interval,14.66
context_slice_1ghz,bench_victim_interval,3.7
context_slice_1ghz,bench_workload_end_ns,10534
context_slice_1ghz,bench_workload_start_ns,311
context_slice_1ghz,cell_area_um2,2934.25
context_slice_1ghz,core_area_um2,5687.34
context_slice_1ghz,die_area_um2,6367.81
context_slice_1ghz,excepted_endpoints,0
context_slice_1ghz,exceptions,2
context_slice_1ghz,hold_slack_ns,0.014304
context_slice_1ghz,period_ns,1
context_slice_1ghz,power_mw,28.5148
context_slice_1ghz,setup_slack_ns,0.022434
context_slice_1ghz,synth_cells,13427
context_slice_1ghz,timed_endpoints,17530
context_slice_1ghz,wire_length_um,106538
context_slice_compact,bench_cycles,10985
context_slice_compact,bench_descriptor_interval,1.55
context_slice_compact,bench_grant_latency,11
context_slice_compact,bench_single_slice_descriptor_interval,3.1
context_slice_compact,bench_single_slice_victim_interval,14.66
context_slice_compact,bench_victim_interval,3.7
context_slice_compact,bench_workload_end_ns,11798
context_slice_compact,bench_workload_start_ns,348
context_slice_compact,cell_area_um2,2940.1
context_slice_compact,core_area_um2,5639.25
context_slice_compact,die_area_um2,6316.93
context_slice_compact,excepted_endpoints,0
context_slice_compact,exceptions,2
context_slice_compact,hold_slack_ns,0.016494
context_slice_compact,period_ns,1.12
context_slice_compact,power_mw,25.3669
context_slice_compact,setup_slack_ns,0.05353
context_slice_compact,synth_cells,13309
context_slice_compact,timed_endpoints,17588
context_slice_compact,wire_length_um,107728
context_slice_compact_mend,bench_cycles,11006
context_slice_compact_mend,bench_descriptor_interval,1.55
context_slice_compact_mend,bench_grant_latency,11
context_slice_compact_mend,bench_single_slice_descriptor_interval,3.1
context_slice_compact_mend,bench_single_slice_victim_interval,14.52
context_slice_compact_mend,bench_slice_flood_descriptor_interval_seed_1,3.04
context_slice_compact_mend,bench_slice_flood_descriptor_interval_seed_2,3.03
context_slice_compact_mend,bench_slice_flood_descriptor_interval_seed_3,3.04
context_slice_compact_mend,bench_slice_flood_descriptor_interval_seed_4,3.05
context_slice_compact_mend,bench_slice_flood_victim_interval_seed_1,14.39
context_slice_compact_mend,bench_slice_flood_victim_interval_seed_2,14.4
context_slice_compact_mend,bench_slice_flood_victim_interval_seed_3,14.45
context_slice_compact_mend,bench_slice_flood_victim_interval_seed_4,14.47
context_slice_compact_mend,bench_victim_interval,3.66
context_slice_compact_mend,bench_workload_end_ns,11817
context_slice_compact_mend,bench_workload_start_ns,348
context_slice_compact_mend,cell_area_um2,2965.83
context_slice_compact_mend,core_area_um2,5649.44
context_slice_compact_mend,die_area_um2,6327.82
context_slice_compact_mend,excepted_endpoints,0
context_slice_compact_mend,exceptions,2
context_slice_compact_mend,hold_slack_ns,0.017113
context_slice_compact_mend,period_ns,1.12
context_slice_compact_mend,power_mw,25.3744
context_slice_compact_mend,setup_slack_ns,0.0279
context_slice_compact_mend,synth_cells,13386
context_slice_compact_mend,timed_endpoints,17632
context_slice_compact_mend,wire_length_um,108405
context_slice_deep,bench_cycles,12991
context_slice_deep,bench_descriptor_interval,1.58
context_slice_deep,bench_grant_latency,11
context_slice_deep,bench_index_conflict_rate,0.067
context_slice_deep,bench_single_slice_descriptor_interval,3.11
context_slice_deep,bench_single_slice_victim_interval,15.29
context_slice_deep,bench_slice_contexts,511
context_slice_deep,bench_victim_interval,8.96
context_slice_deep,bench_workload_end_ns,12517
context_slice_deep,bench_workload_start_ns,348
context_slice_deep,cell_area_um2,4251.79
context_slice_deep,core_area_um2,8674.81
context_slice_deep,die_area_um2,9513.45
context_slice_deep,excepted_endpoints,0
context_slice_deep,exceptions,2
context_slice_deep,hold_slack_ns,0.016992
context_slice_deep,period_ns,1.12
context_slice_deep,power_mw,31.1795
context_slice_deep,setup_slack_ns,0.028864
context_slice_deep,synth_cells,18959
context_slice_deep,timed_endpoints,25710
context_slice_deep,wire_length_um,169655
context_slice_eco_mend,bench_cycles,11006
context_slice_eco_mend,bench_descriptor_interval,1.55
context_slice_eco_mend,bench_grant_latency,11
context_slice_eco_mend,bench_single_slice_descriptor_interval,3.1
context_slice_eco_mend,bench_single_slice_victim_interval,14.52
context_slice_eco_mend,bench_slice_flood_descriptor_interval_seed_1,3.04
context_slice_eco_mend,bench_slice_flood_descriptor_interval_seed_2,3.03
context_slice_eco_mend,bench_slice_flood_descriptor_interval_seed_3,3.04
context_slice_eco_mend,bench_slice_flood_descriptor_interval_seed_4,3.05
context_slice_eco_mend,bench_slice_flood_victim_interval_seed_1,14.39
context_slice_eco_mend,bench_slice_flood_victim_interval_seed_2,14.4
context_slice_eco_mend,bench_slice_flood_victim_interval_seed_3,14.45
context_slice_eco_mend,bench_slice_flood_victim_interval_seed_4,14.47
context_slice_eco_mend,bench_victim_interval,3.66
context_slice_eco_mend,bench_workload_end_ns,11817
context_slice_eco_mend,bench_workload_start_ns,348
context_slice_eco_mend,cell_area_um2,2975.15
context_slice_eco_mend,core_area_um2,5687.34
context_slice_eco_mend,die_area_um2,6367.81
context_slice_eco_mend,excepted_endpoints,0
context_slice_eco_mend,exceptions,2
context_slice_eco_mend,hold_slack_ns,0.017643
context_slice_eco_mend,period_ns,1.12
context_slice_eco_mend,power_mw,25.4029
context_slice_eco_mend,setup_slack_ns,0.035192
context_slice_eco_mend,synth_cells,13386
context_slice_eco_mend,timed_endpoints,17632
context_slice_eco_mend,wire_length_um,110241
context_slice_spare,bench_cycles,10985
context_slice_spare,bench_descriptor_interval,1.55
context_slice_spare,bench_grant_latency,11
context_slice_spare,bench_single_slice_descriptor_interval,3.1
context_slice_spare,bench_single_slice_victim_interval,14.66
context_slice_spare,bench_victim_interval,3.7
context_slice_spare,bench_workload_end_ns,11798
context_slice_spare,bench_workload_start_ns,348
context_slice_spare,cell_area_um2,2928.68
context_slice_spare,core_area_um2,5687.34
context_slice_spare,die_area_um2,6367.81
context_slice_spare,excepted_endpoints,0
context_slice_spare,exceptions,2
context_slice_spare,hold_slack_ns,0.014464
context_slice_spare,period_ns,1.12
context_slice_spare,power_mw,25.3888
context_slice_spare,setup_slack_ns,0.049394
context_slice_spare,synth_cells,13309
context_slice_spare,timed_endpoints,17588
context_slice_spare,wire_length_um,108381
granule_manager,bench_cycles,10985
granule_manager,bench_descriptor_interval,1.55
granule_manager,bench_grant_latency,11
granule_manager,bench_single_slice_descriptor_interval,3.1
granule_manager,bench_single_slice_victim_interval,14.66
granule_manager,bench_victim_interval,3.7
granule_manager,bench_workload_end_ns,11798
granule_manager,bench_workload_start_ns,348
granule_manager,cell_area_um2,1711.68
granule_manager,core_area_um2,3499.29
granule_manager,die_area_um2,9967.95
granule_manager,excepted_endpoints,0
granule_manager,exceptions,2
granule_manager,hold_slack_ns,0.008069
granule_manager,period_ns,1.12
granule_manager,power_mw,62.8686
granule_manager,setup_slack_ns,0.028374
granule_manager,synth_cells,7007
granule_manager,timed_endpoints,11042
granule_manager,wire_length_um,89324.3
granule_manager_1ghz,bench_cycles,10985
granule_manager_1ghz,bench_descriptor_interval,1.55
granule_manager_1ghz,bench_grant_latency,11
granule_manager_1ghz,bench_single_slice_descriptor_interval,3.1
granule_manager_1ghz,bench_single_slice_victim_interval,14.66
granule_manager_1ghz,bench_victim_interval,3.7
granule_manager_1ghz,bench_workload_end_ns,10534
granule_manager_1ghz,bench_workload_start_ns,311
granule_manager_1ghz,cell_area_um2,1773.22
granule_manager_1ghz,core_area_um2,3499.29
granule_manager_1ghz,die_area_um2,9967.95
granule_manager_1ghz,excepted_endpoints,0
granule_manager_1ghz,exceptions,2
granule_manager_1ghz,hold_slack_ns,0.001308
granule_manager_1ghz,period_ns,1
granule_manager_1ghz,power_mw,70.3306
granule_manager_1ghz,setup_slack_ns,0.016785
granule_manager_1ghz,synth_cells,7018
granule_manager_1ghz,timed_endpoints,11042
granule_manager_1ghz,wire_length_um,88683.6
granule_manager_1ghz_eco,bench_cycles,10985
granule_manager_1ghz_eco,bench_descriptor_interval,1.55
granule_manager_1ghz_eco,bench_grant_latency,11
granule_manager_1ghz_eco,bench_single_slice_descriptor_interval,3.1
granule_manager_1ghz_eco,bench_single_slice_victim_interval,14.66
granule_manager_1ghz_eco,bench_victim_interval,3.7
granule_manager_1ghz_eco,bench_workload_end_ns,10534
granule_manager_1ghz_eco,bench_workload_start_ns,311
granule_manager_1ghz_eco,cell_area_um2,1810.41
granule_manager_1ghz_eco,core_area_um2,3499.29
granule_manager_1ghz_eco,die_area_um2,9967.95
granule_manager_1ghz_eco,excepted_endpoints,0
granule_manager_1ghz_eco,exceptions,2
granule_manager_1ghz_eco,hold_slack_ns,0.002216
granule_manager_1ghz_eco,period_ns,1
granule_manager_1ghz_eco,power_mw,70.4388
granule_manager_1ghz_eco,setup_slack_ns,0.019649
granule_manager_1ghz_eco,synth_cells,7127
granule_manager_1ghz_eco,timed_endpoints,11188
granule_manager_1ghz_eco,wire_length_um,95466.1
granule_manager_compact,bench_cycles,10985
granule_manager_compact,bench_descriptor_interval,1.55
granule_manager_compact,bench_grant_latency,11
granule_manager_compact,bench_single_slice_descriptor_interval,3.1
granule_manager_compact,bench_single_slice_victim_interval,14.66
granule_manager_compact,bench_victim_interval,3.7
granule_manager_compact,bench_workload_end_ns,11798
granule_manager_compact,bench_workload_start_ns,348
granule_manager_compact,cell_area_um2,1772.2
granule_manager_compact,core_area_um2,3499.29
granule_manager_compact,die_area_um2,9967.95
granule_manager_compact,excepted_endpoints,0
granule_manager_compact,exceptions,2
granule_manager_compact,hold_slack_ns,0.006165
granule_manager_compact,period_ns,1.12
granule_manager_compact,power_mw,62.9943
granule_manager_compact,setup_slack_ns,0.033912
granule_manager_compact,synth_cells,7116
granule_manager_compact,timed_endpoints,11224
granule_manager_compact,wire_length_um,89508.9
granule_manager_compact_fix,bench_cycles,10985
granule_manager_compact_fix,bench_descriptor_interval,1.55
granule_manager_compact_fix,bench_grant_latency,11
granule_manager_compact_fix,bench_single_slice_descriptor_interval,3.1
granule_manager_compact_fix,bench_single_slice_victim_interval,14.66
granule_manager_compact_fix,bench_victim_interval,3.7
granule_manager_compact_fix,bench_workload_end_ns,11798
granule_manager_compact_fix,bench_workload_start_ns,348
granule_manager_compact_fix,cell_area_um2,1794.7
granule_manager_compact_fix,core_area_um2,3499.29
granule_manager_compact_fix,die_area_um2,9967.95
granule_manager_compact_fix,excepted_endpoints,0
granule_manager_compact_fix,exceptions,2
granule_manager_compact_fix,hold_slack_ns,0.007393
granule_manager_compact_fix,period_ns,1.12
granule_manager_compact_fix,power_mw,63.0195
granule_manager_compact_fix,setup_slack_ns,0.033015
granule_manager_compact_fix,synth_cells,7323
granule_manager_compact_fix,timed_endpoints,11276
granule_manager_compact_fix,wire_length_um,93442.6
granule_manager_compact_mend,bench_cycles,11006
granule_manager_compact_mend,bench_descriptor_interval,1.55
granule_manager_compact_mend,bench_grant_latency,11
granule_manager_compact_mend,bench_single_slice_descriptor_interval,3.1
granule_manager_compact_mend,bench_single_slice_victim_interval,14.52
granule_manager_compact_mend,bench_slice_flood_descriptor_interval_seed_1,3.04
granule_manager_compact_mend,bench_slice_flood_descriptor_interval_seed_2,3.03
granule_manager_compact_mend,bench_slice_flood_descriptor_interval_seed_3,3.04
granule_manager_compact_mend,bench_slice_flood_descriptor_interval_seed_4,3.05
granule_manager_compact_mend,bench_slice_flood_victim_interval_seed_1,14.39
granule_manager_compact_mend,bench_slice_flood_victim_interval_seed_2,14.4
granule_manager_compact_mend,bench_slice_flood_victim_interval_seed_3,14.45
granule_manager_compact_mend,bench_slice_flood_victim_interval_seed_4,14.47
granule_manager_compact_mend,bench_victim_interval,3.66
granule_manager_compact_mend,bench_workload_end_ns,11817
granule_manager_compact_mend,bench_workload_start_ns,348
granule_manager_compact_mend,cell_area_um2,1783.43
granule_manager_compact_mend,core_area_um2,3499.29
granule_manager_compact_mend,die_area_um2,9967.95
granule_manager_compact_mend,excepted_endpoints,0
granule_manager_compact_mend,exceptions,2
granule_manager_compact_mend,hold_slack_ns,0.007752
granule_manager_compact_mend,period_ns,1.12
granule_manager_compact_mend,power_mw,62.9983
granule_manager_compact_mend,setup_slack_ns,0.027837
granule_manager_compact_mend,synth_cells,7153
granule_manager_compact_mend,timed_endpoints,11224
granule_manager_compact_mend,wire_length_um,91347.2
granule_manager_deep,bench_cycles,12991
granule_manager_deep,bench_descriptor_interval,1.58
granule_manager_deep,bench_grant_latency,11
granule_manager_deep,bench_index_conflict_rate,0.067
granule_manager_deep,bench_single_slice_descriptor_interval,3.11
granule_manager_deep,bench_single_slice_victim_interval,15.29
granule_manager_deep,bench_slice_contexts,511
granule_manager_deep,bench_victim_interval,8.96
granule_manager_deep,bench_workload_end_ns,12517
granule_manager_deep,bench_workload_start_ns,348
granule_manager_deep,cell_area_um2,1772.4
granule_manager_deep,core_area_um2,3499.29
granule_manager_deep,die_area_um2,9967.95
granule_manager_deep,excepted_endpoints,0
granule_manager_deep,exceptions,2
granule_manager_deep,hold_slack_ns,0.009145
granule_manager_deep,period_ns,1.12
granule_manager_deep,power_mw,62.7534
granule_manager_deep,setup_slack_ns,0.023784
granule_manager_deep,synth_cells,7073
granule_manager_deep,timed_endpoints,11210
granule_manager_deep,wire_length_um,89826.3
granule_manager_eco,bench_cycles,10985
granule_manager_eco,bench_descriptor_interval,1.55
granule_manager_eco,bench_grant_latency,11
granule_manager_eco,bench_single_slice_descriptor_interval,3.1
granule_manager_eco,bench_single_slice_victim_interval,14.66
granule_manager_eco,bench_victim_interval,3.7
granule_manager_eco,bench_workload_end_ns,11798
granule_manager_eco,bench_workload_start_ns,348
granule_manager_eco,cell_area_um2,1750.43
granule_manager_eco,core_area_um2,3499.29
granule_manager_eco,die_area_um2,9967.95
granule_manager_eco,excepted_endpoints,0
granule_manager_eco,exceptions,2
granule_manager_eco,hold_slack_ns,0.009503
granule_manager_eco,period_ns,1.12
granule_manager_eco,power_mw,62.9519
granule_manager_eco,setup_slack_ns,0.02979
granule_manager_eco,synth_cells,7131
granule_manager_eco,timed_endpoints,11188
granule_manager_eco,wire_length_um,97122.3
granule_manager_eco_fix,bench_cycles,10985
granule_manager_eco_fix,bench_descriptor_interval,1.55
granule_manager_eco_fix,bench_grant_latency,11
granule_manager_eco_fix,bench_single_slice_descriptor_interval,3.1
granule_manager_eco_fix,bench_single_slice_victim_interval,14.66
granule_manager_eco_fix,bench_victim_interval,3.7
granule_manager_eco_fix,bench_workload_end_ns,11798
granule_manager_eco_fix,bench_workload_start_ns,348
granule_manager_eco_fix,cell_area_um2,1774.43
granule_manager_eco_fix,core_area_um2,3499.29
granule_manager_eco_fix,die_area_um2,9967.95
granule_manager_eco_fix,excepted_endpoints,0
granule_manager_eco_fix,exceptions,2
granule_manager_eco_fix,hold_slack_ns,0.01001
granule_manager_eco_fix,period_ns,1.12
granule_manager_eco_fix,power_mw,62.9772
granule_manager_eco_fix,setup_slack_ns,0.029369
granule_manager_eco_fix,synth_cells,7308
granule_manager_eco_fix,timed_endpoints,11240
granule_manager_eco_fix,wire_length_um,99696.7
granule_manager_eco_mend,bench_cycles,11006
granule_manager_eco_mend,bench_descriptor_interval,1.55
granule_manager_eco_mend,bench_grant_latency,11
granule_manager_eco_mend,bench_single_slice_descriptor_interval,3.1
granule_manager_eco_mend,bench_single_slice_victim_interval,14.52
granule_manager_eco_mend,bench_slice_flood_descriptor_interval_seed_1,3.04
granule_manager_eco_mend,bench_slice_flood_descriptor_interval_seed_2,3.03
granule_manager_eco_mend,bench_slice_flood_descriptor_interval_seed_3,3.04
granule_manager_eco_mend,bench_slice_flood_descriptor_interval_seed_4,3.05
granule_manager_eco_mend,bench_slice_flood_victim_interval_seed_1,14.39
granule_manager_eco_mend,bench_slice_flood_victim_interval_seed_2,14.4
granule_manager_eco_mend,bench_slice_flood_victim_interval_seed_3,14.45
granule_manager_eco_mend,bench_slice_flood_victim_interval_seed_4,14.47
granule_manager_eco_mend,bench_victim_interval,3.66
granule_manager_eco_mend,bench_workload_end_ns,11817
granule_manager_eco_mend,bench_workload_start_ns,348
granule_manager_eco_mend,cell_area_um2,1746.57
granule_manager_eco_mend,core_area_um2,3499.29
granule_manager_eco_mend,die_area_um2,9967.95
granule_manager_eco_mend,excepted_endpoints,0
granule_manager_eco_mend,exceptions,2
granule_manager_eco_mend,hold_slack_ns,0.005452
granule_manager_eco_mend,period_ns,1.12
granule_manager_eco_mend,power_mw,62.9317
granule_manager_eco_mend,setup_slack_ns,0.055406
granule_manager_eco_mend,synth_cells,7114
granule_manager_eco_mend,timed_endpoints,11224
granule_manager_eco_mend,wire_length_um,90207.1
granule_manager_metal,bench_cycles,10985
granule_manager_metal,bench_descriptor_interval,1.55
granule_manager_metal,bench_grant_latency,11
granule_manager_metal,bench_single_slice_descriptor_interval,3.1
granule_manager_metal,bench_single_slice_victim_interval,14.66
granule_manager_metal,bench_victim_interval,3.7
granule_manager_metal,bench_workload_end_ns,11798
granule_manager_metal,bench_workload_start_ns,348
granule_manager_metal,cell_area_um2,1774.01
granule_manager_metal,core_area_um2,3499.29
granule_manager_metal,die_area_um2,9967.95
granule_manager_metal,excepted_endpoints,0
granule_manager_metal,exceptions,2
granule_manager_metal,hold_slack_ns,0.011675
granule_manager_metal,period_ns,1.12
granule_manager_metal,power_mw,62.9385
granule_manager_metal,setup_slack_ns,0.032386
granule_manager_metal,synth_cells,7116
granule_manager_metal,timed_endpoints,11224
granule_manager_metal,wire_length_um,91778.3
granule_manager_spare,bench_cycles,10985
granule_manager_spare,bench_descriptor_interval,1.55
granule_manager_spare,bench_grant_latency,11
granule_manager_spare,bench_single_slice_descriptor_interval,3.1
granule_manager_spare,bench_single_slice_victim_interval,14.66
granule_manager_spare,bench_victim_interval,3.7
granule_manager_spare,bench_workload_end_ns,11798
granule_manager_spare,bench_workload_start_ns,348
granule_manager_spare,cell_area_um2,1774.01
granule_manager_spare,core_area_um2,3499.29
granule_manager_spare,die_area_um2,9967.95
granule_manager_spare,excepted_endpoints,0
granule_manager_spare,exceptions,2
granule_manager_spare,hold_slack_ns,0.011444
granule_manager_spare,period_ns,1.12
granule_manager_spare,power_mw,62.9375
granule_manager_spare,setup_slack_ns,0.034073
granule_manager_spare,synth_cells,7131
granule_manager_spare,timed_endpoints,11224
granule_manager_spare,wire_length_um,91056.9
sabarmati_ree,bench_cycles,10985
sabarmati_ree,bench_descriptor_interval,1.55
sabarmati_ree,bench_grant_latency,11
sabarmati_ree,bench_single_slice_descriptor_interval,3.1
sabarmati_ree,bench_single_slice_victim_interval,14.66
sabarmati_ree,bench_victim_interval,3.7
sabarmati_ree,bench_workload_end_ns,11798
sabarmati_ree,bench_workload_start_ns,348
sabarmati_ree,cell_area_um2,1110.84
sabarmati_ree,core_area_um2,65057.1
sabarmati_ree,die_area_um2,67417.9
sabarmati_ree,excepted_endpoints,0
sabarmati_ree,exceptions,2
sabarmati_ree,hold_slack_ns,0.016618
sabarmati_ree,period_ns,1.12
sabarmati_ree,power_mw,166.141
sabarmati_ree,setup_slack_ns,0.116272
sabarmati_ree,synth_cells,3305
sabarmati_ree,timed_endpoints,7178
sabarmati_ree,wire_length_um,136199
sabarmati_ree_1ghz,bench_cycles,10985
sabarmati_ree_1ghz,bench_descriptor_interval,1.55
sabarmati_ree_1ghz,bench_grant_latency,11
sabarmati_ree_1ghz,bench_single_slice_descriptor_interval,3.1
sabarmati_ree_1ghz,bench_single_slice_victim_interval,14.66
sabarmati_ree_1ghz,bench_victim_interval,3.7
sabarmati_ree_1ghz,bench_workload_end_ns,10534
sabarmati_ree_1ghz,bench_workload_start_ns,311
sabarmati_ree_1ghz,cell_area_um2,1074.24
sabarmati_ree_1ghz,core_area_um2,65057.1
sabarmati_ree_1ghz,die_area_um2,67417.9
sabarmati_ree_1ghz,excepted_endpoints,0
sabarmati_ree_1ghz,exceptions,2
sabarmati_ree_1ghz,hold_slack_ns,0.017422
sabarmati_ree_1ghz,period_ns,1
sabarmati_ree_1ghz,power_mw,186.304
sabarmati_ree_1ghz,setup_slack_ns,0.086746
sabarmati_ree_1ghz,synth_cells,3303
sabarmati_ree_1ghz,timed_endpoints,7178
sabarmati_ree_1ghz,wire_length_um,133508
sabarmati_ree_1ghz_eco,bench_cycles,10985
sabarmati_ree_1ghz_eco,bench_descriptor_interval,1.55
sabarmati_ree_1ghz_eco,bench_grant_latency,11
sabarmati_ree_1ghz_eco,bench_single_slice_descriptor_interval,3.1
sabarmati_ree_1ghz_eco,bench_single_slice_victim_interval,14.66
sabarmati_ree_1ghz_eco,bench_victim_interval,3.7
sabarmati_ree_1ghz_eco,bench_workload_end_ns,10534
sabarmati_ree_1ghz_eco,bench_workload_start_ns,311
sabarmati_ree_1ghz_eco,cell_area_um2,1074.24
sabarmati_ree_1ghz_eco,core_area_um2,65057.1
sabarmati_ree_1ghz_eco,die_area_um2,67417.9
sabarmati_ree_1ghz_eco,excepted_endpoints,0
sabarmati_ree_1ghz_eco,exceptions,2
sabarmati_ree_1ghz_eco,hold_slack_ns,0.017422
sabarmati_ree_1ghz_eco,period_ns,1
sabarmati_ree_1ghz_eco,power_mw,186.413
sabarmati_ree_1ghz_eco,setup_slack_ns,0.086746
sabarmati_ree_1ghz_eco,synth_cells,3303
sabarmati_ree_1ghz_eco,timed_endpoints,7178
sabarmati_ree_1ghz_eco,wire_length_um,133508
sabarmati_ree_compact,bench_cycles,10985
sabarmati_ree_compact,bench_descriptor_interval,1.55
sabarmati_ree_compact,bench_grant_latency,11
sabarmati_ree_compact,bench_single_slice_descriptor_interval,3.1
sabarmati_ree_compact,bench_single_slice_victim_interval,14.66
sabarmati_ree_compact,bench_victim_interval,3.7
sabarmati_ree_compact,bench_workload_end_ns,11798
sabarmati_ree_compact,bench_workload_start_ns,348
sabarmati_ree_compact,bounding_box_ratio,2
sabarmati_ree_compact,cell_area_um2,1139.51
sabarmati_ree_compact,core_area_um2,34680.6
sabarmati_ree_compact,die_area_um2,60468.5
sabarmati_ree_compact,excepted_endpoints,0
sabarmati_ree_compact,exceptions,2
sabarmati_ree_compact,hold_slack_ns,0.017679
sabarmati_ree_compact,period_ns,1.12
sabarmati_ree_compact,power_mw,166.255
sabarmati_ree_compact,setup_slack_ns,0.120609
sabarmati_ree_compact,synth_cells,3306
sabarmati_ree_compact,timed_endpoints,7206
sabarmati_ree_compact,wire_length_um,122233
sabarmati_ree_compact_fix,bench_cycles,10985
sabarmati_ree_compact_fix,bench_descriptor_interval,1.55
sabarmati_ree_compact_fix,bench_grant_latency,11
sabarmati_ree_compact_fix,bench_single_slice_descriptor_interval,3.1
sabarmati_ree_compact_fix,bench_single_slice_victim_interval,14.66
sabarmati_ree_compact_fix,bench_victim_interval,3.7
sabarmati_ree_compact_fix,bench_workload_end_ns,11798
sabarmati_ree_compact_fix,bench_workload_start_ns,348
sabarmati_ree_compact_fix,bounding_box_ratio,2
sabarmati_ree_compact_fix,cell_area_um2,1139.51
sabarmati_ree_compact_fix,core_area_um2,34680.6
sabarmati_ree_compact_fix,die_area_um2,60468.5
sabarmati_ree_compact_fix,excepted_endpoints,0
sabarmati_ree_compact_fix,exceptions,2
sabarmati_ree_compact_fix,hold_slack_ns,0.017679
sabarmati_ree_compact_fix,period_ns,1.12
sabarmati_ree_compact_fix,power_mw,166.28
sabarmati_ree_compact_fix,setup_slack_ns,0.120609
sabarmati_ree_compact_fix,synth_cells,3306
sabarmati_ree_compact_fix,timed_endpoints,7206
sabarmati_ree_compact_fix,wire_length_um,122233
sabarmati_ree_compact_mend,bench_cycles,11006
sabarmati_ree_compact_mend,bench_descriptor_interval,1.55
sabarmati_ree_compact_mend,bench_grant_latency,11
sabarmati_ree_compact_mend,bench_single_slice_descriptor_interval,3.1
sabarmati_ree_compact_mend,bench_single_slice_victim_interval,14.52
sabarmati_ree_compact_mend,bench_slice_flood_descriptor_interval_seed_1,3.04
sabarmati_ree_compact_mend,bench_slice_flood_descriptor_interval_seed_2,3.03
sabarmati_ree_compact_mend,bench_slice_flood_descriptor_interval_seed_3,3.04
sabarmati_ree_compact_mend,bench_slice_flood_descriptor_interval_seed_4,3.05
sabarmati_ree_compact_mend,bench_slice_flood_victim_interval_seed_1,14.39
sabarmati_ree_compact_mend,bench_slice_flood_victim_interval_seed_2,14.4
sabarmati_ree_compact_mend,bench_slice_flood_victim_interval_seed_3,14.45
sabarmati_ree_compact_mend,bench_slice_flood_victim_interval_seed_4,14.47
sabarmati_ree_compact_mend,bench_victim_interval,3.66
sabarmati_ree_compact_mend,bench_workload_end_ns,11817
sabarmati_ree_compact_mend,bench_workload_start_ns,348
sabarmati_ree_compact_mend,bounding_box_ratio,2
sabarmati_ree_compact_mend,cell_area_um2,1261.39
sabarmati_ree_compact_mend,core_area_um2,34680.6
sabarmati_ree_compact_mend,die_area_um2,60468.5
sabarmati_ree_compact_mend,excepted_endpoints,0
sabarmati_ree_compact_mend,exceptions,2
sabarmati_ree_compact_mend,hold_slack_ns,0.016674
sabarmati_ree_compact_mend,period_ns,1.12
sabarmati_ree_compact_mend,power_mw,166.588
sabarmati_ree_compact_mend,setup_slack_ns,0.128438
sabarmati_ree_compact_mend,synth_cells,3909
sabarmati_ree_compact_mend,timed_endpoints,7754
sabarmati_ree_compact_mend,wire_length_um,125018
sabarmati_ree_deep,bench_cycles,12991
sabarmati_ree_deep,bench_descriptor_interval,1.58
sabarmati_ree_deep,bench_grant_latency,11
sabarmati_ree_deep,bench_index_conflict_rate,0.067
sabarmati_ree_deep,bench_single_slice_descriptor_interval,3.11
sabarmati_ree_deep,bench_single_slice_victim_interval,15.29
sabarmati_ree_deep,bench_slice_contexts,511
sabarmati_ree_deep,bench_victim_interval,8.96
sabarmati_ree_deep,bench_workload_end_ns,12517
sabarmati_ree_deep,bench_workload_start_ns,348
sabarmati_ree_deep,bounding_box_ratio,2
sabarmati_ree_deep,cell_area_um2,1204.25
sabarmati_ree_deep,core_area_um2,43054.4
sabarmati_ree_deep,die_area_um2,77696.8
sabarmati_ree_deep,excepted_endpoints,0
sabarmati_ree_deep,exceptions,2
sabarmati_ree_deep,hold_slack_ns,0.018445
sabarmati_ree_deep,period_ns,1.12
sabarmati_ree_deep,power_mw,189.185
sabarmati_ree_deep,setup_slack_ns,0.100713
sabarmati_ree_deep,synth_cells,3416
sabarmati_ree_deep,timed_endpoints,7362
sabarmati_ree_deep,wire_length_um,147713
sabarmati_ree_eco,bench_cycles,10985
sabarmati_ree_eco,bench_descriptor_interval,1.55
sabarmati_ree_eco,bench_grant_latency,11
sabarmati_ree_eco,bench_single_slice_descriptor_interval,3.1
sabarmati_ree_eco,bench_single_slice_victim_interval,14.66
sabarmati_ree_eco,bench_victim_interval,3.7
sabarmati_ree_eco,bench_workload_end_ns,11798
sabarmati_ree_eco,bench_workload_start_ns,348
sabarmati_ree_eco,cell_area_um2,1110.84
sabarmati_ree_eco,core_area_um2,65057.1
sabarmati_ree_eco,die_area_um2,67417.9
sabarmati_ree_eco,excepted_endpoints,0
sabarmati_ree_eco,exceptions,2
sabarmati_ree_eco,hold_slack_ns,0.016618
sabarmati_ree_eco,period_ns,1.12
sabarmati_ree_eco,power_mw,166.225
sabarmati_ree_eco,setup_slack_ns,0.125143
sabarmati_ree_eco,synth_cells,3305
sabarmati_ree_eco,timed_endpoints,7178
sabarmati_ree_eco,wire_length_um,136199
sabarmati_ree_eco_fix,bench_cycles,10985
sabarmati_ree_eco_fix,bench_descriptor_interval,1.55
sabarmati_ree_eco_fix,bench_grant_latency,11
sabarmati_ree_eco_fix,bench_single_slice_descriptor_interval,3.1
sabarmati_ree_eco_fix,bench_single_slice_victim_interval,14.66
sabarmati_ree_eco_fix,bench_victim_interval,3.7
sabarmati_ree_eco_fix,bench_workload_end_ns,11798
sabarmati_ree_eco_fix,bench_workload_start_ns,348
sabarmati_ree_eco_fix,cell_area_um2,1110.84
sabarmati_ree_eco_fix,core_area_um2,65057.1
sabarmati_ree_eco_fix,die_area_um2,67417.9
sabarmati_ree_eco_fix,excepted_endpoints,0
sabarmati_ree_eco_fix,exceptions,2
sabarmati_ree_eco_fix,hold_slack_ns,0.016618
sabarmati_ree_eco_fix,period_ns,1.12
sabarmati_ree_eco_fix,power_mw,166.25
sabarmati_ree_eco_fix,setup_slack_ns,0.125552
sabarmati_ree_eco_fix,synth_cells,3305
sabarmati_ree_eco_fix,timed_endpoints,7178
sabarmati_ree_eco_fix,wire_length_um,136199
sabarmati_ree_eco_mend,bench_cycles,11006
sabarmati_ree_eco_mend,bench_descriptor_interval,1.55
sabarmati_ree_eco_mend,bench_grant_latency,11
sabarmati_ree_eco_mend,bench_single_slice_descriptor_interval,3.1
sabarmati_ree_eco_mend,bench_single_slice_victim_interval,14.52
sabarmati_ree_eco_mend,bench_slice_flood_descriptor_interval_seed_1,3.04
sabarmati_ree_eco_mend,bench_slice_flood_descriptor_interval_seed_2,3.03
sabarmati_ree_eco_mend,bench_slice_flood_descriptor_interval_seed_3,3.04
sabarmati_ree_eco_mend,bench_slice_flood_descriptor_interval_seed_4,3.05
sabarmati_ree_eco_mend,bench_slice_flood_victim_interval_seed_1,14.39
sabarmati_ree_eco_mend,bench_slice_flood_victim_interval_seed_2,14.4
sabarmati_ree_eco_mend,bench_slice_flood_victim_interval_seed_3,14.45
sabarmati_ree_eco_mend,bench_slice_flood_victim_interval_seed_4,14.47
sabarmati_ree_eco_mend,bench_victim_interval,3.66
sabarmati_ree_eco_mend,bench_workload_end_ns,11817
sabarmati_ree_eco_mend,bench_workload_start_ns,348
sabarmati_ree_eco_mend,cell_area_um2,1273.83
sabarmati_ree_eco_mend,core_area_um2,65057.1
sabarmati_ree_eco_mend,die_area_um2,67417.9
sabarmati_ree_eco_mend,excepted_endpoints,0
sabarmati_ree_eco_mend,exceptions,2
sabarmati_ree_eco_mend,hold_slack_ns,0.013108
sabarmati_ree_eco_mend,period_ns,1.12
sabarmati_ree_eco_mend,power_mw,166.461
sabarmati_ree_eco_mend,setup_slack_ns,0.145563
sabarmati_ree_eco_mend,synth_cells,3895
sabarmati_ree_eco_mend,timed_endpoints,7760
sabarmati_ree_eco_mend,wire_length_um,139144
sabarmati_ree_metal,bench_cycles,10985
sabarmati_ree_metal,bench_descriptor_interval,1.55
sabarmati_ree_metal,bench_grant_latency,11
sabarmati_ree_metal,bench_single_slice_descriptor_interval,3.1
sabarmati_ree_metal,bench_single_slice_victim_interval,14.66
sabarmati_ree_metal,bench_victim_interval,3.7
sabarmati_ree_metal,bench_workload_end_ns,11798
sabarmati_ree_metal,bench_workload_start_ns,348
sabarmati_ree_metal,cell_area_um2,1135.99
sabarmati_ree_metal,core_area_um2,65057.1
sabarmati_ree_metal,die_area_um2,67417.9
sabarmati_ree_metal,excepted_endpoints,0
sabarmati_ree_metal,exceptions,2
sabarmati_ree_metal,hold_slack_ns,0.016988
sabarmati_ree_metal,period_ns,1.12
sabarmati_ree_metal,power_mw,166.266
sabarmati_ree_metal,setup_slack_ns,0.077609
sabarmati_ree_metal,synth_cells,3306
sabarmati_ree_metal,timed_endpoints,7214
sabarmati_ree_metal,wire_length_um,136293
sabarmati_ree_spare,bench_cycles,10985
sabarmati_ree_spare,bench_descriptor_interval,1.55
sabarmati_ree_spare,bench_grant_latency,11
sabarmati_ree_spare,bench_single_slice_descriptor_interval,3.1
sabarmati_ree_spare,bench_single_slice_victim_interval,14.66
sabarmati_ree_spare,bench_victim_interval,3.7
sabarmati_ree_spare,bench_workload_end_ns,11798
sabarmati_ree_spare,bench_workload_start_ns,348
sabarmati_ree_spare,cell_area_um2,1135.99
sabarmati_ree_spare,core_area_um2,65057.1
sabarmati_ree_spare,die_area_um2,67417.9
sabarmati_ree_spare,excepted_endpoints,0
sabarmati_ree_spare,exceptions,2
sabarmati_ree_spare,hold_slack_ns,0.01699
sabarmati_ree_spare,period_ns,1.12
sabarmati_ree_spare,power_mw,166.264
sabarmati_ree_spare,setup_slack_ns,0.07384
sabarmati_ree_spare,synth_cells,3305
sabarmati_ree_spare,timed_endpoints,7214
sabarmati_ree_spare,wire_length_um,136255
granule_manager_deep_mend,bench_cycles,13492
granule_manager_deep_mend,bench_descriptor_interval,1.57
granule_manager_deep_mend,bench_grant_latency,11
granule_manager_deep_mend,bench_index_conflict_rate,0.068
granule_manager_deep_mend,bench_single_slice_descriptor_interval,3.11
granule_manager_deep_mend,bench_single_slice_victim_interval,15.21
granule_manager_deep_mend,bench_slice_contexts,511
granule_manager_deep_mend,bench_slice_flood_descriptor_interval_seed_1,3.07
granule_manager_deep_mend,bench_slice_flood_descriptor_interval_seed_2,3.06
granule_manager_deep_mend,bench_slice_flood_descriptor_interval_seed_3,3.05
granule_manager_deep_mend,bench_slice_flood_descriptor_interval_seed_4,3.04
granule_manager_deep_mend,bench_slice_flood_victim_interval_seed_1,15.08
granule_manager_deep_mend,bench_slice_flood_victim_interval_seed_2,15.02
granule_manager_deep_mend,bench_slice_flood_victim_interval_seed_3,14.96
granule_manager_deep_mend,bench_slice_flood_victim_interval_seed_4,14.98
granule_manager_deep_mend,bench_slice_refill_descriptor_interval_seed_5,3.06
granule_manager_deep_mend,bench_slice_refill_descriptor_interval_seed_6,3.06
granule_manager_deep_mend,bench_slice_refill_victim_interval_seed_5,15
granule_manager_deep_mend,bench_slice_refill_victim_interval_seed_6,15.04
granule_manager_deep_mend,bench_victim_interval,11.44
granule_manager_deep_mend,bench_workload_end_ns,12522
granule_manager_deep_mend,bench_workload_start_ns,348
granule_manager_deep_mend,cell_area_um2,1769.85
granule_manager_deep_mend,core_area_um2,3499.29
granule_manager_deep_mend,die_area_um2,9967.95
granule_manager_deep_mend,excepted_endpoints,0
granule_manager_deep_mend,exceptions,2
granule_manager_deep_mend,hold_slack_ns,0.007315
granule_manager_deep_mend,period_ns,1.12
granule_manager_deep_mend,power_mw,62.8085
granule_manager_deep_mend,setup_slack_ns,0.041859
granule_manager_deep_mend,synth_cells,7120
granule_manager_deep_mend,timed_endpoints,11210
granule_manager_deep_mend,wire_length_um,89279.5
context_slice_1ghz_mend,bench_cycles,11006
context_slice_1ghz_mend,bench_descriptor_interval,1.55
context_slice_1ghz_mend,bench_grant_latency,11
context_slice_1ghz_mend,bench_single_slice_descriptor_interval,3.1
context_slice_1ghz_mend,bench_single_slice_victim_interval,14.52
context_slice_1ghz_mend,bench_slice_flood_descriptor_interval_seed_1,3.04
context_slice_1ghz_mend,bench_slice_flood_descriptor_interval_seed_2,3.03
context_slice_1ghz_mend,bench_slice_flood_descriptor_interval_seed_3,3.04
context_slice_1ghz_mend,bench_slice_flood_descriptor_interval_seed_4,3.05
context_slice_1ghz_mend,bench_slice_flood_victim_interval_seed_1,14.39
context_slice_1ghz_mend,bench_slice_flood_victim_interval_seed_2,14.4
context_slice_1ghz_mend,bench_slice_flood_victim_interval_seed_3,14.45
context_slice_1ghz_mend,bench_slice_flood_victim_interval_seed_4,14.47
context_slice_1ghz_mend,bench_victim_interval,3.66
context_slice_1ghz_mend,bench_workload_end_ns,10551
context_slice_1ghz_mend,bench_workload_start_ns,311
context_slice_1ghz_mend,cell_area_um2,3016.08
context_slice_1ghz_mend,core_area_um2,5687.34
context_slice_1ghz_mend,die_area_um2,6367.81
context_slice_1ghz_mend,excepted_endpoints,0
context_slice_1ghz_mend,exceptions,2
context_slice_1ghz_mend,hold_slack_ns,0.008481
context_slice_1ghz_mend,period_ns,1
context_slice_1ghz_mend,power_mw,28.4419
context_slice_1ghz_mend,setup_slack_ns,0.03744
context_slice_1ghz_mend,synth_cells,13833
context_slice_1ghz_mend,timed_endpoints,17574
context_slice_1ghz_mend,wire_length_um,109894
granule_manager_1ghz_mend,bench_cycles,11006
granule_manager_1ghz_mend,bench_descriptor_interval,1.55
granule_manager_1ghz_mend,bench_grant_latency,11
granule_manager_1ghz_mend,bench_single_slice_descriptor_interval,3.1
granule_manager_1ghz_mend,bench_single_slice_victim_interval,14.52
granule_manager_1ghz_mend,bench_slice_flood_descriptor_interval_seed_1,3.04
granule_manager_1ghz_mend,bench_slice_flood_descriptor_interval_seed_2,3.03
granule_manager_1ghz_mend,bench_slice_flood_descriptor_interval_seed_3,3.04
granule_manager_1ghz_mend,bench_slice_flood_descriptor_interval_seed_4,3.05
granule_manager_1ghz_mend,bench_slice_flood_victim_interval_seed_1,14.39
granule_manager_1ghz_mend,bench_slice_flood_victim_interval_seed_2,14.4
granule_manager_1ghz_mend,bench_slice_flood_victim_interval_seed_3,14.45
granule_manager_1ghz_mend,bench_slice_flood_victim_interval_seed_4,14.47
granule_manager_1ghz_mend,bench_victim_interval,3.66
granule_manager_1ghz_mend,bench_workload_end_ns,10551
granule_manager_1ghz_mend,bench_workload_start_ns,311
granule_manager_1ghz_mend,cell_area_um2,1770.71
granule_manager_1ghz_mend,core_area_um2,3499.29
granule_manager_1ghz_mend,die_area_um2,9967.95
granule_manager_1ghz_mend,excepted_endpoints,0
granule_manager_1ghz_mend,exceptions,2
granule_manager_1ghz_mend,hold_slack_ns,0.002091
granule_manager_1ghz_mend,period_ns,1
granule_manager_1ghz_mend,power_mw,70.3619
granule_manager_1ghz_mend,setup_slack_ns,0.026094
granule_manager_1ghz_mend,synth_cells,7153
granule_manager_1ghz_mend,timed_endpoints,11188
granule_manager_1ghz_mend,wire_length_um,89471.1
sabarmati_ree_1ghz_mend,bench_cycles,11006
sabarmati_ree_1ghz_mend,bench_descriptor_interval,1.55
sabarmati_ree_1ghz_mend,bench_grant_latency,11
sabarmati_ree_1ghz_mend,bench_single_slice_descriptor_interval,3.1
sabarmati_ree_1ghz_mend,bench_single_slice_victim_interval,14.52
sabarmati_ree_1ghz_mend,bench_slice_flood_descriptor_interval_seed_1,3.04
sabarmati_ree_1ghz_mend,bench_slice_flood_descriptor_interval_seed_2,3.03
sabarmati_ree_1ghz_mend,bench_slice_flood_descriptor_interval_seed_3,3.04
sabarmati_ree_1ghz_mend,bench_slice_flood_descriptor_interval_seed_4,3.05
sabarmati_ree_1ghz_mend,bench_slice_flood_victim_interval_seed_1,14.39
sabarmati_ree_1ghz_mend,bench_slice_flood_victim_interval_seed_2,14.4
sabarmati_ree_1ghz_mend,bench_slice_flood_victim_interval_seed_3,14.45
sabarmati_ree_1ghz_mend,bench_slice_flood_victim_interval_seed_4,14.47
sabarmati_ree_1ghz_mend,bench_victim_interval,3.66
sabarmati_ree_1ghz_mend,bench_workload_end_ns,10551
sabarmati_ree_1ghz_mend,bench_workload_start_ns,311
sabarmati_ree_1ghz_mend,cell_area_um2,1191.35
sabarmati_ree_1ghz_mend,core_area_um2,65057.1
sabarmati_ree_1ghz_mend,die_area_um2,67417.9
sabarmati_ree_1ghz_mend,excepted_endpoints,0
sabarmati_ree_1ghz_mend,exceptions,2
sabarmati_ree_1ghz_mend,hold_slack_ns,0.01756
sabarmati_ree_1ghz_mend,period_ns,1
sabarmati_ree_1ghz_mend,power_mw,186.369
sabarmati_ree_1ghz_mend,setup_slack_ns,0.080446
sabarmati_ree_1ghz_mend,synth_cells,3916
sabarmati_ree_1ghz_mend,timed_endpoints,7726
sabarmati_ree_1ghz_mend,wire_length_um,135092
context_slice_deep_mend,bench_cycles,13492
context_slice_deep_mend,bench_descriptor_interval,1.57
context_slice_deep_mend,bench_grant_latency,11
context_slice_deep_mend,bench_index_conflict_rate,0.068
context_slice_deep_mend,bench_single_slice_descriptor_interval,3.11
context_slice_deep_mend,bench_single_slice_victim_interval,15.21
context_slice_deep_mend,bench_slice_contexts,511
context_slice_deep_mend,bench_slice_flood_descriptor_interval_seed_1,3.07
context_slice_deep_mend,bench_slice_flood_descriptor_interval_seed_2,3.06
context_slice_deep_mend,bench_slice_flood_descriptor_interval_seed_3,3.05
context_slice_deep_mend,bench_slice_flood_descriptor_interval_seed_4,3.04
context_slice_deep_mend,bench_slice_flood_victim_interval_seed_1,15.08
context_slice_deep_mend,bench_slice_flood_victim_interval_seed_2,15.02
context_slice_deep_mend,bench_slice_flood_victim_interval_seed_3,14.96
context_slice_deep_mend,bench_slice_flood_victim_interval_seed_4,14.98
context_slice_deep_mend,bench_slice_refill_descriptor_interval_seed_5,3.06
context_slice_deep_mend,bench_slice_refill_descriptor_interval_seed_6,3.06
context_slice_deep_mend,bench_slice_refill_victim_interval_seed_5,15
context_slice_deep_mend,bench_slice_refill_victim_interval_seed_6,15.04
context_slice_deep_mend,bench_victim_interval,11.44
context_slice_deep_mend,bench_workload_end_ns,12522
context_slice_deep_mend,bench_workload_start_ns,348
context_slice_deep_mend,cell_area_um2,4341.62
context_slice_deep_mend,core_area_um2,8674.81
context_slice_deep_mend,die_area_um2,9513.45
context_slice_deep_mend,excepted_endpoints,0
context_slice_deep_mend,exceptions,2
context_slice_deep_mend,hold_slack_ns,0.015674
context_slice_deep_mend,period_ns,1.12
context_slice_deep_mend,power_mw,31.1812
context_slice_deep_mend,setup_slack_ns,0.031627
context_slice_deep_mend,synth_cells,19012
context_slice_deep_mend,timed_endpoints,25754
context_slice_deep_mend,wire_length_um,170079
sabarmati_ree_deep_mend,bench_cycles,13492
sabarmati_ree_deep_mend,bench_descriptor_interval,1.57
sabarmati_ree_deep_mend,bench_grant_latency,11
sabarmati_ree_deep_mend,bench_index_conflict_rate,0.068
sabarmati_ree_deep_mend,bench_single_slice_descriptor_interval,3.11
sabarmati_ree_deep_mend,bench_single_slice_victim_interval,15.21
sabarmati_ree_deep_mend,bench_slice_contexts,511
sabarmati_ree_deep_mend,bench_slice_flood_descriptor_interval_seed_1,3.07
sabarmati_ree_deep_mend,bench_slice_flood_descriptor_interval_seed_2,3.06
sabarmati_ree_deep_mend,bench_slice_flood_descriptor_interval_seed_3,3.05
sabarmati_ree_deep_mend,bench_slice_flood_descriptor_interval_seed_4,3.04
sabarmati_ree_deep_mend,bench_slice_flood_victim_interval_seed_1,15.08
sabarmati_ree_deep_mend,bench_slice_flood_victim_interval_seed_2,15.02
sabarmati_ree_deep_mend,bench_slice_flood_victim_interval_seed_3,14.96
sabarmati_ree_deep_mend,bench_slice_flood_victim_interval_seed_4,14.98
sabarmati_ree_deep_mend,bench_slice_refill_descriptor_interval_seed_5,3.06
sabarmati_ree_deep_mend,bench_slice_refill_descriptor_interval_seed_6,3.06
sabarmati_ree_deep_mend,bench_slice_refill_victim_interval_seed_5,15
sabarmati_ree_deep_mend,bench_slice_refill_victim_interval_seed_6,15.04
sabarmati_ree_deep_mend,bench_victim_interval,11.44
sabarmati_ree_deep_mend,bench_workload_end_ns,12522
sabarmati_ree_deep_mend,bench_workload_start_ns,348
sabarmati_ree_deep_mend,bounding_box_ratio,2
sabarmati_ree_deep_mend,cell_area_um2,1333.84
sabarmati_ree_deep_mend,core_area_um2,43054.4
sabarmati_ree_deep_mend,die_area_um2,77696.8
sabarmati_ree_deep_mend,excepted_endpoints,0
sabarmati_ree_deep_mend,exceptions,2
sabarmati_ree_deep_mend,hold_slack_ns,0.016538
sabarmati_ree_deep_mend,period_ns,1.12
sabarmati_ree_deep_mend,power_mw,189.452
sabarmati_ree_deep_mend,setup_slack_ns,0.123232
sabarmati_ree_deep_mend,synth_cells,4008
sabarmati_ree_deep_mend,timed_endpoints,7912
sabarmati_ree_deep_mend,wire_length_um,148252
