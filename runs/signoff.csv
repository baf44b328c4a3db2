name,figure,value
rsm,bench_symbol_cycles,18
rsm,cell_area_um2,10720.9
rsm,core_area_um2,35579.9
rsm,die_area_um2,36450
rsm,excepted_endpoints,328
rsm,exceptions,12
rsm,hold_slack_ns,0.003632
rsm,max_delays_ns,1
rsm,period_ns,1.01725
rsm,power_mw,70.6397
rsm,setup_slack_ns,0.013293
rsm,synth_cells,63898
rsm,timed_endpoints,71570
rsm,wire_length_um,520225
rsm_final,bench_symbol_cycles,18
rsm_final,cell_area_um2,11143.3
rsm_final,core_area_um2,35579.9
rsm_final,die_area_um2,36450
rsm_final,excepted_endpoints,328
rsm_final,exceptions,12
rsm_final,hold_slack_ns,0.002078
rsm_final,max_delays_ns,1
rsm_final,period_ns,1.01725
rsm_final,power_mw,71.4403
rsm_final,setup_slack_ns,0.015157
rsm_final,synth_cells,66759
rsm_final,timed_endpoints,74135
rsm_final,wire_length_um,524958
