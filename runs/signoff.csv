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
