name,figure,value
nesol_mce,bench_allslots32_in_bytes_per_cycle,22.03
nesol_mce,bench_allslots32_out_bytes_per_cycle,22.22
nesol_mce,bench_allslots32_records_per_packet,3.36
nesol_mce,bench_burst_close_to_egress_cycles,15
nesol_mce,bench_burst_close_to_egress_samples,102
nesol_mce,bench_burst_directed_close_to_egress_cycles,13
nesol_mce,bench_close_to_egress_cycles,11
nesol_mce,bench_close_to_egress_samples,29
nesol_mce,bench_full_arbitration_close_to_egress_cycles,8
nesol_mce,bench_full_arbitration_close_wait_cycles,14
nesol_mce,bench_full_arbitration_last_beat_to_egress_cycles,22
nesol_mce,bench_idle_end_ns,6138.8
nesol_mce,bench_idle_start_ns,4138.8
nesol_mce,bench_mixed_slots12_in_bytes_per_cycle,35.86
nesol_mce,bench_mixed_slots12_out_bytes_per_cycle,30.64
nesol_mce,bench_mixed_slots16_in_bytes_per_cycle,30.68
nesol_mce,bench_mixed_slots16_out_bytes_per_cycle,31.09
nesol_mce,bench_mixed_slots20_in_bytes_per_cycle,30.71
nesol_mce,bench_mixed_slots20_out_bytes_per_cycle,31.07
nesol_mce,bench_mixed_slots24_in_bytes_per_cycle,31.03
nesol_mce,bench_mixed_slots24_out_bytes_per_cycle,30.91
nesol_mce,bench_mixed_slots28_in_bytes_per_cycle,30.88
nesol_mce,bench_mixed_slots28_out_bytes_per_cycle,30.34
nesol_mce,bench_payload_in_bytes_per_cycle,29.65
nesol_mce,bench_payload_out_bytes_per_cycle,29.47
nesol_mce,bench_reset_first_accept_after_r0_cycles,3
nesol_mce,bench_single128_in_bytes_per_cycle,34.32
nesol_mce,bench_single128_out_bytes_per_cycle,30.88
nesol_mce,bench_single256_in_bytes_per_cycle,37.04
nesol_mce,bench_single256_out_bytes_per_cycle,30.83
nesol_mce,bench_single32_in_bytes_per_cycle,32
nesol_mce,bench_single32_out_bytes_per_cycle,30.89
nesol_mce,bench_single40_in_bytes_per_cycle,34.84
nesol_mce,bench_single40_out_bytes_per_cycle,30.67
nesol_mce,bench_single48_in_bytes_per_cycle,33.25
nesol_mce,bench_single48_out_bytes_per_cycle,31.45
nesol_mce,bench_single64_in_bytes_per_cycle,37.2
nesol_mce,bench_single64_out_bytes_per_cycle,30.74
nesol_mce,bench_single72_in_bytes_per_cycle,31.2
nesol_mce,bench_single72_out_bytes_per_cycle,31.2
nesol_mce,bench_size128_slots16_in_bytes_per_cycle,31.33
nesol_mce,bench_size128_slots16_out_bytes_per_cycle,30.9
nesol_mce,bench_size128_slots20_in_bytes_per_cycle,30.82
nesol_mce,bench_size128_slots20_out_bytes_per_cycle,30.85
nesol_mce,bench_size128_slots24_in_bytes_per_cycle,30.51
nesol_mce,bench_size128_slots24_out_bytes_per_cycle,30.48
nesol_mce,bench_size128_slots28_in_bytes_per_cycle,33.42
nesol_mce,bench_size128_slots28_out_bytes_per_cycle,30.02
nesol_mce,bench_size128_slots32_in_bytes_per_cycle,28.93
nesol_mce,bench_size128_slots32_out_bytes_per_cycle,29.39
nesol_mce,bench_size128_slots8_in_bytes_per_cycle,30.83
nesol_mce,bench_size128_slots8_out_bytes_per_cycle,30.9
nesol_mce,bench_size256_slots16_in_bytes_per_cycle,31.22
nesol_mce,bench_size256_slots16_out_bytes_per_cycle,31.02
nesol_mce,bench_size256_slots20_in_bytes_per_cycle,30.72
nesol_mce,bench_size256_slots20_out_bytes_per_cycle,31.01
nesol_mce,bench_size256_slots24_in_bytes_per_cycle,30.77
nesol_mce,bench_size256_slots24_out_bytes_per_cycle,30.96
nesol_mce,bench_size256_slots28_in_bytes_per_cycle,30.99
nesol_mce,bench_size256_slots28_out_bytes_per_cycle,30.85
nesol_mce,bench_size256_slots32_in_bytes_per_cycle,31.2
nesol_mce,bench_size256_slots32_out_bytes_per_cycle,30.58
nesol_mce,bench_size256_slots8_in_bytes_per_cycle,31.25
nesol_mce,bench_size256_slots8_out_bytes_per_cycle,31.04
nesol_mce,bench_size32_slots16_in_bytes_per_cycle,31.63
nesol_mce,bench_size32_slots16_out_bytes_per_cycle,30.9
nesol_mce,bench_size32_slots20_in_bytes_per_cycle,27.66
nesol_mce,bench_size32_slots20_out_bytes_per_cycle,29.46
nesol_mce,bench_size32_slots24_in_bytes_per_cycle,18.24
nesol_mce,bench_size32_slots24_out_bytes_per_cycle,19.65
nesol_mce,bench_size32_slots28_in_bytes_per_cycle,22.94
nesol_mce,bench_size32_slots28_out_bytes_per_cycle,22.74
nesol_mce,bench_size32_slots8_in_bytes_per_cycle,31.12
nesol_mce,bench_size32_slots8_out_bytes_per_cycle,30.9
nesol_mce,bench_size40_slots16_in_bytes_per_cycle,30.82
nesol_mce,bench_size40_slots16_out_bytes_per_cycle,30.66
nesol_mce,bench_size40_slots20_in_bytes_per_cycle,27.94
nesol_mce,bench_size40_slots20_out_bytes_per_cycle,28.39
nesol_mce,bench_size40_slots24_in_bytes_per_cycle,21.38
nesol_mce,bench_size40_slots24_out_bytes_per_cycle,21.08
nesol_mce,bench_size40_slots28_in_bytes_per_cycle,25.56
nesol_mce,bench_size40_slots28_out_bytes_per_cycle,26.01
nesol_mce,bench_size40_slots32_in_bytes_per_cycle,23.72
nesol_mce,bench_size40_slots32_out_bytes_per_cycle,23.93
nesol_mce,bench_size40_slots8_in_bytes_per_cycle,34.04
nesol_mce,bench_size40_slots8_out_bytes_per_cycle,30.54
nesol_mce,bench_size48_slots16_in_bytes_per_cycle,32.02
nesol_mce,bench_size48_slots16_out_bytes_per_cycle,31.45
nesol_mce,bench_size48_slots20_in_bytes_per_cycle,30.1
nesol_mce,bench_size48_slots20_out_bytes_per_cycle,30.1
nesol_mce,bench_size48_slots24_in_bytes_per_cycle,25.98
nesol_mce,bench_size48_slots24_out_bytes_per_cycle,23.7
nesol_mce,bench_size48_slots28_in_bytes_per_cycle,27.34
nesol_mce,bench_size48_slots28_out_bytes_per_cycle,27.09
nesol_mce,bench_size48_slots32_in_bytes_per_cycle,26.81
nesol_mce,bench_size48_slots32_out_bytes_per_cycle,26.81
nesol_mce,bench_size48_slots8_in_bytes_per_cycle,34.44
nesol_mce,bench_size48_slots8_out_bytes_per_cycle,31.45
nesol_mce,bench_size64_slots16_in_bytes_per_cycle,31.15
nesol_mce,bench_size64_slots16_out_bytes_per_cycle,30.9
nesol_mce,bench_size64_slots20_in_bytes_per_cycle,30.37
nesol_mce,bench_size64_slots20_out_bytes_per_cycle,30.7
nesol_mce,bench_size64_slots24_in_bytes_per_cycle,28.16
nesol_mce,bench_size64_slots24_out_bytes_per_cycle,27.06
nesol_mce,bench_size64_slots28_in_bytes_per_cycle,26.9
nesol_mce,bench_size64_slots28_out_bytes_per_cycle,28.15
nesol_mce,bench_size64_slots32_in_bytes_per_cycle,27.34
nesol_mce,bench_size64_slots32_out_bytes_per_cycle,27.02
nesol_mce,bench_size64_slots8_in_bytes_per_cycle,31.12
nesol_mce,bench_size64_slots8_out_bytes_per_cycle,30.9
nesol_mce,bench_status_reads,994
nesol_mce,bench_thrmtu32_in_bytes_per_cycle,30.33
nesol_mce,bench_thrmtu32_out_bytes_per_cycle,29.84
nesol_mce,bench_thrmtu40_in_bytes_per_cycle,31.54
nesol_mce,bench_thrmtu40_out_bytes_per_cycle,31.26
nesol_mce,bench_workload_end_ns,6513.8
nesol_mce,bench_workload_start_ns,1513.8
nesol_mce,cell_area_um2,12199.4
nesol_mce,core_area_um2,36715.5
nesol_mce,die_area_um2,38421.2
nesol_mce,excepted_endpoints,0
nesol_mce,exceptions,1
nesol_mce,hold_slack_ns,0.000141
nesol_mce,period_ns,1
nesol_mce,power_mw,75.0141
nesol_mce,setup_slack_ns,0.006
nesol_mce,synth_cells,76819
nesol_mce,timed_endpoints,65253
nesol_mce,wire_length_um,810474
