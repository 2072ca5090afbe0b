name,figure,value
nesol_mce,bench_allslots32_in_bytes_per_cycle,22.08
nesol_mce,bench_allslots32_out_bytes_per_cycle,22.39
nesol_mce,bench_allslots32_records_per_packet,3.75
nesol_mce,bench_close_to_egress_cycles,11
nesol_mce,bench_close_to_egress_samples,35
nesol_mce,bench_full_arbitration_close_to_egress_cycles,8
nesol_mce,bench_full_arbitration_close_wait_cycles,14
nesol_mce,bench_full_arbitration_last_beat_to_egress_cycles,22
nesol_mce,bench_idle_end_ns,6138.8
nesol_mce,bench_idle_start_ns,4138.8
nesol_mce,bench_payload_in_bytes_per_cycle,29.84
nesol_mce,bench_payload_out_bytes_per_cycle,29.4
nesol_mce,bench_reset_first_accept_after_r0_cycles,3
nesol_mce,bench_single40_in_bytes_per_cycle,34.84
nesol_mce,bench_single40_out_bytes_per_cycle,30.67
nesol_mce,bench_single48_in_bytes_per_cycle,33.25
nesol_mce,bench_single48_out_bytes_per_cycle,31.45
nesol_mce,bench_single72_in_bytes_per_cycle,31.2
nesol_mce,bench_single72_out_bytes_per_cycle,31.2
nesol_mce,bench_thrmtu32_in_bytes_per_cycle,30.14
nesol_mce,bench_thrmtu32_out_bytes_per_cycle,29.93
nesol_mce,bench_thrmtu40_in_bytes_per_cycle,31.54
nesol_mce,bench_thrmtu40_out_bytes_per_cycle,31.26
nesol_mce,bench_workload_end_ns,6513.8
nesol_mce,bench_workload_start_ns,1513.8
nesol_mce,cell_area_um2,12054.3
nesol_mce,core_area_um2,36715.5
nesol_mce,die_area_um2,38421.2
nesol_mce,excepted_endpoints,0
nesol_mce,exceptions,2
nesol_mce,hold_slack_ns,0.002426
nesol_mce,period_ns,1
nesol_mce,power_mw,75.0731
nesol_mce,setup_slack_ns,0.006187
nesol_mce,synth_cells,76136
nesol_mce,timed_endpoints,52424
nesol_mce,wire_length_um,806717
