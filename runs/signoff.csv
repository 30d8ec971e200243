name,figure,value
barnstaple_rtx,bench_cycles,124535
barnstaple_rtx,bench_latency_cycles,12
barnstaple_rtx,bench_preamble_offset_cycles,0
barnstaple_rtx,bench_symbol_rate_msps,20
barnstaple_rtx,cell_area_um2,473951
barnstaple_rtx,core_area_um2,4.79334e+06
barnstaple_rtx,die_area_um2,4.88573e+06
barnstaple_rtx,excepted_endpoints,6274
barnstaple_rtx,exceptions,24
barnstaple_rtx,hold_slack_ns,0.099571
barnstaple_rtx,max_delays_ns,12.5
barnstaple_rtx,period_ns,12.5
barnstaple_rtx,power_mw,133.614
barnstaple_rtx,setup_slack_ns,0.796872
barnstaple_rtx,synth_cells,39655
barnstaple_rtx,timed_endpoints,26061
barnstaple_rtx,wire_length_um,2.34507e+06
