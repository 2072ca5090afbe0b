name,figure,value
nesol_mce,bench_allslots32_draw3_in_bytes_per_cycle,26.05
nesol_mce,bench_allslots32_draw3_out_bytes_per_cycle,25.82
nesol_mce,bench_allslots32_draw3_records_per_packet,4.56
nesol_mce,bench_allslots32_draw4_in_bytes_per_cycle,25.46
nesol_mce,bench_allslots32_draw4_out_bytes_per_cycle,25.54
nesol_mce,bench_allslots32_draw4_records_per_packet,4.47
nesol_mce,bench_allslots32_draw5_in_bytes_per_cycle,26.02
nesol_mce,bench_allslots32_draw5_out_bytes_per_cycle,25.98
nesol_mce,bench_allslots32_draw5_records_per_packet,4.41
nesol_mce,bench_allslots32_draw6_in_bytes_per_cycle,25.58
nesol_mce,bench_allslots32_draw6_out_bytes_per_cycle,25.68
nesol_mce,bench_allslots32_draw6_records_per_packet,4.54
nesol_mce,bench_allslots32_draw7_in_bytes_per_cycle,25.62
nesol_mce,bench_allslots32_draw7_out_bytes_per_cycle,25.86
nesol_mce,bench_allslots32_draw7_records_per_packet,4.61
nesol_mce,bench_allslots32_draw8_in_bytes_per_cycle,26.03
nesol_mce,bench_allslots32_draw8_out_bytes_per_cycle,25.82
nesol_mce,bench_allslots32_draw8_records_per_packet,4.6
nesol_mce,bench_allslots32_in_bytes_per_cycle,25.76
nesol_mce,bench_allslots32_out_bytes_per_cycle,25.78
nesol_mce,bench_allslots32_records_per_packet,4.47
nesol_mce,bench_allslots32_redraw_in_bytes_per_cycle,25.22
nesol_mce,bench_allslots32_redraw_out_bytes_per_cycle,25.25
nesol_mce,bench_allslots32_redraw_records_per_packet,4.02
nesol_mce,bench_burst_close_to_egress_cycles,14
nesol_mce,bench_burst_close_to_egress_samples,38
nesol_mce,bench_burst_directed_close_to_egress_cycles,13
nesol_mce,bench_close_to_egress_cycles,11
nesol_mce,bench_close_to_egress_samples,32
nesol_mce,bench_closed_earlier_resume1_close_to_egress_cycles,10
nesol_mce,bench_closed_earlier_resume2_close_to_egress_cycles,10
nesol_mce,bench_closed_earlier_resume3_close_to_egress_cycles,21
nesol_mce,bench_closed_earlier_resume4_close_to_egress_cycles,22
nesol_mce,bench_closed_earlier_resume5_close_to_egress_cycles,23
nesol_mce,bench_eight_port_close_to_egress_cycles,8
nesol_mce,bench_eight_port_close_to_egress_samples,2
nesol_mce,bench_free_context_port0_decision_to_timeout_close_cycles,2005
nesol_mce,bench_free_context_port1_decision_to_timeout_close_cycles,2005
nesol_mce,bench_free_context_port2_decision_to_timeout_close_cycles,2005
nesol_mce,bench_free_context_port3_decision_to_timeout_close_cycles,2005
nesol_mce,bench_free_context_port4_decision_to_timeout_close_cycles,2005
nesol_mce,bench_free_context_port5_decision_to_timeout_close_cycles,2005
nesol_mce,bench_free_context_port6_decision_to_timeout_close_cycles,2005
nesol_mce,bench_free_context_port7_decision_to_timeout_close_cycles,2005
nesol_mce,bench_full_arbitration_close_to_egress_cycles,8
nesol_mce,bench_full_arbitration_close_wait_cycles,14
nesol_mce,bench_full_arbitration_last_beat_to_egress_cycles,22
nesol_mce,bench_idle_end_ns,6138.8
nesol_mce,bench_idle_start_ns,4138.8
nesol_mce,bench_mixed_slots12_in_bytes_per_cycle,37.01
nesol_mce,bench_mixed_slots12_out_bytes_per_cycle,30.92
nesol_mce,bench_mixed_slots16_in_bytes_per_cycle,30.99
nesol_mce,bench_mixed_slots16_out_bytes_per_cycle,31.09
nesol_mce,bench_mixed_slots20_in_bytes_per_cycle,31.37
nesol_mce,bench_mixed_slots20_out_bytes_per_cycle,31.07
nesol_mce,bench_mixed_slots24_in_bytes_per_cycle,32.18
nesol_mce,bench_mixed_slots24_out_bytes_per_cycle,31.07
nesol_mce,bench_mixed_slots28_in_bytes_per_cycle,32.18
nesol_mce,bench_mixed_slots28_out_bytes_per_cycle,30.88
nesol_mce,bench_paced_close_behind_cut_cycles,10
nesol_mce,bench_paced_close_behind_one_beat_cycles,6
nesol_mce,bench_paused_7x8_beat1_close_to_egress_cycles,16
nesol_mce,bench_paused_8x16_beat1_close_to_egress_cycles,25
nesol_mce,bench_paused_8x8_beat1_close_to_egress_cycles,17
nesol_mce,bench_payload_in_bytes_per_cycle,30.81
nesol_mce,bench_payload_out_bytes_per_cycle,30.78
nesol_mce,bench_reset_first_accept_after_r0_cycles,3
nesol_mce,bench_settled_1x25_beat1_close_to_egress_cycles,8
nesol_mce,bench_settled_1x32_beat0_close_to_egress_cycles,8
nesol_mce,bench_single128_in_bytes_per_cycle,34.27
nesol_mce,bench_single128_out_bytes_per_cycle,30.88
nesol_mce,bench_single256_in_bytes_per_cycle,37.47
nesol_mce,bench_single256_out_bytes_per_cycle,30.83
nesol_mce,bench_single32_in_bytes_per_cycle,32
nesol_mce,bench_single32_out_bytes_per_cycle,30.89
nesol_mce,bench_single40_in_bytes_per_cycle,34.84
nesol_mce,bench_single40_out_bytes_per_cycle,30.67
nesol_mce,bench_single48_in_bytes_per_cycle,33.25
nesol_mce,bench_single48_out_bytes_per_cycle,31.45
nesol_mce,bench_single64_in_bytes_per_cycle,38.98
nesol_mce,bench_single64_out_bytes_per_cycle,30.69
nesol_mce,bench_single72_in_bytes_per_cycle,31.2
nesol_mce,bench_single72_out_bytes_per_cycle,31.2
nesol_mce,bench_size128_slots16_in_bytes_per_cycle,31.01
nesol_mce,bench_size128_slots16_out_bytes_per_cycle,30.9
nesol_mce,bench_size128_slots20_in_bytes_per_cycle,31.09
nesol_mce,bench_size128_slots20_out_bytes_per_cycle,30.9
nesol_mce,bench_size128_slots24_in_bytes_per_cycle,30.72
nesol_mce,bench_size128_slots24_out_bytes_per_cycle,30.88
nesol_mce,bench_size128_slots28_in_bytes_per_cycle,29.97
nesol_mce,bench_size128_slots28_out_bytes_per_cycle,30.74
nesol_mce,bench_size128_slots32_in_bytes_per_cycle,30.96
nesol_mce,bench_size128_slots32_out_bytes_per_cycle,30.45
nesol_mce,bench_size128_slots8_in_bytes_per_cycle,30.94
nesol_mce,bench_size128_slots8_out_bytes_per_cycle,30.9
nesol_mce,bench_size256_slots16_in_bytes_per_cycle,31.34
nesol_mce,bench_size256_slots16_out_bytes_per_cycle,31.02
nesol_mce,bench_size256_slots20_in_bytes_per_cycle,30.46
nesol_mce,bench_size256_slots20_out_bytes_per_cycle,31.02
nesol_mce,bench_size256_slots24_in_bytes_per_cycle,31.92
nesol_mce,bench_size256_slots24_out_bytes_per_cycle,31.01
nesol_mce,bench_size256_slots28_in_bytes_per_cycle,30.91
nesol_mce,bench_size256_slots28_out_bytes_per_cycle,30.98
nesol_mce,bench_size256_slots32_in_bytes_per_cycle,31.95
nesol_mce,bench_size256_slots32_out_bytes_per_cycle,30.88
nesol_mce,bench_size256_slots8_in_bytes_per_cycle,31.9
nesol_mce,bench_size256_slots8_out_bytes_per_cycle,31.02
nesol_mce,bench_size32_slots16_in_bytes_per_cycle,31.62
nesol_mce,bench_size32_slots16_out_bytes_per_cycle,30.9
nesol_mce,bench_size32_slots20_in_bytes_per_cycle,30.99
nesol_mce,bench_size32_slots20_out_bytes_per_cycle,30.9
nesol_mce,bench_size32_slots24_in_bytes_per_cycle,26.99
nesol_mce,bench_size32_slots24_out_bytes_per_cycle,27.4
nesol_mce,bench_size32_slots28_in_bytes_per_cycle,27.33
nesol_mce,bench_size32_slots28_out_bytes_per_cycle,28.3
nesol_mce,bench_size32_slots8_in_bytes_per_cycle,31.3
nesol_mce,bench_size32_slots8_out_bytes_per_cycle,30.9
nesol_mce,bench_size40_slots16_in_bytes_per_cycle,30.96
nesol_mce,bench_size40_slots16_out_bytes_per_cycle,30.68
nesol_mce,bench_size40_slots20_in_bytes_per_cycle,31.06
nesol_mce,bench_size40_slots20_out_bytes_per_cycle,30.66
nesol_mce,bench_size40_slots24_in_bytes_per_cycle,30.7
nesol_mce,bench_size40_slots24_out_bytes_per_cycle,30.43
nesol_mce,bench_size40_slots28_in_bytes_per_cycle,27.7
nesol_mce,bench_size40_slots28_out_bytes_per_cycle,28.68
nesol_mce,bench_size40_slots32_in_bytes_per_cycle,26.72
nesol_mce,bench_size40_slots32_out_bytes_per_cycle,26.78
nesol_mce,bench_size40_slots8_in_bytes_per_cycle,33.98
nesol_mce,bench_size40_slots8_out_bytes_per_cycle,29.82
nesol_mce,bench_size48_slots16_in_bytes_per_cycle,31.39
nesol_mce,bench_size48_slots16_out_bytes_per_cycle,31.45
nesol_mce,bench_size48_slots20_in_bytes_per_cycle,31.01
nesol_mce,bench_size48_slots20_out_bytes_per_cycle,31.45
nesol_mce,bench_size48_slots24_in_bytes_per_cycle,31.08
nesol_mce,bench_size48_slots24_out_bytes_per_cycle,30.2
nesol_mce,bench_size48_slots28_in_bytes_per_cycle,29.09
nesol_mce,bench_size48_slots28_out_bytes_per_cycle,29.94
nesol_mce,bench_size48_slots32_in_bytes_per_cycle,28.46
nesol_mce,bench_size48_slots32_out_bytes_per_cycle,28.29
nesol_mce,bench_size48_slots8_in_bytes_per_cycle,34.3
nesol_mce,bench_size48_slots8_out_bytes_per_cycle,31.45
nesol_mce,bench_size64_slots16_in_bytes_per_cycle,31.39
nesol_mce,bench_size64_slots16_out_bytes_per_cycle,30.9
nesol_mce,bench_size64_slots20_in_bytes_per_cycle,30.37
nesol_mce,bench_size64_slots20_out_bytes_per_cycle,30.9
nesol_mce,bench_size64_slots24_in_bytes_per_cycle,31.02
nesol_mce,bench_size64_slots24_out_bytes_per_cycle,30.9
nesol_mce,bench_size64_slots28_in_bytes_per_cycle,30.72
nesol_mce,bench_size64_slots28_out_bytes_per_cycle,30.54
nesol_mce,bench_size64_slots32_in_bytes_per_cycle,27.38
nesol_mce,bench_size64_slots32_out_bytes_per_cycle,29.24
nesol_mce,bench_size64_slots8_in_bytes_per_cycle,31.17
nesol_mce,bench_size64_slots8_out_bytes_per_cycle,30.9
nesol_mce,bench_start_order_paced_t11_close_to_egress_cycles,11
nesol_mce,bench_start_order_paced_t11_start_gap_cycles,1
nesol_mce,bench_start_order_paced_t12_close_to_egress_cycles,11
nesol_mce,bench_start_order_paced_t12_start_gap_cycles,2
nesol_mce,bench_start_order_threshold_t10_close_to_egress_cycles,41
nesol_mce,bench_start_order_threshold_t10_start_gap_cycles,0
nesol_mce,bench_start_order_threshold_t11_close_to_egress_cycles,41
nesol_mce,bench_start_order_threshold_t11_start_gap_cycles,0
nesol_mce,bench_start_order_threshold_t12_close_to_egress_cycles,11
nesol_mce,bench_start_order_threshold_t12_start_gap_cycles,2
nesol_mce,bench_start_order_threshold_t13_close_to_egress_cycles,11
nesol_mce,bench_start_order_threshold_t13_start_gap_cycles,2
nesol_mce,bench_start_order_threshold_t14_close_to_egress_cycles,11
nesol_mce,bench_start_order_threshold_t14_start_gap_cycles,4
nesol_mce,bench_start_order_threshold_t9_close_to_egress_cycles,39
nesol_mce,bench_start_order_threshold_t9_start_gap_cycles,-2
nesol_mce,bench_status_reads,991
nesol_mce,bench_thrmtu32_in_bytes_per_cycle,31.14
nesol_mce,bench_thrmtu32_out_bytes_per_cycle,30.63
nesol_mce,bench_thrmtu40_in_bytes_per_cycle,31.54
nesol_mce,bench_thrmtu40_out_bytes_per_cycle,31.26
nesol_mce,bench_truncated_2x16_beat0_close_to_egress_cycles,11
nesol_mce,bench_truncated_2x16_beat1_close_to_egress_cycles,12
nesol_mce,bench_truncated_2x32_beat0_close_to_egress_cycles,15
nesol_mce,bench_truncated_2x32_beat1_close_to_egress_cycles,16
nesol_mce,bench_truncated_3x32_beat0_close_to_egress_cycles,17
nesol_mce,bench_truncated_3x32_beat1_close_to_egress_cycles,18
nesol_mce,bench_truncated_4x16_beat0_close_to_egress_cycles,12
nesol_mce,bench_truncated_4x16_beat1_close_to_egress_cycles,13
nesol_mce,bench_truncated_4x32_beat0_close_to_egress_cycles,20
nesol_mce,bench_truncated_4x32_beat1_close_to_egress_cycles,21
nesol_mce,bench_truncated_5x25_beat0_close_to_egress_cycles,23
nesol_mce,bench_truncated_5x25_beat1_close_to_egress_cycles,23
nesol_mce,bench_truncated_8x16_beat0_close_to_egress_cycles,16
nesol_mce,bench_truncated_8x16_beat1_close_to_egress_cycles,17
nesol_mce,bench_truncated_burst_close_to_egress_cycles,21
nesol_mce,bench_truncated_burst_close_to_egress_samples,44
nesol_mce,bench_truncated_close_to_egress_cycles,13
nesol_mce,bench_truncated_close_to_egress_samples,7
nesol_mce,bench_workload_end_ns,6513.8
nesol_mce,bench_workload_start_ns,1513.8
nesol_mce,cell_area_um2,12265.7
nesol_mce,core_area_um2,36715.5
nesol_mce,die_area_um2,38421.2
nesol_mce,excepted_endpoints,0
nesol_mce,exceptions,1
nesol_mce,hold_slack_ns,0.002935
nesol_mce,period_ns,1
nesol_mce,power_mw,75.1682
nesol_mce,setup_slack_ns,0.005463
nesol_mce,synth_cells,76993
nesol_mce,timed_endpoints,65618
nesol_mce,wire_length_um,817567
