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
