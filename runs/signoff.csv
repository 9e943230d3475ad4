name,figure,value
burgos_lfe,bench_cycles,3968
burgos_lfe,bench_lookups_per_cycle,2
burgos_lfe,bench_tap_bist_cycles,9494
burgos_lfe,bench_window_end_ns,9678
burgos_lfe,bench_window_start_ns,5710
burgos_lfe,cell_area_um2,8644.25
burgos_lfe,core_area_um2,176742
burgos_lfe,die_area_um2,177871
burgos_lfe,excepted_endpoints,19848
burgos_lfe,exceptions,28
burgos_lfe,hold_slack_ns,0.001124
burgos_lfe,max_delays_ns,30.85
burgos_lfe,multicycles,3
burgos_lfe,period_ns,1
burgos_lfe,power_mw,115.478
burgos_lfe,setup_slack_ns,0.005097
burgos_lfe,synth_cells,44522
burgos_lfe,timed_endpoints,112172
burgos_lfe,wire_length_um,1.5518e+06
lfe_bank,bench_cycles,3968
lfe_bank,bench_lookups_per_cycle,2
lfe_bank,bench_tap_bist_cycles,9494
lfe_bank,bench_window_end_ns,9678
lfe_bank,bench_window_start_ns,5710
lfe_bank,cell_area_um2,2301.32
lfe_bank,core_area_um2,14712.1
lfe_bank,die_area_um2,14983
lfe_bank,excepted_endpoints,0
lfe_bank,exceptions,8
lfe_bank,hold_slack_ns,0.008318
lfe_bank,period_ns,1
lfe_bank,power_mw,12.6141
lfe_bank,setup_slack_ns,0.009808
lfe_bank,synth_cells,11147
lfe_bank,timed_endpoints,28284
lfe_bank,wire_length_um,128785
