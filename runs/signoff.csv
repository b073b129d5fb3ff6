name,figure,value
aligner,bench_rx_latency_max,6
aligner,bench_rx_latency_min,6
aligner,bench_tx_latency_max,11
aligner,bench_tx_latency_min,11
aligner,cell_area_um2,6633.38
aligner,core_area_um2,11011.9
aligner,die_area_um2,11270
aligner,excepted_endpoints,0
aligner,exceptions,4
aligner,hold_slack_ns,0.005367
aligner,period_ns,0.7092
aligner,power_mw,52.9481
aligner,rx_latency_spread,0
aligner,setup_slack_ns,0.014093
aligner,synth_cells,33230
aligner,timed_endpoints,43964
aligner,tx_latency_spread,0
aligner,wire_length_um,322252
courser,bench_cycles,7866
courser,bench_rx_gbps,413.1
courser,bench_tx_gbps,408.8
courser,cell_area_um2,1123.58
courser,core_area_um2,120804
courser,die_area_um2,121567
courser,excepted_endpoints,384
courser,exceptions,16
courser,hold_slack_ns,0.004974
courser,max_delays_ns,0.7092
courser,period_ns,0.7092
courser,power_mw,253.727
courser,setup_slack_ns,0.048055
courser,synth_cells,3143
courser,timed_endpoints,18796
courser,wire_length_um,321139
courser-final,bench_cycles,7866
courser-final,bench_rx_gbps,413.1
courser-final,bench_tx_gbps,408.8
courser-final,cell_area_um2,1111.45
courser-final,core_area_um2,120804
courser-final,die_area_um2,121567
courser-final,excepted_endpoints,384
courser-final,exceptions,16
courser-final,hold_slack_ns,0.004818
courser-final,max_delays_ns,0.7092
courser-final,period_ns,0.7092
courser-final,power_mw,268.768
courser-final,setup_slack_ns,0.077068
courser-final,synth_cells,3143
courser-final,timed_endpoints,18796
courser-final,wire_length_um,321800
slice,bench_cycles,7866
slice,bench_rx_gbps,413.1
slice,bench_tx_gbps,408.8
slice,cell_area_um2,3251.85
slice,core_area_um2,10922.1
slice,die_area_um2,11189.8
slice,excepted_endpoints,0
slice,exceptions,4
slice,hold_slack_ns,0.002788
slice,period_ns,0.7092
slice,power_mw,47.9862
slice,setup_slack_ns,0.004836
slice,synth_cells,11705
slice,timed_endpoints,25296
slice,wire_length_um,279530
slice-final,bench_cycles,7866
slice-final,bench_rx_gbps,413.1
slice-final,bench_tx_gbps,408.8
slice-final,cell_area_um2,3966.94
slice-final,core_area_um2,10922.1
slice-final,die_area_um2,11189.8
slice-final,excepted_endpoints,0
slice-final,exceptions,4
slice-final,hold_slack_ns,0.000377
slice-final,period_ns,0.7092
slice-final,power_mw,51.7236
slice-final,setup_slack_ns,0.001338
slice-final,synth_cells,16275
slice-final,timed_endpoints,27548
slice-final,wire_length_um,364783
