name,figure,value
lock_bank,bench_cycles,4630
lock_bank,bench_idle_latency_cycles,15
lock_bank,bench_requests_per_cycle,2
lock_bank,cell_area_um2,4825.89
lock_bank,core_area_um2,24452.9
lock_bank,die_area_um2,24452.9
lock_bank,excepted_endpoints,0
lock_bank,exceptions,2
lock_bank,hold_slack_ns,0.00678
lock_bank,period_ns,0.952
lock_bank,power_mw,60.1486
lock_bank,setup_slack_ns,0.016895
lock_bank,synth_cells,24955
lock_bank,timed_endpoints,25294
lock_bank,wire_length_um,428216
lock_tile,bench_cycles,4630
lock_tile,bench_idle_latency_cycles,15
lock_tile,bench_requests_per_cycle,2
lock_tile,cell_area_um2,5398.33
lock_tile,core_area_um2,131289
lock_tile,die_area_um2,131289
lock_tile,excepted_endpoints,952
lock_tile,exceptions,18
lock_tile,hold_slack_ns,0.009475
lock_tile,max_delays_ns,15.952
lock_tile,period_ns,0.952
lock_tile,power_mw,280.359
lock_tile,setup_slack_ns,0.010073
lock_tile,synth_cells,24785
lock_tile,timed_endpoints,31510
lock_tile,wire_length_um,315148
txn_table,bench_cycles,4630
txn_table,bench_idle_latency_cycles,15
txn_table,bench_requests_per_cycle,2
txn_table,cell_area_um2,4224.37
txn_table,core_area_um2,10338.1
txn_table,die_area_um2,10338.1
txn_table,excepted_endpoints,0
txn_table,exceptions,2
txn_table,hold_slack_ns,0.012496
txn_table,period_ns,0.952
txn_table,power_mw,21.5726
txn_table,setup_slack_ns,0.035843
txn_table,synth_cells,22783
txn_table,timed_endpoints,21798
txn_table,wire_length_um,171522
