name,figure,value
cavy_rf,bench_clause_latency_cycles,6
cavy_rf,bench_cycles,4642
cavy_rf,bench_gm_load_latency_cycles,9
cavy_rf,bench_operand_rate_pct,100
cavy_rf,cell_area_um2,14255.5
cavy_rf,core_area_um2,163821
cavy_rf,die_area_um2,163821
cavy_rf,excepted_endpoints,836
cavy_rf,exceptions,24
cavy_rf,hold_slack_ns,-0.118125
cavy_rf,max_delays_ns,0.74
cavy_rf,period_ns,0.74
cavy_rf,power_mw,449.542
cavy_rf,setup_slack_ns,-0.794957
cavy_rf,synth_cells,74253
cavy_rf,timed_endpoints,81000
cavy_rf,wire_length_um,2.64132e+06
cavy_slice,bench_clause_latency_cycles,6
cavy_slice,bench_cycles,4642
cavy_slice,bench_gm_load_latency_cycles,9
cavy_slice,bench_operand_rate_pct,100
cavy_slice,cell_area_um2,13569.3
cavy_slice,core_area_um2,30047.4
cavy_slice,die_area_um2,30830.3
cavy_slice,excepted_endpoints,25898
cavy_slice,exceptions,4
cavy_slice,hold_slack_ns,0.006255
cavy_slice,multicycles,3
cavy_slice,period_ns,0.74
cavy_slice,power_mw,75.1388
cavy_slice,setup_slack_ns,0.005501
cavy_slice,synth_cells,66345
cavy_slice,timed_endpoints,70017
cavy_slice,wire_length_um,1.13909e+06
