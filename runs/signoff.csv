name,figure,value
rsm,bench_first_re_cycles,11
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
