name,figure,value
rsm,bench_symbol_cycles,18
rsm,cell_area_um2,10573.5
rsm,core_area_um2,35579.9
rsm,die_area_um2,36450
rsm,excepted_endpoints,328
rsm,exceptions,14
rsm,hold_slack_ns,0.00427
rsm,max_delays_ns,1
rsm,period_ns,1.01725
rsm,power_mw,69.8926
rsm,setup_slack_ns,0.019952
rsm,synth_cells,63590
rsm,timed_endpoints,56998
rsm,wire_length_um,513352
rsm_final,bench_symbol_cycles,18
rsm_final,cell_area_um2,11011.5
rsm_final,core_area_um2,35579.9
rsm_final,die_area_um2,36450
rsm_final,excepted_endpoints,328
rsm_final,exceptions,14
rsm_final,hold_slack_ns,0.003597
rsm_final,max_delays_ns,1
rsm_final,period_ns,1.01725
rsm_final,power_mw,70.9672
rsm_final,setup_slack_ns,0.025487
rsm_final,synth_cells,66307
rsm_final,timed_endpoints,59050
rsm_final,wire_length_um,523401
