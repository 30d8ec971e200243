name,figure,value
barnstaple_rtx,bench_cycles,124535
barnstaple_rtx,bench_latency_cycles,12
barnstaple_rtx,bench_preamble_offset_cycles,0
barnstaple_rtx,bench_symbol_rate_msps,20
barnstaple_rtx,cell_area_um2,474556
barnstaple_rtx,core_area_um2,4.79334e+06
barnstaple_rtx,die_area_um2,4.88573e+06
barnstaple_rtx,excepted_endpoints,6276
barnstaple_rtx,exceptions,24
barnstaple_rtx,hold_slack_ns,0.099577
barnstaple_rtx,max_delays_ns,12.5
barnstaple_rtx,period_ns,12.5
barnstaple_rtx,power_mw,133.537
barnstaple_rtx,setup_slack_ns,0.797604
barnstaple_rtx,synth_cells,39655
barnstaple_rtx,timed_endpoints,26062
barnstaple_rtx,wire_length_um,2.34577e+06
