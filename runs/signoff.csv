name,figure,value
lualaba_nne,bench_latency_cycles,10
lualaba_nne,bench_symbols_per_valid_cycle,32
lualaba_nne,bench_window_end_ns,5669.3
lualaba_nne,bench_window_start_ns,1670.3
lualaba_nne,cell_area_um2,1428.64
lualaba_nne,core_area_um2,101900
lualaba_nne,die_area_um2,104865
lualaba_nne,excepted_endpoints,24
lualaba_nne,exceptions,7
lualaba_nne,hold_slack_ns,0.001781
lualaba_nne,max_delays_ns,0.5
lualaba_nne,period_ns,1
lualaba_nne,power_mw,93.584
lualaba_nne,setup_slack_ns,0.015878
lualaba_nne,synth_cells,5202
lualaba_nne,timed_endpoints,9011
lualaba_nne,wire_length_um,231461
nne_tile,bench_latency_cycles,10
nne_tile,bench_symbols_per_valid_cycle,32
nne_tile,bench_window_end_ns,5669.3
nne_tile,bench_window_start_ns,1670.3
nne_tile,cell_area_um2,4531.16
nne_tile,core_area_um2,7961.38
nne_tile,die_area_um2,8435.4
nne_tile,excepted_endpoints,0
nne_tile,exceptions,1
nne_tile,hold_slack_ns,0.002177
nne_tile,period_ns,1
nne_tile,power_mw,9.17288
nne_tile,setup_slack_ns,0.011714
nne_tile,synth_cells,28409
nne_tile,timed_endpoints,16267
nne_tile,wire_length_um,170345
