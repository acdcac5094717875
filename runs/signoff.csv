name,figure,value
txc,bench_cycles,10627
txc,bench_half_share_records_per_kcycle,980
txc,bench_records_per_kcycle,1000
txc,cell_area_um2,10647.8
txc,core_area_um2,24280.4
txc,die_area_um2,25650.9
txc,excepted_endpoints,512
txc,exceptions,18
txc,hold_slack_ns,0.004277
txc,max_delays_ns,1
txc,period_ns,1
txc,power_mw,74.943
txc,setup_slack_ns,0.020587
txc,synth_cells,60880
txc,timed_endpoints,53486
txc,wire_length_um,465779
