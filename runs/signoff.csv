name,figure,value
tsu,bench_latency_cycles,15
tsu,bench_traffic_gbps,470
tsu,cell_area_um2,14017
tsu,core_area_um2,40804.2
tsu,die_area_um2,42605.6
tsu,excepted_endpoints,1754
tsu,exceptions,25
tsu,hold_slack_ns,0.005398
tsu,max_delays_ns,0.709
tsu,period_ns,0.709
tsu,power_mw,133.238
tsu,setup_slack_ns,0.021351
tsu,synth_cells,70593
tsu,timed_endpoints,72542
tsu,wire_length_um,1.03573e+06
tsu_eco,bench_latency_cycles,15
tsu_eco,bench_traffic_gbps,470
tsu_eco,cell_area_um2,14021.1
tsu_eco,core_area_um2,40804.2
tsu_eco,die_area_um2,42605.6
tsu_eco,excepted_endpoints,1786
tsu_eco,exceptions,25
tsu_eco,hold_slack_ns,0.005394
tsu_eco,max_delays_ns,0.709
tsu_eco,period_ns,0.709
tsu_eco,power_mw,133.134
tsu_eco,setup_slack_ns,0.01936
tsu_eco,synth_cells,70531
tsu_eco,timed_endpoints,72578
tsu_eco,wire_length_um,1.03754e+06
tsu_revc,bench_latency_cycles,15
tsu_revc,bench_traffic_gbps,470
tsu_revc,cell_area_um2,14021.1
tsu_revc,core_area_um2,40804.2
tsu_revc,die_area_um2,42605.6
tsu_revc,excepted_endpoints,1790
tsu_revc,exceptions,25
tsu_revc,hold_slack_ns,0.005398
tsu_revc,max_delays_ns,0.709
tsu_revc,period_ns,0.709
tsu_revc,power_mw,133.074
tsu_revc,setup_slack_ns,0.019421
tsu_revc,synth_cells,70411
tsu_revc,timed_endpoints,72582
tsu_revc,wire_length_um,1.03792e+06
tsu_revd,bench_latency_cycles,15
tsu_revd,bench_traffic_gbps,470
tsu_revd,cell_area_um2,14126.5
tsu_revd,core_area_um2,40804.2
tsu_revd,die_area_um2,42605.6
tsu_revd,excepted_endpoints,1790
tsu_revd,exceptions,25
tsu_revd,hold_slack_ns,0.003889
tsu_revd,max_delays_ns,0.709
tsu_revd,period_ns,0.709
tsu_revd,power_mw,118.696
tsu_revd,setup_slack_ns,0.012388
tsu_revd,synth_cells,71059
tsu_revd,timed_endpoints,72660
tsu_revd,wire_length_um,1.04415e+06
tsu_reve,bench_latency_cycles,15
tsu_reve,bench_traffic_gbps,500.4
tsu_reve,cell_area_um2,13470.3
tsu_reve,core_area_um2,40804.2
tsu_reve,die_area_um2,42605.6
tsu_reve,excepted_endpoints,1790
tsu_reve,exceptions,25
tsu_reve,hold_slack_ns,0.002723
tsu_reve,max_delays_ns,0.666
tsu_reve,period_ns,0.666
tsu_reve,power_mw,122.783
tsu_reve,setup_slack_ns,0.034166
tsu_reve,synth_cells,70963
tsu_reve,timed_endpoints,72660
tsu_reve,wire_length_um,1.09297e+06
