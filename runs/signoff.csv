name,figure,value
nts,bench_packet_fill_pct,85.361
nts,bench_packet_flow_words_per_cycle,1
nts,bench_port_words_per_cycle,1
nts,bench_static_latency_cycles,6
nts,bench_static_moved_words,0
nts,cell_area_um2,17924.7
nts,core_area_um2,56453.8
nts,die_area_um2,59038.5
nts,excepted_endpoints,800
nts,exceptions,14
nts,hold_slack_ns,0.002608
nts,max_delays_ns,0.714
nts,period_ns,0.714
nts,power_mw,337.549
nts,setup_slack_ns,0.02202
nts,synth_cells,85001
nts,timed_endpoints,103056
nts,wire_length_um,1.09588e+06
nts_id_register,bench_packet_fill_pct,85.361
nts_id_register,bench_packet_flow_words_per_cycle,1
nts_id_register,bench_port_words_per_cycle,1
nts_id_register,bench_reset_read_offsets,254
nts_id_register,bench_reset_read_wrong_values,0
nts_id_register,bench_static_latency_cycles,6
nts_id_register,bench_static_moved_words,0
nts_id_register,cell_area_um2,17999.8
nts_id_register,core_area_um2,56453.8
nts_id_register,die_area_um2,59038.5
nts_id_register,excepted_endpoints,800
nts_id_register,exceptions,14
nts_id_register,hold_slack_ns,0.002344
nts_id_register,max_delays_ns,0.714
nts_id_register,period_ns,0.714
nts_id_register,power_mw,337.566
nts_id_register,setup_slack_ns,0.02213
nts_id_register,synth_cells,84727
nts_id_register,timed_endpoints,103056
nts_id_register,wire_length_um,1.10235e+06
nts_low_power,bench_packet_fill_pct,85.361
nts_low_power,bench_packet_flow_words_per_cycle,1
nts_low_power,bench_port_words_per_cycle,1
nts_low_power,bench_reset_read_offsets,254
nts_low_power,bench_reset_read_wrong_values,0
nts_low_power,bench_static_latency_cycles,6
nts_low_power,bench_static_moved_words,0
nts_low_power,cell_area_um2,18127.6
nts_low_power,core_area_um2,56453.8
nts_low_power,die_area_um2,59038.5
nts_low_power,excepted_endpoints,800
nts_low_power,exceptions,14
nts_low_power,hold_slack_ns,0.006146
nts_low_power,max_delays_ns,0.714
nts_low_power,period_ns,0.714
nts_low_power,power_mw,248.241
nts_low_power,setup_slack_ns,0.013526
nts_low_power,synth_cells,85175
nts_low_power,timed_endpoints,103154
nts_low_power,wire_length_um,1.12288e+06
nts_revision_1_2,bench_packet_fill_pct,85.361
nts_revision_1_2,bench_packet_flow_words_per_cycle,1
nts_revision_1_2,bench_port_words_per_cycle,1
nts_revision_1_2,bench_reset_read_offsets,254
nts_revision_1_2,bench_reset_read_wrong_values,0
nts_revision_1_2,bench_static_latency_cycles,6
nts_revision_1_2,bench_static_moved_words,0
nts_revision_1_2,cell_area_um2,17999.8
nts_revision_1_2,core_area_um2,56453.8
nts_revision_1_2,die_area_um2,59038.5
nts_revision_1_2,excepted_endpoints,800
nts_revision_1_2,exceptions,14
nts_revision_1_2,hold_slack_ns,0.002463
nts_revision_1_2,max_delays_ns,0.714
nts_revision_1_2,period_ns,0.714
nts_revision_1_2,power_mw,337.567
nts_revision_1_2,setup_slack_ns,0.02215
nts_revision_1_2,synth_cells,84437
nts_revision_1_2,timed_endpoints,103056
nts_revision_1_2,wire_length_um,1.10239e+06
nts_speed_grade,bench_flits_after_stall,297
nts_speed_grade,bench_flits_before_stall,200
nts_speed_grade,bench_packet_fill_pct,86.257
nts_speed_grade,bench_packet_flow_words_per_cycle,1
nts_speed_grade,bench_port_words_per_cycle,1
nts_speed_grade,bench_reset_read_offsets,282
nts_speed_grade,bench_reset_read_wrong_values,0
nts_speed_grade,bench_static_latency_cycles,6
nts_speed_grade,bench_static_moved_words,0
nts_speed_grade,cell_area_um2,19286.8
nts_speed_grade,core_area_um2,56453.8
nts_speed_grade,die_area_um2,59038.5
nts_speed_grade,excepted_endpoints,800
nts_speed_grade,exceptions,14
nts_speed_grade,hold_slack_ns,0.006567
nts_speed_grade,max_delays_ns,0.64
nts_speed_grade,period_ns,0.64
nts_speed_grade,power_mw,272.001
nts_speed_grade,setup_slack_ns,0.003418
nts_speed_grade,synth_cells,91685
nts_speed_grade,timed_endpoints,106418
nts_speed_grade,wire_length_um,1.24407e+06
