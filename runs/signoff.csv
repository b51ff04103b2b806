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
