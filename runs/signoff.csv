name,figure,value
tarazed_llr,bench_rx_latency_cycles,5
tarazed_llr,bench_rx_throughput_pct,100
tarazed_llr,bench_twoway_ack_frames,9
tarazed_llr,bench_twoway_long_ack_frames,22
tarazed_llr,bench_twoway_long_loop_link_in_mean_cycles,124
tarazed_llr,bench_twoway_long_loop_link_out_mean_cycles,122
tarazed_llr,bench_twoway_long_loop_peer_rx_mean_cycles,0
tarazed_llr,bench_twoway_long_loop_peer_wait_max_cycles,27
tarazed_llr,bench_twoway_long_loop_peer_wait_mean_cycles,6
tarazed_llr,bench_twoway_long_loop_peer_wait_min_cycles,0
tarazed_llr,bench_twoway_long_loop_turnaround_max_cycles,273
tarazed_llr,bench_twoway_long_loop_turnaround_mean_cycles,252
tarazed_llr,bench_twoway_long_loop_turnaround_min_cycles,246
tarazed_llr,bench_twoway_long_mac_accept_pct,67
tarazed_llr,bench_twoway_long_peer_delivered_pct,70
tarazed_llr,bench_twoway_long_tx_throughput_pct,77
tarazed_llr,bench_twoway_loop_link_in_mean_cycles,124
tarazed_llr,bench_twoway_loop_link_out_mean_cycles,122
tarazed_llr,bench_twoway_loop_peer_rx_mean_cycles,0
tarazed_llr,bench_twoway_loop_peer_wait_max_cycles,1
tarazed_llr,bench_twoway_loop_peer_wait_mean_cycles,0
tarazed_llr,bench_twoway_loop_peer_wait_min_cycles,0
tarazed_llr,bench_twoway_loop_turnaround_max_cycles,247
tarazed_llr,bench_twoway_loop_turnaround_mean_cycles,246
tarazed_llr,bench_twoway_loop_turnaround_min_cycles,246
tarazed_llr,bench_twoway_mac_accept_pct,99
tarazed_llr,bench_twoway_mix_ack_frames,26
tarazed_llr,bench_twoway_mix_loop_link_in_mean_cycles,124
tarazed_llr,bench_twoway_mix_loop_link_out_mean_cycles,122
tarazed_llr,bench_twoway_mix_loop_peer_rx_mean_cycles,0
tarazed_llr,bench_twoway_mix_loop_peer_wait_max_cycles,60
tarazed_llr,bench_twoway_mix_loop_peer_wait_mean_cycles,11
tarazed_llr,bench_twoway_mix_loop_peer_wait_min_cycles,0
tarazed_llr,bench_twoway_mix_loop_turnaround_max_cycles,306
tarazed_llr,bench_twoway_mix_loop_turnaround_mean_cycles,257
tarazed_llr,bench_twoway_mix_loop_turnaround_min_cycles,246
tarazed_llr,bench_twoway_mix_mac_accept_pct,68
tarazed_llr,bench_twoway_mix_peer_delivered_pct,70
tarazed_llr,bench_twoway_mix_tx_throughput_pct,76
tarazed_llr,bench_twoway_peer_delivered_pct,99
tarazed_llr,bench_twoway_tx_throughput_pct,99
tarazed_llr,bench_tx_latency_cycles,4
tarazed_llr,bench_tx_long_loop_link_in_mean_cycles,124
tarazed_llr,bench_tx_long_loop_link_out_mean_cycles,122
tarazed_llr,bench_tx_long_loop_peer_rx_mean_cycles,0
tarazed_llr,bench_tx_long_loop_peer_wait_max_cycles,0
tarazed_llr,bench_tx_long_loop_peer_wait_mean_cycles,0
tarazed_llr,bench_tx_long_loop_peer_wait_min_cycles,0
tarazed_llr,bench_tx_long_loop_turnaround_max_cycles,246
tarazed_llr,bench_tx_long_loop_turnaround_mean_cycles,246
tarazed_llr,bench_tx_long_loop_turnaround_min_cycles,246
tarazed_llr,bench_tx_loop_link_in_mean_cycles,124
tarazed_llr,bench_tx_loop_link_out_mean_cycles,122
tarazed_llr,bench_tx_loop_peer_rx_mean_cycles,0
tarazed_llr,bench_tx_loop_peer_wait_max_cycles,0
tarazed_llr,bench_tx_loop_peer_wait_mean_cycles,0
tarazed_llr,bench_tx_loop_peer_wait_min_cycles,0
tarazed_llr,bench_tx_loop_turnaround_max_cycles,246
tarazed_llr,bench_tx_loop_turnaround_mean_cycles,246
tarazed_llr,bench_tx_loop_turnaround_min_cycles,246
tarazed_llr,bench_tx_mac_accept_long_pct,71
tarazed_llr,bench_tx_mac_accept_pct,99
tarazed_llr,bench_tx_throughput_long_pct,76
tarazed_llr,bench_tx_throughput_pct,100
tarazed_llr,cell_area_um2,9786.02
tarazed_llr,core_area_um2,43851.1
tarazed_llr,die_area_um2,45690.3
tarazed_llr,excepted_endpoints,38
tarazed_llr,exceptions,10
tarazed_llr,hold_slack_ns,0.007365
tarazed_llr,max_delays_ns,6.44
tarazed_llr,period_ns,0.941176
tarazed_llr,power_mw,101.445
tarazed_llr,setup_slack_ns,0.048865
tarazed_llr,synth_cells,48432
tarazed_llr,timed_endpoints,75162
tarazed_llr,wire_length_um,817241
tarazed_llr-eco1,bench_rx_latency_cycles,5
tarazed_llr-eco1,bench_rx_throughput_pct,100
tarazed_llr-eco1,bench_twoway_ack_frames,7
tarazed_llr-eco1,bench_twoway_long_ack_frames,15
tarazed_llr-eco1,bench_twoway_long_loop_link_in_mean_cycles,124
tarazed_llr-eco1,bench_twoway_long_loop_link_out_mean_cycles,122
tarazed_llr-eco1,bench_twoway_long_loop_peer_rx_mean_cycles,0
tarazed_llr-eco1,bench_twoway_long_loop_peer_wait_max_cycles,36
tarazed_llr-eco1,bench_twoway_long_loop_peer_wait_mean_cycles,9
tarazed_llr-eco1,bench_twoway_long_loop_peer_wait_min_cycles,0
tarazed_llr-eco1,bench_twoway_long_loop_turnaround_max_cycles,282
tarazed_llr-eco1,bench_twoway_long_loop_turnaround_mean_cycles,255
tarazed_llr-eco1,bench_twoway_long_loop_turnaround_min_cycles,246
tarazed_llr-eco1,bench_twoway_long_mac_accept_pct,71
tarazed_llr-eco1,bench_twoway_long_peer_delivered_pct,67
tarazed_llr-eco1,bench_twoway_long_tx_throughput_pct,81
tarazed_llr-eco1,bench_twoway_loop_link_in_mean_cycles,124
tarazed_llr-eco1,bench_twoway_loop_link_out_mean_cycles,122
tarazed_llr-eco1,bench_twoway_loop_peer_rx_mean_cycles,0
tarazed_llr-eco1,bench_twoway_loop_peer_wait_max_cycles,1
tarazed_llr-eco1,bench_twoway_loop_peer_wait_mean_cycles,0
tarazed_llr-eco1,bench_twoway_loop_peer_wait_min_cycles,0
tarazed_llr-eco1,bench_twoway_loop_turnaround_max_cycles,247
tarazed_llr-eco1,bench_twoway_loop_turnaround_mean_cycles,246
tarazed_llr-eco1,bench_twoway_loop_turnaround_min_cycles,246
tarazed_llr-eco1,bench_twoway_mac_accept_pct,99
tarazed_llr-eco1,bench_twoway_mix_ack_frames,26
tarazed_llr-eco1,bench_twoway_mix_loop_link_in_mean_cycles,124
tarazed_llr-eco1,bench_twoway_mix_loop_link_out_mean_cycles,122
tarazed_llr-eco1,bench_twoway_mix_loop_peer_rx_mean_cycles,0
tarazed_llr-eco1,bench_twoway_mix_loop_peer_wait_max_cycles,50
tarazed_llr-eco1,bench_twoway_mix_loop_peer_wait_mean_cycles,8
tarazed_llr-eco1,bench_twoway_mix_loop_peer_wait_min_cycles,0
tarazed_llr-eco1,bench_twoway_mix_loop_turnaround_max_cycles,296
tarazed_llr-eco1,bench_twoway_mix_loop_turnaround_mean_cycles,254
tarazed_llr-eco1,bench_twoway_mix_loop_turnaround_min_cycles,246
tarazed_llr-eco1,bench_twoway_mix_mac_accept_pct,63
tarazed_llr-eco1,bench_twoway_mix_peer_delivered_pct,71
tarazed_llr-eco1,bench_twoway_mix_tx_throughput_pct,74
tarazed_llr-eco1,bench_twoway_peer_delivered_pct,99
tarazed_llr-eco1,bench_twoway_tx_throughput_pct,99
tarazed_llr-eco1,bench_tx_latency_cycles,4
tarazed_llr-eco1,bench_tx_long_loop_link_in_mean_cycles,124
tarazed_llr-eco1,bench_tx_long_loop_link_out_mean_cycles,122
tarazed_llr-eco1,bench_tx_long_loop_peer_rx_mean_cycles,0
tarazed_llr-eco1,bench_tx_long_loop_peer_wait_max_cycles,0
tarazed_llr-eco1,bench_tx_long_loop_peer_wait_mean_cycles,0
tarazed_llr-eco1,bench_tx_long_loop_peer_wait_min_cycles,0
tarazed_llr-eco1,bench_tx_long_loop_turnaround_max_cycles,246
tarazed_llr-eco1,bench_tx_long_loop_turnaround_mean_cycles,246
tarazed_llr-eco1,bench_tx_long_loop_turnaround_min_cycles,246
tarazed_llr-eco1,bench_tx_loop_link_in_mean_cycles,124
tarazed_llr-eco1,bench_tx_loop_link_out_mean_cycles,122
tarazed_llr-eco1,bench_tx_loop_peer_rx_mean_cycles,0
tarazed_llr-eco1,bench_tx_loop_peer_wait_max_cycles,0
tarazed_llr-eco1,bench_tx_loop_peer_wait_mean_cycles,0
tarazed_llr-eco1,bench_tx_loop_peer_wait_min_cycles,0
tarazed_llr-eco1,bench_tx_loop_turnaround_max_cycles,246
tarazed_llr-eco1,bench_tx_loop_turnaround_mean_cycles,246
tarazed_llr-eco1,bench_tx_loop_turnaround_min_cycles,246
tarazed_llr-eco1,bench_tx_mac_accept_long_pct,71
tarazed_llr-eco1,bench_tx_mac_accept_pct,99
tarazed_llr-eco1,bench_tx_throughput_long_pct,76
tarazed_llr-eco1,bench_tx_throughput_pct,100
tarazed_llr-eco1,cell_area_um2,9861.01
tarazed_llr-eco1,core_area_um2,43851.1
tarazed_llr-eco1,die_area_um2,45690.3
tarazed_llr-eco1,excepted_endpoints,38
tarazed_llr-eco1,exceptions,10
tarazed_llr-eco1,hold_slack_ns,0.008208
tarazed_llr-eco1,max_delays_ns,6.44
tarazed_llr-eco1,nets_rerouted_per_cell_added,2.53757
tarazed_llr-eco1,period_ns,0.941176
tarazed_llr-eco1,power_mw,102.227
tarazed_llr-eco1,setup_slack_ns,0.052653
tarazed_llr-eco1,synth_cells,48534
tarazed_llr-eco1,timed_endpoints,75055
tarazed_llr-eco1,wire_length_um,816774
tarazed_llr-recover,bench_rx_latency_cycles,5
tarazed_llr-recover,bench_rx_throughput_pct,100
tarazed_llr-recover,bench_twoway_ack_frames,7
tarazed_llr-recover,bench_twoway_long_ack_frames,15
tarazed_llr-recover,bench_twoway_long_loop_link_in_mean_cycles,124
tarazed_llr-recover,bench_twoway_long_loop_link_out_mean_cycles,122
tarazed_llr-recover,bench_twoway_long_loop_peer_rx_mean_cycles,0
tarazed_llr-recover,bench_twoway_long_loop_peer_wait_max_cycles,36
tarazed_llr-recover,bench_twoway_long_loop_peer_wait_mean_cycles,9
tarazed_llr-recover,bench_twoway_long_loop_peer_wait_min_cycles,0
tarazed_llr-recover,bench_twoway_long_loop_turnaround_max_cycles,282
tarazed_llr-recover,bench_twoway_long_loop_turnaround_mean_cycles,255
tarazed_llr-recover,bench_twoway_long_loop_turnaround_min_cycles,246
tarazed_llr-recover,bench_twoway_long_mac_accept_pct,71
tarazed_llr-recover,bench_twoway_long_peer_delivered_pct,67
tarazed_llr-recover,bench_twoway_long_tx_throughput_pct,81
tarazed_llr-recover,bench_twoway_loop_link_in_mean_cycles,124
tarazed_llr-recover,bench_twoway_loop_link_out_mean_cycles,122
tarazed_llr-recover,bench_twoway_loop_peer_rx_mean_cycles,0
tarazed_llr-recover,bench_twoway_loop_peer_wait_max_cycles,1
tarazed_llr-recover,bench_twoway_loop_peer_wait_mean_cycles,0
tarazed_llr-recover,bench_twoway_loop_peer_wait_min_cycles,0
tarazed_llr-recover,bench_twoway_loop_turnaround_max_cycles,247
tarazed_llr-recover,bench_twoway_loop_turnaround_mean_cycles,246
tarazed_llr-recover,bench_twoway_loop_turnaround_min_cycles,246
tarazed_llr-recover,bench_twoway_mac_accept_pct,99
tarazed_llr-recover,bench_twoway_mix_ack_frames,26
tarazed_llr-recover,bench_twoway_mix_loop_link_in_mean_cycles,124
tarazed_llr-recover,bench_twoway_mix_loop_link_out_mean_cycles,122
tarazed_llr-recover,bench_twoway_mix_loop_peer_rx_mean_cycles,0
tarazed_llr-recover,bench_twoway_mix_loop_peer_wait_max_cycles,50
tarazed_llr-recover,bench_twoway_mix_loop_peer_wait_mean_cycles,8
tarazed_llr-recover,bench_twoway_mix_loop_peer_wait_min_cycles,0
tarazed_llr-recover,bench_twoway_mix_loop_turnaround_max_cycles,296
tarazed_llr-recover,bench_twoway_mix_loop_turnaround_mean_cycles,254
tarazed_llr-recover,bench_twoway_mix_loop_turnaround_min_cycles,246
tarazed_llr-recover,bench_twoway_mix_mac_accept_pct,63
tarazed_llr-recover,bench_twoway_mix_peer_delivered_pct,71
tarazed_llr-recover,bench_twoway_mix_tx_throughput_pct,74
tarazed_llr-recover,bench_twoway_peer_delivered_pct,99
tarazed_llr-recover,bench_twoway_tx_throughput_pct,99
tarazed_llr-recover,bench_tx_latency_cycles,4
tarazed_llr-recover,bench_tx_long_loop_link_in_mean_cycles,124
tarazed_llr-recover,bench_tx_long_loop_link_out_mean_cycles,122
tarazed_llr-recover,bench_tx_long_loop_peer_rx_mean_cycles,0
tarazed_llr-recover,bench_tx_long_loop_peer_wait_max_cycles,0
tarazed_llr-recover,bench_tx_long_loop_peer_wait_mean_cycles,0
tarazed_llr-recover,bench_tx_long_loop_peer_wait_min_cycles,0
tarazed_llr-recover,bench_tx_long_loop_turnaround_max_cycles,246
tarazed_llr-recover,bench_tx_long_loop_turnaround_mean_cycles,246
tarazed_llr-recover,bench_tx_long_loop_turnaround_min_cycles,246
tarazed_llr-recover,bench_tx_loop_link_in_mean_cycles,124
tarazed_llr-recover,bench_tx_loop_link_out_mean_cycles,122
tarazed_llr-recover,bench_tx_loop_peer_rx_mean_cycles,0
tarazed_llr-recover,bench_tx_loop_peer_wait_max_cycles,0
tarazed_llr-recover,bench_tx_loop_peer_wait_mean_cycles,0
tarazed_llr-recover,bench_tx_loop_peer_wait_min_cycles,0
tarazed_llr-recover,bench_tx_loop_turnaround_max_cycles,246
tarazed_llr-recover,bench_tx_loop_turnaround_mean_cycles,246
tarazed_llr-recover,bench_tx_loop_turnaround_min_cycles,246
tarazed_llr-recover,bench_tx_mac_accept_long_pct,71
tarazed_llr-recover,bench_tx_mac_accept_pct,99
tarazed_llr-recover,bench_tx_throughput_long_pct,76
tarazed_llr-recover,bench_tx_throughput_pct,100
tarazed_llr-recover,cell_area_um2,9568.53
tarazed_llr-recover,core_area_um2,43851.1
tarazed_llr-recover,die_area_um2,45690.3
tarazed_llr-recover,excepted_endpoints,38
tarazed_llr-recover,exceptions,10
tarazed_llr-recover,hold_slack_ns,0.009055
tarazed_llr-recover,max_delays_ns,6.44
tarazed_llr-recover,period_ns,0.941176
tarazed_llr-recover,power_mw,101.748
tarazed_llr-recover,setup_slack_ns,0.059056
tarazed_llr-recover,synth_cells,48534
tarazed_llr-recover,timed_endpoints,75202
tarazed_llr-recover,wire_length_um,815723
tarazed_llr_512,bench_rx_latency_cycles,5
tarazed_llr_512,bench_rx_throughput_pct,100
tarazed_llr_512,bench_twoway_ack_frames,0
tarazed_llr_512,bench_twoway_long_ack_frames,0
tarazed_llr_512,bench_twoway_long_loop_link_in_mean_cycles,124
tarazed_llr_512,bench_twoway_long_loop_link_out_mean_cycles,122
tarazed_llr_512,bench_twoway_long_loop_peer_rx_mean_cycles,0
tarazed_llr_512,bench_twoway_long_loop_peer_wait_max_cycles,61
tarazed_llr_512,bench_twoway_long_loop_peer_wait_mean_cycles,24
tarazed_llr_512,bench_twoway_long_loop_peer_wait_min_cycles,0
tarazed_llr_512,bench_twoway_long_loop_turnaround_max_cycles,307
tarazed_llr_512,bench_twoway_long_loop_turnaround_mean_cycles,270
tarazed_llr_512,bench_twoway_long_loop_turnaround_min_cycles,246
tarazed_llr_512,bench_twoway_long_mac_accept_pct,99
tarazed_llr_512,bench_twoway_long_peer_delivered_pct,100
tarazed_llr_512,bench_twoway_long_tx_throughput_pct,100
tarazed_llr_512,bench_twoway_loop_link_in_mean_cycles,124
tarazed_llr_512,bench_twoway_loop_link_out_mean_cycles,122
tarazed_llr_512,bench_twoway_loop_peer_rx_mean_cycles,0
tarazed_llr_512,bench_twoway_loop_peer_wait_max_cycles,1
tarazed_llr_512,bench_twoway_loop_peer_wait_mean_cycles,0
tarazed_llr_512,bench_twoway_loop_peer_wait_min_cycles,0
tarazed_llr_512,bench_twoway_loop_turnaround_max_cycles,247
tarazed_llr_512,bench_twoway_loop_turnaround_mean_cycles,246
tarazed_llr_512,bench_twoway_loop_turnaround_min_cycles,246
tarazed_llr_512,bench_twoway_mac_accept_pct,99
tarazed_llr_512,bench_twoway_mix_ack_frames,0
tarazed_llr_512,bench_twoway_mix_loop_link_in_mean_cycles,124
tarazed_llr_512,bench_twoway_mix_loop_link_out_mean_cycles,122
tarazed_llr_512,bench_twoway_mix_loop_peer_rx_mean_cycles,0
tarazed_llr_512,bench_twoway_mix_loop_peer_wait_max_cycles,65
tarazed_llr_512,bench_twoway_mix_loop_peer_wait_mean_cycles,24
tarazed_llr_512,bench_twoway_mix_loop_peer_wait_min_cycles,0
tarazed_llr_512,bench_twoway_mix_loop_turnaround_max_cycles,311
tarazed_llr_512,bench_twoway_mix_loop_turnaround_mean_cycles,270
tarazed_llr_512,bench_twoway_mix_loop_turnaround_min_cycles,246
tarazed_llr_512,bench_twoway_mix_mac_accept_pct,100
tarazed_llr_512,bench_twoway_mix_peer_delivered_pct,98
tarazed_llr_512,bench_twoway_mix_tx_throughput_pct,100
tarazed_llr_512,bench_twoway_peer_delivered_pct,99
tarazed_llr_512,bench_twoway_tx_throughput_pct,100
tarazed_llr_512,bench_tx_latency_cycles,4
tarazed_llr_512,bench_tx_long_loop_link_in_mean_cycles,124
tarazed_llr_512,bench_tx_long_loop_link_out_mean_cycles,122
tarazed_llr_512,bench_tx_long_loop_peer_rx_mean_cycles,0
tarazed_llr_512,bench_tx_long_loop_peer_wait_max_cycles,0
tarazed_llr_512,bench_tx_long_loop_peer_wait_mean_cycles,0
tarazed_llr_512,bench_tx_long_loop_peer_wait_min_cycles,0
tarazed_llr_512,bench_tx_long_loop_turnaround_max_cycles,246
tarazed_llr_512,bench_tx_long_loop_turnaround_mean_cycles,246
tarazed_llr_512,bench_tx_long_loop_turnaround_min_cycles,246
tarazed_llr_512,bench_tx_loop_link_in_mean_cycles,124
tarazed_llr_512,bench_tx_loop_link_out_mean_cycles,122
tarazed_llr_512,bench_tx_loop_peer_rx_mean_cycles,0
tarazed_llr_512,bench_tx_loop_peer_wait_max_cycles,0
tarazed_llr_512,bench_tx_loop_peer_wait_mean_cycles,0
tarazed_llr_512,bench_tx_loop_peer_wait_min_cycles,0
tarazed_llr_512,bench_tx_loop_turnaround_max_cycles,246
tarazed_llr_512,bench_tx_loop_turnaround_mean_cycles,246
tarazed_llr_512,bench_tx_loop_turnaround_min_cycles,246
tarazed_llr_512,bench_tx_mac_accept_long_pct,100
tarazed_llr_512,bench_tx_mac_accept_pct,99
tarazed_llr_512,bench_tx_throughput_long_pct,100
tarazed_llr_512,bench_tx_throughput_pct,100
tarazed_llr_512,cell_area_um2,10443.8
tarazed_llr_512,core_area_um2,68639.9
tarazed_llr_512,die_area_um2,70936.4
tarazed_llr_512,excepted_endpoints,38
tarazed_llr_512,exceptions,10
tarazed_llr_512,hold_slack_ns,0.009608
tarazed_llr_512,max_delays_ns,6.44
tarazed_llr_512,period_ns,0.941176
tarazed_llr_512,power_mw,179.572
tarazed_llr_512,setup_slack_ns,0.038492
tarazed_llr_512,synth_cells,49527
tarazed_llr_512,timed_endpoints,77996
tarazed_llr_512,wire_length_um,1.3176e+06
