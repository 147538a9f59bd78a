name,figure,value
lock_bank,bench_cycles,4630
lock_bank,bench_idle_latency_cycles,15
lock_bank,bench_requests_per_cycle,2
lock_bank,cell_area_um2,4941.34
lock_bank,core_area_um2,24452.9
lock_bank,die_area_um2,24452.9
lock_bank,excepted_endpoints,0
lock_bank,exceptions,2
lock_bank,hold_slack_ns,0.009516
lock_bank,period_ns,0.952
lock_bank,power_mw,59.8764
lock_bank,setup_slack_ns,0.02915
lock_bank,synth_cells,25050
lock_bank,timed_endpoints,25226
lock_bank,wire_length_um,416847
lock_tile,bench_cycles,4630
lock_tile,bench_idle_latency_cycles,15
lock_tile,bench_requests_per_cycle,2
lock_tile,cell_area_um2,5415.43
lock_tile,core_area_um2,131289
lock_tile,die_area_um2,131289
lock_tile,excepted_endpoints,952
lock_tile,exceptions,18
lock_tile,hold_slack_ns,0.009751
lock_tile,max_delays_ns,15.952
lock_tile,period_ns,0.952
lock_tile,power_mw,279.161
lock_tile,setup_slack_ns,0.02173
lock_tile,synth_cells,24669
lock_tile,timed_endpoints,31498
lock_tile,wire_length_um,313125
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
