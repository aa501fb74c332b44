name,figure,value
tfe_engine,bench_bist_cycles,20632
tfe_engine,bench_cycles,8000
tfe_engine,bench_drain_updates_per_cycle,1
tfe_engine,bench_feed_cycles_per_msg,2
tfe_engine,bench_feed_end_ns,17200.8
tfe_engine,bench_feed_start_ns,9656.8
tfe_engine,bench_hot_bank_cold_drain_cycles,30
tfe_engine,cell_area_um2,1705.54
tfe_engine,core_area_um2,283549
tfe_engine,die_area_um2,285867
tfe_engine,excepted_endpoints,787
tfe_engine,exceptions,28
tfe_engine,feed_msgs_per_us,530.223
tfe_engine,hold_slack_ns,0.007764
tfe_engine,max_delays_ns,0.943
tfe_engine,period_ns,0.943
tfe_engine,power_mw,950.702
tfe_engine,setup_slack_ns,0.011097
tfe_engine,synth_cells,7258
tfe_engine,timed_endpoints,16787
tfe_engine,wire_length_um,336231
tfe_partition,bench_bist_cycles,20632
tfe_partition,bench_cycles,8000
tfe_partition,bench_drain_updates_per_cycle,1
tfe_partition,bench_feed_cycles_per_msg,2
tfe_partition,bench_feed_end_ns,17200.8
tfe_partition,bench_feed_start_ns,9656.8
tfe_partition,bench_hot_bank_cold_drain_cycles,30
tfe_partition,cell_area_um2,4488.6
tfe_partition,core_area_um2,28237.6
tfe_partition,die_area_um2,28978.4
tfe_partition,excepted_endpoints,0
tfe_partition,exceptions,6
tfe_partition,hold_slack_ns,0.006535
tfe_partition,period_ns,0.943
tfe_partition,power_mw,116.405
tfe_partition,setup_slack_ns,0.0054
tfe_partition,synth_cells,23585
tfe_partition,timed_endpoints,36681
tfe_partition,wire_length_um,332289
