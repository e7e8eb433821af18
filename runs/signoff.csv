name,figure,value
kingbird,bench_cycles_per_symbol,8
kingbird,bench_power_from_ns,144748
kingbird,bench_power_to_ns,274924
kingbird,bench_trigger_latency_cycles,21
kingbird,cell_area_um2,2.24932e+06
kingbird,core_area_um2,4.88319e+06
kingbird,die_area_um2,5.0784e+06
kingbird,excepted_endpoints,25406
kingbird,exceptions,25
kingbird,hold_slack_ns,0.0751
kingbird,max_delays_ns,140
kingbird,period_ns,8
kingbird,power_mw,157.678
kingbird,setup_slack_ns,0.028491
kingbird,synth_cells,133967
kingbird,timed_endpoints,138611
kingbird,wire_length_um,7.67556e+06
kingbird_eco1,bench_cycles_per_symbol,8
kingbird_eco1,bench_power_from_ns,144748
kingbird_eco1,bench_power_to_ns,274924
kingbird_eco1,bench_trigger_latency_cycles,21
kingbird_eco1,cell_area_um2,2.26708e+06
kingbird_eco1,core_area_um2,4.88319e+06
kingbird_eco1,die_area_um2,5.0784e+06
kingbird_eco1,excepted_endpoints,28654
kingbird_eco1,exceptions,25
kingbird_eco1,hold_slack_ns,0.073192
kingbird_eco1,max_delays_ns,140
kingbird_eco1,period_ns,8
kingbird_eco1,power_mw,159.7
kingbird_eco1,setup_slack_ns,0.018774
kingbird_eco1,synth_cells,133876
kingbird_eco1,timed_endpoints,143264
kingbird_eco1,wire_length_um,8.09144e+06
