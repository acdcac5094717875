name,figure,value
txc,bench_cycles,10627
txc,bench_half_share_records_per_kcycle,980
txc,bench_records_per_kcycle,1000
txc,cell_area_um2,10609.4
txc,core_area_um2,24280.4
txc,die_area_um2,25650.9
txc,excepted_endpoints,516
txc,exceptions,19
txc,hold_slack_ns,0.006056
txc,max_delays_ns,1
txc,period_ns,1
txc,power_mw,81.0499
txc,setup_slack_ns,0.003504
txc,synth_cells,62351
txc,timed_endpoints,56334
txc,wire_length_um,491705
txc_compact,bench_cycles,10627
txc_compact,bench_half_share_records_per_kcycle,980
txc_compact,bench_records_per_kcycle,1000
txc_compact,cell_area_um2,10344.7
txc_compact,core_area_um2,20747.5
txc_compact,die_area_um2,22015.9
txc_compact,excepted_endpoints,514
txc_compact,exceptions,19
txc_compact,hold_slack_ns,0.00512
txc_compact,max_delays_ns,1
txc_compact,period_ns,1
txc_compact,power_mw,79.5593
txc_compact,setup_slack_ns,0.005048
txc_compact,synth_cells,61027
txc_compact,timed_endpoints,55150
txc_compact,wire_length_um,465330
txc_eco1,bench_cycles,10627
txc_eco1,bench_half_share_records_per_kcycle,980
txc_eco1,bench_records_per_kcycle,1000
txc_eco1,cell_area_um2,10384.3
txc_eco1,core_area_um2,24280.4
txc_eco1,die_area_um2,25650.9
txc_eco1,excepted_endpoints,514
txc_eco1,exceptions,19
txc_eco1,hold_slack_ns,0.006031
txc_eco1,max_delays_ns,1
txc_eco1,period_ns,1
txc_eco1,power_mw,80.019
txc_eco1,setup_slack_ns,0.016614
txc_eco1,synth_cells,61027
txc_eco1,timed_endpoints,55406
txc_eco1,wire_length_um,470136
