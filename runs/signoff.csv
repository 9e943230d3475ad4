name,figure,value
lfe_bank,bench_cycles,3968
lfe_bank,bench_lookups_per_cycle,2
lfe_bank,bench_tap_bist_cycles,9494
lfe_bank,bench_window_end_ns,9678
lfe_bank,bench_window_start_ns,5710
lfe_bank,cell_area_um2,2299.66
lfe_bank,core_area_um2,14712.1
lfe_bank,die_area_um2,14983
lfe_bank,excepted_endpoints,0
lfe_bank,exceptions,9
lfe_bank,hold_slack_ns,0.009794
lfe_bank,period_ns,1
lfe_bank,power_mw,12.6138
lfe_bank,setup_slack_ns,0.005821
lfe_bank,synth_cells,11147
lfe_bank,timed_endpoints,25664
lfe_bank,wire_length_um,128783
