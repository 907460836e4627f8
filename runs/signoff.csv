name,figure,value
txs_lane,bench_block_cycles,516
txs_lane,cell_area_um2,1548.83
txs_lane,core_area_um2,3077.66
txs_lane,die_area_um2,3135.28
txs_lane,excepted_endpoints,0
txs_lane,exceptions,2
txs_lane,hold_slack_ns,0.00404
txs_lane,period_ns,1
txs_lane,power_mw,14.8958
txs_lane,setup_slack_ns,0.008239
txs_lane,synth_cells,10924
txs_lane,timed_endpoints,5804
txs_lane,wire_length_um,49554.8
