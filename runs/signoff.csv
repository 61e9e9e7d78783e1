name,figure,value
tarazed_llr,bench_rx_latency_cycles,5
tarazed_llr,bench_rx_throughput_pct,100
tarazed_llr,bench_twoway_ack_frames,307
tarazed_llr,bench_twoway_mac_accept_pct,81
tarazed_llr,bench_twoway_tx_throughput_pct,92
tarazed_llr,bench_tx_latency_cycles,4
tarazed_llr,bench_tx_mac_accept_long_pct,70
tarazed_llr,bench_tx_mac_accept_pct,99
tarazed_llr,bench_tx_throughput_long_pct,76
tarazed_llr,bench_tx_throughput_pct,100
tarazed_llr,cell_area_um2,9787.36
tarazed_llr,core_area_um2,43851.1
tarazed_llr,die_area_um2,45690.3
tarazed_llr,excepted_endpoints,38
tarazed_llr,exceptions,10
tarazed_llr,hold_slack_ns,0.004592
tarazed_llr,max_delays_ns,6.44
tarazed_llr,period_ns,0.941176
tarazed_llr,power_mw,100.27
tarazed_llr,setup_slack_ns,0.043304
tarazed_llr,synth_cells,48425
tarazed_llr,timed_endpoints,75117
tarazed_llr,wire_length_um,828610
