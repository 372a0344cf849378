name,figure,value
giewont_cet,bench_cycles,45942
giewont_cet,bench_lanes,2
giewont_cet,bench_stall_cycles,48122
giewont_cet,bench_symbol_cycles,4095
giewont_cet,bench_turnaround_cycles,12
giewont_cet,cell_area_um2,10182.1
giewont_cet,core_area_um2,58798.2
giewont_cet,die_area_um2,60970.1
giewont_cet,excepted_endpoints,296
giewont_cet,exceptions,10
giewont_cet,hold_slack_ns,0.010278
giewont_cet,max_delays_ns,0.943
giewont_cet,period_ns,0.943
giewont_cet,power_mw,68.7126
giewont_cet,setup_slack_ns,0.033329
giewont_cet,symbol_cycles_at_four_lanes,2047.5
giewont_cet,synth_cells,53227
giewont_cet,timed_endpoints,51814
giewont_cet,wire_length_um,531276
giewont_cet_1200,bench_cycles,46006
giewont_cet_1200,bench_lanes,2
giewont_cet_1200,bench_stall_cycles,48292
giewont_cet_1200,bench_symbol_cycles,4095
giewont_cet_1200,bench_turnaround_cycles,12
giewont_cet_1200,cell_area_um2,10281.2
giewont_cet_1200,core_area_um2,58798.2
giewont_cet_1200,die_area_um2,60970.1
giewont_cet_1200,excepted_endpoints,296
giewont_cet_1200,exceptions,10
giewont_cet_1200,hold_slack_ns,0.013292
giewont_cet_1200,max_delays_ns,0.833
giewont_cet_1200,period_ns,0.833
giewont_cet_1200,power_mw,78.4702
giewont_cet_1200,setup_slack_ns,0.021686
giewont_cet_1200,standard_cell_power_mw,24.7609
giewont_cet_1200,symbol_cycles_at_four_lanes,2047.5
giewont_cet_1200,synth_cells,52145
giewont_cet_1200,timed_endpoints,52000
giewont_cet_1200,wire_length_um,535386
giewont_cet_eco1,bench_cycles,45942
giewont_cet_eco1,bench_lanes,2
giewont_cet_eco1,bench_stall_cycles,48122
giewont_cet_eco1,bench_symbol_cycles,4095
giewont_cet_eco1,bench_turnaround_cycles,12
giewont_cet_eco1,cell_area_um2,10211.2
giewont_cet_eco1,core_area_um2,58798.2
giewont_cet_eco1,die_area_um2,60970.1
giewont_cet_eco1,excepted_endpoints,296
giewont_cet_eco1,exceptions,10
giewont_cet_eco1,hold_slack_ns,0.013586
giewont_cet_eco1,max_delays_ns,0.943
giewont_cet_eco1,period_ns,0.943
giewont_cet_eco1,power_mw,68.5599
giewont_cet_eco1,setup_slack_ns,0.037636
giewont_cet_eco1,standard_cell_power_mw,21.0344
giewont_cet_eco1,symbol_cycles_at_four_lanes,2047.5
giewont_cet_eco1,synth_cells,55327
giewont_cet_eco1,timed_endpoints,52000
giewont_cet_eco1,wire_length_um,532799
