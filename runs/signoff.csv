name,figure,value
lualaba_nne,bench_latency_cycles,10
lualaba_nne,bench_symbols_per_valid_cycle,32
lualaba_nne,bench_window_end_ns,5669.3
lualaba_nne,bench_window_start_ns,1670.3
lualaba_nne,cell_area_um2,1437.19
lualaba_nne,core_area_um2,101900
lualaba_nne,die_area_um2,104865
lualaba_nne,excepted_endpoints,24
lualaba_nne,exceptions,8
lualaba_nne,hold_slack_ns,0.007603
lualaba_nne,max_delays_ns,0.5
lualaba_nne,period_ns,1
lualaba_nne,power_mw,93.9502
lualaba_nne,setup_slack_ns,0.029833
lualaba_nne,synth_cells,5134
lualaba_nne,timed_endpoints,7798
lualaba_nne,wire_length_um,231576
nne_tile,bench_latency_cycles,10
nne_tile,bench_symbols_per_valid_cycle,32
nne_tile,bench_window_end_ns,5669.3
nne_tile,bench_window_start_ns,1670.3
nne_tile,cell_area_um2,4529.25
nne_tile,core_area_um2,7961.38
nne_tile,die_area_um2,8435.4
nne_tile,excepted_endpoints,0
nne_tile,exceptions,2
nne_tile,hold_slack_ns,0.004027
nne_tile,period_ns,1
nne_tile,power_mw,9.19613
nne_tile,setup_slack_ns,0.013826
nne_tile,synth_cells,28409
nne_tile,timed_endpoints,12968
nne_tile,wire_length_um,168919
