name,figure,value
lovebug_rxu,bench_block_cycles,3746
lovebug_rxu,bench_full_load_from_ns,719
lovebug_rxu,bench_full_load_to_ns,873
lovebug_rxu,bench_idle_from_ns,21707
lovebug_rxu,bench_idle_to_ns,21978
lovebug_rxu,bench_presort_run,4
lovebug_rxu,bench_scatter_stall_cycles,10
lovebug_rxu,block_cycles_margin,54
lovebug_rxu,cell_area_um2,10025.5
lovebug_rxu,core_area_um2,33791.9
lovebug_rxu,die_area_um2,35431.6
lovebug_rxu,excepted_endpoints,5740
lovebug_rxu,exceptions,15
lovebug_rxu,hold_slack_ns,0.005376
lovebug_rxu,max_delays_ns,0.909
lovebug_rxu,period_ns,0.909
lovebug_rxu,power_mw,45.5615
lovebug_rxu,setup_slack_ns,0.047858
lovebug_rxu,synth_cells,47092
lovebug_rxu,timed_endpoints,133848
lovebug_rxu,wire_length_um,498108
lovebug_rxu_1g2,bench_block_cycles,3747
lovebug_rxu_1g2,bench_full_load_from_ns,675
lovebug_rxu_1g2,bench_full_load_to_ns,815
lovebug_rxu_1g2,bench_idle_from_ns,19947
lovebug_rxu_1g2,bench_idle_to_ns,20196
lovebug_rxu_1g2,bench_presort_run,4
lovebug_rxu_1g2,bench_scatter_stall_cycles,10
lovebug_rxu_1g2,bench_waiting_from_ns,20307
lovebug_rxu_1g2,bench_waiting_to_ns,20555
lovebug_rxu_1g2,block_cycles_margin,53
lovebug_rxu_1g2,cell_area_um2,10402.7
lovebug_rxu_1g2,core_area_um2,33791.9
lovebug_rxu_1g2,die_area_um2,35431.6
lovebug_rxu_1g2,excepted_endpoints,4516
lovebug_rxu_1g2,exceptions,15
lovebug_rxu_1g2,hold_slack_ns,0.00688
lovebug_rxu_1g2,max_delays_ns,0.833
lovebug_rxu_1g2,period_ns,0.833
lovebug_rxu_1g2,power_mw,49.7419
lovebug_rxu_1g2,setup_slack_ns,0.052154
lovebug_rxu_1g2,synth_cells,47293
lovebug_rxu_1g2,timed_endpoints,138324
lovebug_rxu_1g2,wire_length_um,511646
lovebug_rxu_eco121,bench_block_cycles,3746
lovebug_rxu_eco121,bench_full_load_from_ns,719
lovebug_rxu_eco121,bench_full_load_to_ns,873
lovebug_rxu_eco121,bench_idle_from_ns,21707
lovebug_rxu_eco121,bench_idle_to_ns,21978
lovebug_rxu_eco121,bench_presort_run,4
lovebug_rxu_eco121,bench_scatter_stall_cycles,10
lovebug_rxu_eco121,block_cycles_margin,54
lovebug_rxu_eco121,cell_area_um2,10025.5
lovebug_rxu_eco121,core_area_um2,33791.9
lovebug_rxu_eco121,die_area_um2,35431.6
lovebug_rxu_eco121,excepted_endpoints,5740
lovebug_rxu_eco121,exceptions,15
lovebug_rxu_eco121,hold_slack_ns,0.00538
lovebug_rxu_eco121,max_delays_ns,0.909
lovebug_rxu_eco121,period_ns,0.909
lovebug_rxu_eco121,power_mw,45.5615
lovebug_rxu_eco121,setup_slack_ns,0.047858
lovebug_rxu_eco121,synth_cells,46872
lovebug_rxu_eco121,timed_endpoints,133848
lovebug_rxu_eco121,wire_length_um,498126
