name,figure,value
websterite_sch,bench_read_latency_cycles,4
websterite_sch,bench_residency_cycles,558
websterite_sch,bench_source_bytes_per_cycle,32
websterite_sch,cell_area_um2,9390.03
websterite_sch,core_area_um2,46063.1
websterite_sch,die_area_um2,47974.3
websterite_sch,excepted_endpoints,28
websterite_sch,exceptions,5
websterite_sch,hold_slack_ns,0.007711
websterite_sch,max_delays_ns,1.25
websterite_sch,period_ns,1.25
websterite_sch,power_mw,126.548
websterite_sch,setup_slack_ns,0.083093
websterite_sch,synth_cells,47599
websterite_sch,timed_endpoints,65360
websterite_sch,wire_length_um,950424
websterite_sch_1ghz,bench_read_latency_cycles,4
websterite_sch_1ghz,bench_residency_cycles,558
websterite_sch_1ghz,bench_source_bytes_per_cycle,32
websterite_sch_1ghz,cell_area_um2,9844.93
websterite_sch_1ghz,core_area_um2,46063.1
websterite_sch_1ghz,die_area_um2,47974.3
websterite_sch_1ghz,excepted_endpoints,28
websterite_sch_1ghz,exceptions,6
websterite_sch_1ghz,hold_slack_ns,0.010822
websterite_sch_1ghz,max_delays_ns,1
websterite_sch_1ghz,period_ns,1
websterite_sch_1ghz,power_mw,158.507
websterite_sch_1ghz,setup_slack_ns,0.079478
websterite_sch_1ghz,synth_cells,47718
websterite_sch_1ghz,timed_endpoints,53204
websterite_sch_1ghz,wire_length_um,969755
websterite_sch_1ghz_eco1,bench_read_latency_cycles,4
websterite_sch_1ghz_eco1,bench_residency_cycles,558
websterite_sch_1ghz_eco1,bench_source_bytes_per_cycle,32
websterite_sch_1ghz_eco1,cell_area_um2,9870.4
websterite_sch_1ghz_eco1,core_area_um2,46063.1
websterite_sch_1ghz_eco1,die_area_um2,47974.3
websterite_sch_1ghz_eco1,excepted_endpoints,28
websterite_sch_1ghz_eco1,exceptions,6
websterite_sch_1ghz_eco1,hold_slack_ns,0.010822
websterite_sch_1ghz_eco1,max_delays_ns,1
websterite_sch_1ghz_eco1,period_ns,1
websterite_sch_1ghz_eco1,power_mw,158.546
websterite_sch_1ghz_eco1,setup_slack_ns,0.06873
websterite_sch_1ghz_eco1,synth_cells,48138
websterite_sch_1ghz_eco1,timed_endpoints,53268
websterite_sch_1ghz_eco1,wire_length_um,975102
websterite_sch_1ghz_eco2,bench_read_latency_cycles,4
websterite_sch_1ghz_eco2,bench_residency_cycles,558
websterite_sch_1ghz_eco2,bench_source_bytes_per_cycle,32
websterite_sch_1ghz_eco2,cell_area_um2,10156
websterite_sch_1ghz_eco2,core_area_um2,46063.1
websterite_sch_1ghz_eco2,die_area_um2,47974.3
websterite_sch_1ghz_eco2,excepted_endpoints,28
websterite_sch_1ghz_eco2,exceptions,6
websterite_sch_1ghz_eco2,hold_slack_ns,0.011651
websterite_sch_1ghz_eco2,max_delays_ns,1
websterite_sch_1ghz_eco2,period_ns,1
websterite_sch_1ghz_eco2,power_mw,159.195
websterite_sch_1ghz_eco2,setup_slack_ns,0.094151
websterite_sch_1ghz_eco2,synth_cells,47895
websterite_sch_1ghz_eco2,timed_endpoints,53316
websterite_sch_1ghz_eco2,wire_length_um,966433
websterite_sch_1ghz_rev3,bench_read_latency_cycles,4
websterite_sch_1ghz_rev3,bench_residency_cycles,558
websterite_sch_1ghz_rev3,bench_source_bytes_per_cycle,32
websterite_sch_1ghz_rev3,cell_area_um2,10156
websterite_sch_1ghz_rev3,core_area_um2,46063.1
websterite_sch_1ghz_rev3,die_area_um2,47974.3
websterite_sch_1ghz_rev3,excepted_endpoints,28
websterite_sch_1ghz_rev3,exceptions,6
websterite_sch_1ghz_rev3,hold_slack_ns,0.011625
websterite_sch_1ghz_rev3,max_delays_ns,1
websterite_sch_1ghz_rev3,period_ns,1
websterite_sch_1ghz_rev3,power_mw,159.099
websterite_sch_1ghz_rev3,setup_slack_ns,0.105559
websterite_sch_1ghz_rev3,synth_cells,47807
websterite_sch_1ghz_rev3,timed_endpoints,53308
websterite_sch_1ghz_rev3,wire_length_um,952616
websterite_sch_1ghz_rev8,bench_read_latency_cycles,4
websterite_sch_1ghz_rev8,bench_residency_cycles,558
websterite_sch_1ghz_rev8,bench_source_bytes_per_cycle,32
websterite_sch_1ghz_rev8,cell_area_um2,10469.5
websterite_sch_1ghz_rev8,core_area_um2,46063.1
websterite_sch_1ghz_rev8,die_area_um2,47974.3
websterite_sch_1ghz_rev8,excepted_endpoints,28
websterite_sch_1ghz_rev8,exceptions,5
websterite_sch_1ghz_rev8,hold_slack_ns,0.004459
websterite_sch_1ghz_rev8,max_delays_ns,1
websterite_sch_1ghz_rev8,period_ns,1
websterite_sch_1ghz_rev8,power_mw,159.763
websterite_sch_1ghz_rev8,setup_slack_ns,0.076527
websterite_sch_1ghz_rev8,synth_cells,48828
websterite_sch_1ghz_rev8,timed_endpoints,65745
websterite_sch_1ghz_rev8,wire_length_um,948603
websterite_sch_b16,bench_read_latency_cycles,4
websterite_sch_b16,bench_residency_cycles,591
websterite_sch_b16,bench_source_bytes_per_cycle,32
websterite_sch_b16,cell_area_um2,9482.64
websterite_sch_b16,core_area_um2,39664
websterite_sch_b16,die_area_um2,41439
websterite_sch_b16,excepted_endpoints,28
websterite_sch_b16,exceptions,5
websterite_sch_b16,hold_slack_ns,0.007073
websterite_sch_b16,max_delays_ns,1.25
websterite_sch_b16,period_ns,1.25
websterite_sch_b16,power_mw,108.559
websterite_sch_b16,setup_slack_ns,0.182577
websterite_sch_b16,synth_cells,47262
websterite_sch_b16,timed_endpoints,64493
websterite_sch_b16,wire_length_um,887255
websterite_sch_eco1,bench_read_latency_cycles,4
websterite_sch_eco1,bench_residency_cycles,558
websterite_sch_eco1,bench_source_bytes_per_cycle,32
websterite_sch_eco1,cell_area_um2,9414.51
websterite_sch_eco1,core_area_um2,46063.1
websterite_sch_eco1,die_area_um2,47974.3
websterite_sch_eco1,excepted_endpoints,28
websterite_sch_eco1,exceptions,5
websterite_sch_eco1,hold_slack_ns,0.007814
websterite_sch_eco1,max_delays_ns,1.25
websterite_sch_eco1,period_ns,1.25
websterite_sch_eco1,power_mw,126.569
websterite_sch_eco1,setup_slack_ns,0.047281
websterite_sch_eco1,synth_cells,47387
websterite_sch_eco1,timed_endpoints,65440
websterite_sch_eco1,wire_length_um,955269
websterite_sch_eco2,bench_read_latency_cycles,4
websterite_sch_eco2,bench_residency_cycles,558
websterite_sch_eco2,bench_source_bytes_per_cycle,32
websterite_sch_eco2,cell_area_um2,9518.12
websterite_sch_eco2,core_area_um2,46063.1
websterite_sch_eco2,die_area_um2,47974.3
websterite_sch_eco2,excepted_endpoints,28
websterite_sch_eco2,exceptions,6
websterite_sch_eco2,hold_slack_ns,0.006702
websterite_sch_eco2,max_delays_ns,1.25
websterite_sch_eco2,period_ns,1.25
websterite_sch_eco2,power_mw,126.831
websterite_sch_eco2,setup_slack_ns,0.19653
websterite_sch_eco2,synth_cells,47734
websterite_sch_eco2,timed_endpoints,53314
websterite_sch_eco2,wire_length_um,942754
websterite_sch_eco3,bench_read_latency_cycles,4
websterite_sch_eco3,bench_residency_cycles,558
websterite_sch_eco3,bench_source_bytes_per_cycle,32
websterite_sch_eco3,cell_area_um2,9683.38
websterite_sch_eco3,core_area_um2,46063.1
websterite_sch_eco3,die_area_um2,47974.3
websterite_sch_eco3,excepted_endpoints,28
websterite_sch_eco3,exceptions,6
websterite_sch_eco3,hold_slack_ns,0.005897
websterite_sch_eco3,max_delays_ns,1.25
websterite_sch_eco3,period_ns,1.25
websterite_sch_eco3,power_mw,83.1885
websterite_sch_eco3,setup_slack_ns,0.100597
websterite_sch_eco3,synth_cells,47811
websterite_sch_eco3,timed_endpoints,53370
websterite_sch_eco3,wire_length_um,946379
websterite_sch_rev3,bench_read_latency_cycles,4
websterite_sch_rev3,bench_residency_cycles,558
websterite_sch_rev3,bench_source_bytes_per_cycle,32
websterite_sch_rev3,cell_area_um2,9518.12
websterite_sch_rev3,core_area_um2,46063.1
websterite_sch_rev3,die_area_um2,47974.3
websterite_sch_rev3,excepted_endpoints,28
websterite_sch_rev3,exceptions,6
websterite_sch_rev3,hold_slack_ns,0.006562
websterite_sch_rev3,max_delays_ns,1.25
websterite_sch_rev3,period_ns,1.25
websterite_sch_rev3,power_mw,126.777
websterite_sch_rev3,setup_slack_ns,0.206866
websterite_sch_rev3,synth_cells,47971
websterite_sch_rev3,timed_endpoints,53308
websterite_sch_rev3,wire_length_um,930366
websterite_sch_rev5,bench_read_latency_cycles,4
websterite_sch_rev5,bench_residency_cycles,558
websterite_sch_rev5,bench_source_bytes_per_cycle,32
websterite_sch_rev5,cell_area_um2,9683.38
websterite_sch_rev5,core_area_um2,46063.1
websterite_sch_rev5,die_area_um2,47974.3
websterite_sch_rev5,excepted_endpoints,28
websterite_sch_rev5,exceptions,6
websterite_sch_rev5,hold_slack_ns,0.005867
websterite_sch_rev5,max_delays_ns,1.25
websterite_sch_rev5,period_ns,1.25
websterite_sch_rev5,power_mw,83.1759
websterite_sch_rev5,setup_slack_ns,0.200291
websterite_sch_rev5,synth_cells,47865
websterite_sch_rev5,timed_endpoints,53364
websterite_sch_rev5,wire_length_um,937168
websterite_sch_rev7,bench_read_latency_cycles,4
websterite_sch_rev7,bench_residency_cycles,558
websterite_sch_rev7,bench_source_bytes_per_cycle,32
websterite_sch_rev7,cell_area_um2,9807.35
websterite_sch_rev7,core_area_um2,46063.1
websterite_sch_rev7,die_area_um2,47974.3
websterite_sch_rev7,excepted_endpoints,28
websterite_sch_rev7,exceptions,5
websterite_sch_rev7,hold_slack_ns,0.008101
websterite_sch_rev7,max_delays_ns,1.25
websterite_sch_rev7,period_ns,1.25
websterite_sch_rev7,power_mw,83.1831
websterite_sch_rev7,setup_slack_ns,0.144384
websterite_sch_rev7,synth_cells,49095
websterite_sch_rev7,timed_endpoints,65844
websterite_sch_rev7,wire_length_um,990757
