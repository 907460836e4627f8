name,figure,value
linnet_txs,bench_block_cycles,768
linnet_txs,cell_area_um2,3836.36
linnet_txs,core_area_um2,22665.7
linnet_txs,die_area_um2,22861.4
linnet_txs,excepted_endpoints,338
linnet_txs,exceptions,28
linnet_txs,hold_slack_ns,0.003091
linnet_txs,max_delays_ns,4
linnet_txs,period_ns,1
linnet_txs,power_mw,71.2674
linnet_txs,setup_slack_ns,0.01087
linnet_txs,synth_cells,18819
linnet_txs,timed_endpoints,22964
linnet_txs,wire_length_um,232141
txs_lane,bench_block_cycles,768
txs_lane,cell_area_um2,1497.07
txs_lane,core_area_um2,3024.36
txs_lane,die_area_um2,3085.36
txs_lane,excepted_endpoints,0
txs_lane,exceptions,2
txs_lane,hold_slack_ns,0.006672
txs_lane,period_ns,1
txs_lane,power_mw,15.0098
txs_lane,setup_slack_ns,0.00912
txs_lane,synth_cells,10618
txs_lane,timed_endpoints,5750
txs_lane,wire_length_um,48715.7
