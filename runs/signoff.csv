name,figure,value
kinnow_qdrc,bench_queue_depth,8
kinnow_qdrc,bench_slot_busy_min_pct,96.55
kinnow_qdrc,bench_workload_end_ns,4438.5
kinnow_qdrc,bench_workload_start_ns,438.5
kinnow_qdrc,cell_area_um2,11925
kinnow_qdrc,core_area_um2,177357
kinnow_qdrc,die_area_um2,179497
kinnow_qdrc,excepted_endpoints,296
kinnow_qdrc,exceptions,16
kinnow_qdrc,hold_slack_ns,0.005929
kinnow_qdrc,max_delays_ns,1
kinnow_qdrc,period_ns,1
kinnow_qdrc,power_mw,414.437
kinnow_qdrc,setup_slack_ns,0.012228
kinnow_qdrc,slot_busy_margin_pct,2.55
kinnow_qdrc,synth_cells,40692
kinnow_qdrc,timed_endpoints,79298
kinnow_qdrc,wire_length_um,814138
qdrc_channel,bench_queue_depth,8
qdrc_channel,bench_slot_busy_min_pct,96.55
qdrc_channel,bench_workload_end_ns,4438.5
qdrc_channel,bench_workload_start_ns,438.5
qdrc_channel,cell_area_um2,6725.65
qdrc_channel,core_area_um2,11037.8
qdrc_channel,die_area_um2,11514.3
qdrc_channel,excepted_endpoints,652
qdrc_channel,exceptions,14
qdrc_channel,hold_slack_ns,0.008621
qdrc_channel,max_delays_ns,1
qdrc_channel,period_ns,1
qdrc_channel,power_mw,17.709
qdrc_channel,setup_slack_ns,0.055964
qdrc_channel,synth_cells,30037
qdrc_channel,timed_endpoints,45080
qdrc_channel,wire_length_um,196634
