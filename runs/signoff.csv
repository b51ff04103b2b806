name,figure,value
memmingen_et,bench_command_msps,983.04
memmingen_et,bench_latency_cycles,27
memmingen_et,cell_area_um2,4018.76
memmingen_et,core_area_um2,23327.4
memmingen_et,die_area_um2,24033.1
memmingen_et,excepted_endpoints,356
memmingen_et,exceptions,18
memmingen_et,hold_slack_ns,0.0128
memmingen_et,max_delays_ns,13
memmingen_et,period_ns,1
memmingen_et,power_mw,50.3147
memmingen_et,setup_slack_ns,0.021753
memmingen_et,synth_cells,22595
memmingen_et,timed_endpoints,17246
memmingen_et,wire_length_um,228653
memmingen_et_1g1,bench_axi_capture_ram_clock_share,0.042705
memmingen_et_1g1,bench_capture_ram_clock_share,0
memmingen_et_1g1,bench_command_msps,1081.45
memmingen_et_1g1,bench_datapath_capture_ram_clock_share,0
memmingen_et_1g1,bench_envelope_ram_0_clock_share,0
memmingen_et_1g1,bench_envelope_ram_1_clock_share,0
memmingen_et_1g1,bench_envelope_ram_2_clock_share,0
memmingen_et_1g1,bench_envelope_ram_3_clock_share,0
memmingen_et_1g1,bench_latency_cycles,27
memmingen_et_1g1,bench_resets_capture_ram_clock_share,0.000963
memmingen_et_1g1,bench_sense_ram_0_clock_share,0
memmingen_et_1g1,bench_sense_ram_1_clock_share,0
memmingen_et_1g1,bench_sense_ram_2_clock_share,0
memmingen_et_1g1,bench_sense_ram_3_clock_share,0
memmingen_et_1g1,bench_spacing_capture_ram_clock_share,0
memmingen_et_1g1,bench_training_capture_ram_clock_share,0.066469
memmingen_et_1g1,bench_training_cut_capture_ram_clock_share,0.054603
memmingen_et_1g1,bench_training_phase_capture_ram_clock_share,0.043918
memmingen_et_1g1,bench_watchdog_capture_ram_clock_share,0
memmingen_et_1g1,bench_workload_capture_ram_clock_share,0
memmingen_et_1g1,cell_area_um2,4123.6
memmingen_et_1g1,core_area_um2,23327.4
memmingen_et_1g1,die_area_um2,24033.1
memmingen_et_1g1,excepted_endpoints,356
memmingen_et_1g1,exceptions,18
memmingen_et_1g1,hold_slack_ns,0.011575
memmingen_et_1g1,max_delays_ns,12.727
memmingen_et_1g1,period_ns,0.909
memmingen_et_1g1,power_mw,29.5918
memmingen_et_1g1,setup_slack_ns,0.019711
memmingen_et_1g1,synth_cells,23139
memmingen_et_1g1,timed_endpoints,17262
memmingen_et_1g1,wire_length_um,237509
memmingen_et_compact,bench_axi_capture_ram_clock_share,0.042717
memmingen_et_compact,bench_capture_ram_clock_share,0
memmingen_et_compact,bench_command_msps,983.04
memmingen_et_compact,bench_datapath_capture_ram_clock_share,0
memmingen_et_compact,bench_envelope_ram_0_clock_share,0
memmingen_et_compact,bench_envelope_ram_1_clock_share,0
memmingen_et_compact,bench_envelope_ram_2_clock_share,0
memmingen_et_compact,bench_envelope_ram_3_clock_share,0
memmingen_et_compact,bench_latency_cycles,27
memmingen_et_compact,bench_resets_capture_ram_clock_share,0.000962
memmingen_et_compact,bench_sense_ram_0_clock_share,0
memmingen_et_compact,bench_sense_ram_1_clock_share,0
memmingen_et_compact,bench_sense_ram_2_clock_share,0
memmingen_et_compact,bench_sense_ram_3_clock_share,0
memmingen_et_compact,bench_spacing_capture_ram_clock_share,0
memmingen_et_compact,bench_training_capture_ram_clock_share,0.066447
memmingen_et_compact,bench_training_cut_capture_ram_clock_share,0.054596
memmingen_et_compact,bench_training_phase_capture_ram_clock_share,0.04392
memmingen_et_compact,bench_watchdog_capture_ram_clock_share,0
memmingen_et_compact,bench_workload_capture_ram_clock_share,0
memmingen_et_compact,cell_area_um2,4041.96
memmingen_et_compact,core_area_um2,20959.9
memmingen_et_compact,die_area_um2,21617.9
memmingen_et_compact,excepted_endpoints,356
memmingen_et_compact,exceptions,18
memmingen_et_compact,hold_slack_ns,0.012601
memmingen_et_compact,max_delays_ns,13
memmingen_et_compact,period_ns,1
memmingen_et_compact,power_mw,28.518
memmingen_et_compact,setup_slack_ns,0.04239
memmingen_et_compact,synth_cells,22672
memmingen_et_compact,timed_endpoints,17262
memmingen_et_compact,wire_length_um,211049
memmingen_et_dense,bench_axi_capture_ram_clock_share,0.042717
memmingen_et_dense,bench_capture_ram_clock_share,0
memmingen_et_dense,bench_command_msps,983.04
memmingen_et_dense,bench_datapath_capture_ram_clock_share,0
memmingen_et_dense,bench_envelope_ram_0_clock_share,0
memmingen_et_dense,bench_envelope_ram_1_clock_share,0
memmingen_et_dense,bench_envelope_ram_2_clock_share,0
memmingen_et_dense,bench_envelope_ram_3_clock_share,0
memmingen_et_dense,bench_latency_cycles,27
memmingen_et_dense,bench_resets_capture_ram_clock_share,0.000962
memmingen_et_dense,bench_sense_ram_0_clock_share,0
memmingen_et_dense,bench_sense_ram_1_clock_share,0
memmingen_et_dense,bench_sense_ram_2_clock_share,0
memmingen_et_dense,bench_sense_ram_3_clock_share,0
memmingen_et_dense,bench_spacing_capture_ram_clock_share,0
memmingen_et_dense,bench_training_capture_ram_clock_share,0.066447
memmingen_et_dense,bench_training_cut_capture_ram_clock_share,0.054596
memmingen_et_dense,bench_training_phase_capture_ram_clock_share,0.04392
memmingen_et_dense,bench_watchdog_capture_ram_clock_share,0
memmingen_et_dense,bench_workload_capture_ram_clock_share,0
memmingen_et_dense,cell_area_um2,4015.11
memmingen_et_dense,core_area_um2,20031.4
memmingen_et_dense,die_area_um2,20670.8
memmingen_et_dense,excepted_endpoints,356
memmingen_et_dense,exceptions,18
memmingen_et_dense,hold_slack_ns,0.012422
memmingen_et_dense,max_delays_ns,13
memmingen_et_dense,period_ns,1
memmingen_et_dense,power_mw,28.475
memmingen_et_dense,setup_slack_ns,0.032537
memmingen_et_dense,synth_cells,22672
memmingen_et_dense,timed_endpoints,17262
memmingen_et_dense,wire_length_um,199811
memmingen_et_eco1,bench_axi_capture_ram_clock_share,0.042717
memmingen_et_eco1,bench_capture_ram_clock_share,0
memmingen_et_eco1,bench_command_msps,983.04
memmingen_et_eco1,bench_datapath_capture_ram_clock_share,0
memmingen_et_eco1,bench_envelope_ram_0_clock_share,0
memmingen_et_eco1,bench_envelope_ram_1_clock_share,0
memmingen_et_eco1,bench_envelope_ram_2_clock_share,0
memmingen_et_eco1,bench_envelope_ram_3_clock_share,0
memmingen_et_eco1,bench_latency_cycles,27
memmingen_et_eco1,bench_resets_capture_ram_clock_share,0.000962
memmingen_et_eco1,bench_sense_ram_0_clock_share,0
memmingen_et_eco1,bench_sense_ram_1_clock_share,0
memmingen_et_eco1,bench_sense_ram_2_clock_share,0
memmingen_et_eco1,bench_sense_ram_3_clock_share,0
memmingen_et_eco1,bench_spacing_capture_ram_clock_share,0
memmingen_et_eco1,bench_training_capture_ram_clock_share,0.066447
memmingen_et_eco1,bench_training_cut_capture_ram_clock_share,0.054596
memmingen_et_eco1,bench_training_phase_capture_ram_clock_share,0.04392
memmingen_et_eco1,bench_watchdog_capture_ram_clock_share,0
memmingen_et_eco1,bench_workload_capture_ram_clock_share,0
memmingen_et_eco1,cell_area_um2,4019.57
memmingen_et_eco1,core_area_um2,23327.4
memmingen_et_eco1,die_area_um2,24033.1
memmingen_et_eco1,excepted_endpoints,356
memmingen_et_eco1,exceptions,18
memmingen_et_eco1,hold_slack_ns,0.012797
memmingen_et_eco1,max_delays_ns,13
memmingen_et_eco1,period_ns,1
memmingen_et_eco1,power_mw,28.6901
memmingen_et_eco1,setup_slack_ns,0.021749
memmingen_et_eco1,synth_cells,22672
memmingen_et_eco1,timed_endpoints,17262
memmingen_et_eco1,wire_length_um,228947
