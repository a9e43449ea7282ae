name,figure,value
tsu,bench_latency_cycles,16
tsu,bench_traffic_gbps,470
tsu,cell_area_um2,11028.1
tsu,core_area_um2,38694.6
tsu,die_area_um2,40449.4
tsu,excepted_endpoints,1746
tsu,exceptions,25
tsu,hold_slack_ns,0.004376
tsu,max_delays_ns,0.709
tsu,period_ns,0.709
tsu,power_mw,127.252
tsu,setup_slack_ns,0.024925
tsu,synth_cells,53577
tsu,timed_endpoints,61327
tsu,wire_length_um,813162
