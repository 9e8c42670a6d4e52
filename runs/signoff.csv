name,figure,value
prach,bench_cycles_per_root,128
prach,bench_root_latency_cycles,436
prach,cell_area_um2,14926.6
prach,core_area_um2,31685.5
prach,die_area_um2,32462.4
prach,excepted_endpoints,16176
prach,exceptions,50
prach,hold_slack_ns,0.000393
prach,max_delays_ns,20.1454
prach,period_ns,0.9042
prach,power_mw,97.5305
prach,setup_slack_ns,0.019747
prach,synth_cells,96614
prach,timed_endpoints,99245
prach,wire_length_um,548192
prach_counters,bench_cycles_per_root,128
prach_counters,bench_root_latency_cycles,436
prach_counters,cell_area_um2,14997.3
prach_counters,core_area_um2,31685.5
prach_counters,die_area_um2,32462.4
prach_counters,excepted_endpoints,17332
prach_counters,exceptions,50
prach_counters,hold_slack_ns,0.0002
prach_counters,max_delays_ns,20.1454
prach_counters,period_ns,0.9042
prach_counters,power_mw,97.4241
prach_counters,setup_slack_ns,0.019744
prach_counters,synth_cells,97004
prach_counters,timed_endpoints,99247
prach_counters,wire_length_um,556329
prach_fixes,bench_cycles_per_root,128
prach_fixes,bench_root_latency_cycles,436
prach_fixes,cell_area_um2,15261.4
prach_fixes,core_area_um2,31685.5
prach_fixes,die_area_um2,32462.4
prach_fixes,excepted_endpoints,21280
prach_fixes,exceptions,50
prach_fixes,hold_slack_ns,0.001701
prach_fixes,max_delays_ns,20.1454
prach_fixes,period_ns,0.9042
prach_fixes,power_mw,98.1762
prach_fixes,setup_slack_ns,0.005348
prach_fixes,synth_cells,96049
prach_fixes,timed_endpoints,99440
prach_fixes,wire_length_um,550663
