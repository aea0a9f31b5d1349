name,figure,value
pcs_lane,bench_rx_latency_cycles,22
pcs_lane,bench_rx_packets_per_kcycle,1198.3
pcs_lane,bench_serdes_to_port_max_ns,26.336
pcs_lane,bench_serdes_to_port_min_ns,25.334
pcs_lane,bench_tx_dwords_per_kcycle,4800
pcs_lane,cell_area_um2,4053.46
pcs_lane,core_area_um2,6592.49
pcs_lane,die_area_um2,6950.41
pcs_lane,excepted_endpoints,1020
pcs_lane,exceptions,16
pcs_lane,hold_slack_ns,0.000264
pcs_lane,max_delays_ns,0.7
pcs_lane,period_ns,1
pcs_lane,power_mw,12.2173
pcs_lane,setup_slack_ns,0.054871
pcs_lane,synth_cells,25037
pcs_lane,timed_endpoints,18816
pcs_lane,wire_length_um,120844
pcs_tile,bench_rx_latency_cycles,22
pcs_tile,bench_rx_packets_per_kcycle,1198.3
pcs_tile,bench_serdes_to_port_max_ns,26.336
pcs_tile,bench_serdes_to_port_min_ns,25.334
pcs_tile,bench_tx_dwords_per_kcycle,4800
pcs_tile,cell_area_um2,8841.5
pcs_tile,core_area_um2,104706
pcs_tile,die_area_um2,106464
pcs_tile,excepted_endpoints,80
pcs_tile,exceptions,8
pcs_tile,hold_slack_ns,0.006094
pcs_tile,max_delays_ns,0.7
pcs_tile,period_ns,1
pcs_tile,power_mw,167.369
pcs_tile,setup_slack_ns,0.010254
pcs_tile,synth_cells,50534
pcs_tile,timed_endpoints,43059
pcs_tile,wire_length_um,559619
pcs_tile_lock_lost,bench_rx_latency_cycles,22
pcs_tile_lock_lost,bench_rx_packets_per_kcycle,1198.3
pcs_tile_lock_lost,bench_serdes_to_port_max_ns,26.336
pcs_tile_lock_lost,bench_serdes_to_port_min_ns,25.334
pcs_tile_lock_lost,bench_tx_dwords_per_kcycle,4800
pcs_tile_lock_lost,cell_area_um2,9028.56
pcs_tile_lock_lost,core_area_um2,104706
pcs_tile_lock_lost,die_area_um2,106464
pcs_tile_lock_lost,excepted_endpoints,80
pcs_tile_lock_lost,exceptions,8
pcs_tile_lock_lost,hold_slack_ns,0.001688
pcs_tile_lock_lost,max_delays_ns,0.7
pcs_tile_lock_lost,period_ns,1
pcs_tile_lock_lost,power_mw,167.459
pcs_tile_lock_lost,setup_slack_ns,0.008312
pcs_tile_lock_lost,synth_cells,50800
pcs_tile_lock_lost,timed_endpoints,43091
pcs_tile_lock_lost,wire_length_um,673180
