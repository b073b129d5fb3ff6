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
courser,bench_cycles,7976
courser,bench_rx_gbps,413.1
courser,bench_tx_gbps,408.8
courser,cell_area_um2,1107.66
courser,core_area_um2,120804
courser,die_area_um2,121567
courser,excepted_endpoints,384
courser,exceptions,16
courser,hold_slack_ns,0.005552
courser,max_delays_ns,0.7092
courser,period_ns,0.7092
courser,power_mw,250.831
courser,setup_slack_ns,0.066319
courser,synth_cells,3146
courser,timed_endpoints,18796
courser,wire_length_um,321674
courser-final,bench_cycles,7976
courser-final,bench_rx_gbps,413.1
courser-final,bench_tx_gbps,408.8
courser-final,cell_area_um2,1112.56
courser-final,core_area_um2,120804
courser-final,die_area_um2,121567
courser-final,excepted_endpoints,384
courser-final,exceptions,16
courser-final,hold_slack_ns,0.005234
courser-final,max_delays_ns,0.7092
courser-final,period_ns,0.7092
courser-final,power_mw,266.133
courser-final,setup_slack_ns,0.070141
courser-final,synth_cells,3146
courser-final,timed_endpoints,18796
courser-final,wire_length_um,320983
slice,bench_cycles,7976
slice,bench_rx_gbps,413.1
slice,bench_tx_gbps,408.8
slice,cell_area_um2,3188.53
slice,core_area_um2,10922.1
slice,die_area_um2,11189.8
slice,excepted_endpoints,0
slice,exceptions,4
slice,hold_slack_ns,0.001393
slice,period_ns,0.7092
slice,power_mw,47.242
slice,setup_slack_ns,0.0039
slice,synth_cells,11681
slice,timed_endpoints,25296
slice,wire_length_um,271952
slice-final,bench_cycles,7976
slice-final,bench_rx_gbps,413.1
slice-final,bench_tx_gbps,408.8
slice-final,cell_area_um2,3915.2
slice-final,core_area_um2,10922.1
slice-final,die_area_um2,11189.8
slice-final,excepted_endpoints,0
slice-final,exceptions,4
slice-final,hold_slack_ns,0.001002
slice-final,period_ns,0.7092
slice-final,power_mw,51.105
slice-final,setup_slack_ns,0.005804
slice-final,synth_cells,16252
slice-final,timed_endpoints,27548
slice-final,wire_length_um,346615
