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
giewont_cet_eco1,bench_cycles,45942
giewont_cet_eco1,bench_lanes,2
giewont_cet_eco1,bench_stall_cycles,48122
giewont_cet_eco1,bench_symbol_cycles,4095
giewont_cet_eco1,bench_turnaround_cycles,12
giewont_cet_eco1,cell_area_um2,10200.1
giewont_cet_eco1,core_area_um2,58798.2
giewont_cet_eco1,die_area_um2,60970.1
giewont_cet_eco1,excepted_endpoints,296
giewont_cet_eco1,exceptions,10
giewont_cet_eco1,hold_slack_ns,0.010107
giewont_cet_eco1,max_delays_ns,0.943
giewont_cet_eco1,period_ns,0.943
giewont_cet_eco1,power_mw,68.7161
giewont_cet_eco1,setup_slack_ns,0.033328
giewont_cet_eco1,standard_cell_power_mw,21.1944
giewont_cet_eco1,symbol_cycles_at_four_lanes,2047.5
giewont_cet_eco1,synth_cells,52659
giewont_cet_eco1,timed_endpoints,51814
giewont_cet_eco1,wire_length_um,537669
