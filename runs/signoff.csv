name,figure,value
dfe_chip,bench_latency_cycles,14
dfe_chip,bench_symbol_cycles,32
dfe_chip,bench_window_end_ns,2.84521e+06
dfe_chip,bench_window_start_ns,2.77237e+06
dfe_chip,cell_area_um2,1.00176e+06
dfe_chip,core_area_um2,2.85485e+06
dfe_chip,die_area_um2,5.9049e+06
dfe_chip,excepted_endpoints,2964
dfe_chip,exceptions,35
dfe_chip,hold_slack_ns,0.053642
dfe_chip,max_delays_ns,123.54
dfe_chip,period_ns,7.14
dfe_chip,power_mw,64.3946
dfe_chip,setup_slack_ns,0
dfe_chip,synth_cells,48636
dfe_chip,timed_endpoints,53856
dfe_chip,wire_length_um,3.42417e+06
dfe_chip_eco1,bench_latency_cycles,14
dfe_chip_eco1,bench_symbol_cycles,32
dfe_chip_eco1,bench_window_end_ns,2.84521e+06
dfe_chip_eco1,bench_window_start_ns,2.77237e+06
dfe_chip_eco1,cell_area_um2,870829
dfe_chip_eco1,core_area_um2,2.65491e+06
dfe_chip_eco1,die_area_um2,5.6169e+06
dfe_chip_eco1,excepted_endpoints,2990
dfe_chip_eco1,exceptions,35
dfe_chip_eco1,hold_slack_ns,0.023712
dfe_chip_eco1,max_delays_ns,123.54
dfe_chip_eco1,period_ns,7.14
dfe_chip_eco1,power_mw,66.0743
dfe_chip_eco1,setup_slack_ns,0
dfe_chip_eco1,synth_cells,45923
dfe_chip_eco1,timed_endpoints,44792
dfe_chip_eco1,wire_length_um,2.92988e+06
