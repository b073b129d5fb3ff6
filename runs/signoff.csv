name,figure,value
aligner,bench_rx_latency_max,6
aligner,bench_rx_latency_min,6
aligner,bench_tx_latency_max,11
aligner,bench_tx_latency_min,11
aligner,cell_area_um2,6830.31
aligner,core_area_um2,11011.9
aligner,die_area_um2,11270
aligner,excepted_endpoints,0
aligner,exceptions,4
aligner,hold_slack_ns,0.00311
aligner,period_ns,0.7092
aligner,power_mw,53.7019
aligner,rx_latency_spread,0
aligner,setup_slack_ns,0.004457
aligner,synth_cells,33230
aligner,timed_endpoints,43964
aligner,tx_latency_spread,0
aligner,wire_length_um,331380
courser,bench_cycles,7866
courser,bench_rx_gbps,413.1
courser,bench_tx_gbps,408.8
courser,cell_area_um2,1092.33
courser,core_area_um2,148953
courser,die_area_um2,149816
courser,excepted_endpoints,384
courser,exceptions,16
courser,hold_slack_ns,0.003048
courser,max_delays_ns,0.7092
courser,period_ns,0.7092
courser,power_mw,257.201
courser,setup_slack_ns,0.083966
courser,synth_cells,3143
courser,timed_endpoints,18796
courser,wire_length_um,318050
slice,bench_cycles,7866
slice,bench_rx_gbps,413.1
slice,bench_tx_gbps,408.8
slice,cell_area_um2,3449.28
slice,core_area_um2,10124.8
slice,die_area_um2,10383.4
slice,excepted_endpoints,0
slice,exceptions,4
slice,hold_slack_ns,0.000913
slice,period_ns,0.7092
slice,power_mw,48.7192
slice,setup_slack_ns,0.00533
slice,synth_cells,11705
slice,timed_endpoints,25296
slice,wire_length_um,292390
