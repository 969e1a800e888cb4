name,figure,value
dpc_part,bench_inv_latency,1
dpc_part,bench_poll_latency,6
dpc_part,bench_rollback_rate,1
dpc_part,bench_sustained_fill0_per_cycle,1
dpc_part,bench_sustained_fill0_toggle,0.391
dpc_part,bench_sustained_fill1_per_cycle,1
dpc_part,bench_sustained_fill1_toggle,0.39
dpc_part,bench_sustained_fill_rate,2
dpc_part,bench_sustained_inv_per_cycle,0
dpc_part,bench_sustained_matched_per_inv,0
dpc_part,bench_sustained_part0_fill_per_cycle,0.25
dpc_part,bench_sustained_part0_poll_per_cycle,0.25
dpc_part,bench_sustained_poll0_per_cycle,1
dpc_part,bench_sustained_poll1_per_cycle,1
dpc_part,bench_sustained_rb_per_cycle,0
dpc_part,bench_sustained_response_rate,2
dpc_part,bench_sustained_rsp0_data_per_cycle,1
dpc_part,bench_sustained_rsp1_data_per_cycle,1
dpc_part,bench_sustained_staged_mean,330
dpc_part,bench_sustained_window_from_ns,608.523
dpc_part,bench_sustained_window_to_ns,1719.52
dpc_part,bench_virus_fill0_per_cycle,1
dpc_part,bench_virus_fill0_toggle,0.984
dpc_part,bench_virus_fill1_per_cycle,1
dpc_part,bench_virus_fill1_toggle,0.984
dpc_part,bench_virus_inv_per_cycle,0.008
dpc_part,bench_virus_matched_per_inv,90.2
dpc_part,bench_virus_part0_fill_per_cycle,0.25
dpc_part,bench_virus_part0_poll_per_cycle,0.233
dpc_part,bench_virus_poll0_per_cycle,0.932
dpc_part,bench_virus_poll1_per_cycle,0.932
dpc_part,bench_virus_rb_per_cycle,0.875
dpc_part,bench_virus_rsp0_data_per_cycle,0.965
dpc_part,bench_virus_rsp1_data_per_cycle,0.895
dpc_part,bench_virus_staged_mean,404.6
dpc_part,bench_virus_window_from_ns,646.297
dpc_part,bench_virus_window_to_ns,1312.9
dpc_part,cell_area_um2,3381.42
dpc_part,core_area_um2,6091.41
dpc_part,die_area_um2,6453.92
dpc_part,excepted_endpoints,0
dpc_part,exceptions,4
dpc_part,hold_slack_ns,0.006563
dpc_part,period_ns,1.111
dpc_part,power_mw,7.41796
dpc_part,setup_slack_ns,0.01647
dpc_part,synth_cells,17512
dpc_part,timed_endpoints,25281
dpc_part,wire_length_um,150618
dpc_part_1g,bench_inv_latency,1
dpc_part_1g,bench_poll_latency,6
dpc_part_1g,bench_rollback_rate,1
dpc_part_1g,bench_sustained_fill0_per_cycle,1
dpc_part_1g,bench_sustained_fill0_toggle,0.391
dpc_part_1g,bench_sustained_fill1_per_cycle,1
dpc_part_1g,bench_sustained_fill1_toggle,0.39
dpc_part_1g,bench_sustained_fill_rate,2
dpc_part_1g,bench_sustained_inv_per_cycle,0
dpc_part_1g,bench_sustained_matched_per_inv,0
dpc_part_1g,bench_sustained_part0_fill_per_cycle,0.25
dpc_part_1g,bench_sustained_part0_poll_per_cycle,0.25
dpc_part_1g,bench_sustained_poll0_per_cycle,1
dpc_part_1g,bench_sustained_poll1_per_cycle,1
dpc_part_1g,bench_sustained_rb_per_cycle,0
dpc_part_1g,bench_sustained_response_rate,2
dpc_part_1g,bench_sustained_rsp0_data_per_cycle,1
dpc_part_1g,bench_sustained_rsp1_data_per_cycle,1
dpc_part_1g,bench_sustained_staged_mean,330
dpc_part_1g,bench_sustained_window_from_ns,570.75
dpc_part_1g,bench_sustained_window_to_ns,1570.75
dpc_part_1g,bench_virus_fill0_per_cycle,1
dpc_part_1g,bench_virus_fill0_toggle,0.984
dpc_part_1g,bench_virus_fill1_per_cycle,1
dpc_part_1g,bench_virus_fill1_toggle,0.984
dpc_part_1g,bench_virus_inv_per_cycle,0.008
dpc_part_1g,bench_virus_matched_per_inv,90.2
dpc_part_1g,bench_virus_part0_fill_per_cycle,0.25
dpc_part_1g,bench_virus_part0_poll_per_cycle,0.233
dpc_part_1g,bench_virus_poll0_per_cycle,0.932
dpc_part_1g,bench_virus_poll1_per_cycle,0.932
dpc_part_1g,bench_virus_rb_per_cycle,0.875
dpc_part_1g,bench_virus_rsp0_data_per_cycle,0.965
dpc_part_1g,bench_virus_rsp1_data_per_cycle,0.895
dpc_part_1g,bench_virus_staged_mean,404.6
dpc_part_1g,bench_virus_window_from_ns,604.75
dpc_part_1g,bench_virus_window_to_ns,1204.75
dpc_part_1g,cell_area_um2,3422.61
dpc_part_1g,core_area_um2,6091.41
dpc_part_1g,die_area_um2,6453.92
dpc_part_1g,excepted_endpoints,0
dpc_part_1g,exceptions,4
dpc_part_1g,hold_slack_ns,0.003696
dpc_part_1g,period_ns,1
dpc_part_1g,power_mw,8.62605
dpc_part_1g,setup_slack_ns,0.01251
dpc_part_1g,synth_cells,17473
dpc_part_1g,timed_endpoints,25281
dpc_part_1g,wire_length_um,156463
thrasher_dpc,bench_inv_latency,1
thrasher_dpc,bench_poll_latency,6
thrasher_dpc,bench_rollback_rate,1
thrasher_dpc,bench_sustained_fill0_per_cycle,1
thrasher_dpc,bench_sustained_fill0_toggle,0.391
thrasher_dpc,bench_sustained_fill1_per_cycle,1
thrasher_dpc,bench_sustained_fill1_toggle,0.39
thrasher_dpc,bench_sustained_fill_rate,2
thrasher_dpc,bench_sustained_inv_per_cycle,0
thrasher_dpc,bench_sustained_matched_per_inv,0
thrasher_dpc,bench_sustained_part0_fill_per_cycle,0.25
thrasher_dpc,bench_sustained_part0_poll_per_cycle,0.25
thrasher_dpc,bench_sustained_poll0_per_cycle,1
thrasher_dpc,bench_sustained_poll1_per_cycle,1
thrasher_dpc,bench_sustained_rb_per_cycle,0
thrasher_dpc,bench_sustained_response_rate,2
thrasher_dpc,bench_sustained_rsp0_data_per_cycle,1
thrasher_dpc,bench_sustained_rsp1_data_per_cycle,1
thrasher_dpc,bench_sustained_staged_mean,330
thrasher_dpc,bench_sustained_window_from_ns,608.523
thrasher_dpc,bench_sustained_window_to_ns,1719.52
thrasher_dpc,bench_virus_fill0_per_cycle,1
thrasher_dpc,bench_virus_fill0_toggle,0.984
thrasher_dpc,bench_virus_fill1_per_cycle,1
thrasher_dpc,bench_virus_fill1_toggle,0.984
thrasher_dpc,bench_virus_inv_per_cycle,0.008
thrasher_dpc,bench_virus_matched_per_inv,90.2
thrasher_dpc,bench_virus_part0_fill_per_cycle,0.25
thrasher_dpc,bench_virus_part0_poll_per_cycle,0.233
thrasher_dpc,bench_virus_poll0_per_cycle,0.932
thrasher_dpc,bench_virus_poll1_per_cycle,0.932
thrasher_dpc,bench_virus_rb_per_cycle,0.875
thrasher_dpc,bench_virus_rsp0_data_per_cycle,0.965
thrasher_dpc,bench_virus_rsp1_data_per_cycle,0.895
thrasher_dpc,bench_virus_staged_mean,404.6
thrasher_dpc,bench_virus_window_from_ns,646.297
thrasher_dpc,bench_virus_window_to_ns,1312.9
thrasher_dpc,cell_area_um2,2874.13
thrasher_dpc,core_area_um2,82212.5
thrasher_dpc,die_area_um2,83756.9
thrasher_dpc,excepted_endpoints,2364
thrasher_dpc,exceptions,7
thrasher_dpc,hold_slack_ns,0.006988
thrasher_dpc,max_delays_ns,1
thrasher_dpc,period_ns,1.111
thrasher_dpc,power_mw,74.2932
thrasher_dpc,setup_slack_ns,0.051469
thrasher_dpc,synth_cells,13238
thrasher_dpc,timed_endpoints,29133
thrasher_dpc,wire_length_um,609288
thrasher_dpc_1g,bench_inv_latency,1
thrasher_dpc_1g,bench_poll_latency,6
thrasher_dpc_1g,bench_rollback_rate,1
thrasher_dpc_1g,bench_sustained_fill0_per_cycle,1
thrasher_dpc_1g,bench_sustained_fill0_toggle,0.391
thrasher_dpc_1g,bench_sustained_fill1_per_cycle,1
thrasher_dpc_1g,bench_sustained_fill1_toggle,0.39
thrasher_dpc_1g,bench_sustained_fill_rate,2
thrasher_dpc_1g,bench_sustained_inv_per_cycle,0
thrasher_dpc_1g,bench_sustained_matched_per_inv,0
thrasher_dpc_1g,bench_sustained_part0_fill_per_cycle,0.25
thrasher_dpc_1g,bench_sustained_part0_poll_per_cycle,0.25
thrasher_dpc_1g,bench_sustained_poll0_per_cycle,1
thrasher_dpc_1g,bench_sustained_poll1_per_cycle,1
thrasher_dpc_1g,bench_sustained_rb_per_cycle,0
thrasher_dpc_1g,bench_sustained_response_rate,2
thrasher_dpc_1g,bench_sustained_rsp0_data_per_cycle,1
thrasher_dpc_1g,bench_sustained_rsp1_data_per_cycle,1
thrasher_dpc_1g,bench_sustained_staged_mean,330
thrasher_dpc_1g,bench_sustained_window_from_ns,570.75
thrasher_dpc_1g,bench_sustained_window_to_ns,1570.75
thrasher_dpc_1g,bench_virus_fill0_per_cycle,1
thrasher_dpc_1g,bench_virus_fill0_toggle,0.984
thrasher_dpc_1g,bench_virus_fill1_per_cycle,1
thrasher_dpc_1g,bench_virus_fill1_toggle,0.984
thrasher_dpc_1g,bench_virus_inv_per_cycle,0.008
thrasher_dpc_1g,bench_virus_matched_per_inv,90.2
thrasher_dpc_1g,bench_virus_part0_fill_per_cycle,0.25
thrasher_dpc_1g,bench_virus_part0_poll_per_cycle,0.233
thrasher_dpc_1g,bench_virus_poll0_per_cycle,0.932
thrasher_dpc_1g,bench_virus_poll1_per_cycle,0.932
thrasher_dpc_1g,bench_virus_rb_per_cycle,0.875
thrasher_dpc_1g,bench_virus_rsp0_data_per_cycle,0.965
thrasher_dpc_1g,bench_virus_rsp1_data_per_cycle,0.895
thrasher_dpc_1g,bench_virus_staged_mean,404.6
thrasher_dpc_1g,bench_virus_window_from_ns,604.75
thrasher_dpc_1g,bench_virus_window_to_ns,1204.75
thrasher_dpc_1g,cell_area_um2,2894.42
thrasher_dpc_1g,core_area_um2,82212.5
thrasher_dpc_1g,die_area_um2,83756.9
thrasher_dpc_1g,excepted_endpoints,2364
thrasher_dpc_1g,exceptions,7
thrasher_dpc_1g,hold_slack_ns,0.006605
thrasher_dpc_1g,max_delays_ns,1
thrasher_dpc_1g,period_ns,1
thrasher_dpc_1g,power_mw,85.8857
thrasher_dpc_1g,setup_slack_ns,0.013995
thrasher_dpc_1g,synth_cells,13185
thrasher_dpc_1g,timed_endpoints,29133
thrasher_dpc_1g,wire_length_um,621052
